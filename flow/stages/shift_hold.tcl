# Shift-mode hold repair on the routed database
#
# Func holds scan_en at 0, so every earlier stage repairs without seeing
# scan_en's paths. Shift leaves it free, and a branch of its tree that reaches
# scan enables close to the port can arrive there before the clock does: on
# the first layout timed in shift, 13 SE pins on the port unit's scan_en net
# itself missed hold by up to 27 ps at SS. This stage times the routed wires
# in shift at the slow and fast corners, buffers what misses the hold margin,
# and routes only the changed nets again. Later stages add no delay that
# harms hold here: the final closures only buffer slow nets after their
# drivers, or repair func setup, where scan_en is constant.

source flow/common/setup.tcl

set stage_corners {slow fast}
set ::clock_tree_built 1
set ::env(RESERVE_SDC) ""
read_timing_views
read_db $build_dir/route.odb
read_constraints $::env(SHIFT_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_wires $build_dir/shift_hold.spef

# The worst scan_en hold path at each corner, before and after
proc report_scan_enable_hold {path} {
  set file [open $path w]
  foreach corner $::stage_corners {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1 -scenes $corner]
    if {$paths eq ""} {
      close $file
      error "shift_hold: no timed hold path from scan_en at $corner"
    }
    set worst [lindex $paths 0]
    puts $file [format "%s: scan_en hold slack %.1f ps at %s" $corner [get_property $worst slack] \
      [get_full_name [get_property $worst endpoint]]]
  }
  puts $file [format "design hold WNS %.1f ps, setup WNS %.1f ps" [sta::worst_slack -min] [sta::worst_slack -max]]
  close $file
}

report_scan_enable_hold $build_dir/reports/shift_hold.before.rpt
report_checks -from [get_ports scan_en] -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/shift_hold.paths.rpt

global_route -start_incremental
set cells_before [llength [get_cells *]]
# Only ends that miss the margin get buffers: the others are func's own
# hold paths, which func's repairs have already given their margin. The
# option that says so is the router's own, in its hook.
repair_timing -hold -hold_margin $hold_margin {*}[tool_options shift_hold]
puts "shift_hold: [expr {[llength [get_cells *]] - $cells_before}] cells added"
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/shift_hold.drc.rpt
global_connect
check_supplies

# The database is saved before extraction, which drops the router's patches
save_stage shift_hold

extract_wires $build_dir/shift_hold.spef
report_scan_enable_hold $build_dir/reports/shift_hold.after.rpt
