# Slew repair on the routed top, before fill

# Hold repair leaves some weak hold buffers at partition pins to drive the
# long wire to a channel register, and the far ends of the scan_en tree run
# close to the 320 ps limit. Sign-off extracts with the kit's via
# resistances, which the router's own extraction leaves out, and judges
# scan_en too, which the func constraints hold at 0. So the routed top is
# extracted here with those resistances and scan_en free, every net over
# 310 ps gets a strong buffer right after its driver, and only the changed
# nets are routed again.
set slew_buffer BUFx12f_ASAP7_75t_R
set slew_target 310

set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kilo_ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilo_ohms}]
  }
}
close $rc_file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/closure.spef
read_spef $build_dir/closure.spef
unset_case_analysis [get_ports scan_en]
set_max_transition $slew_target [current_design]
report_check_types -max_slew -violators > $build_dir/reports/closure.slew.rpt

set report [open $build_dir/reports/closure.slew.rpt]
set lines [split [read $report] \n]
close $report

set block [ord::get_db_block]
set nets {}
foreach line $lines {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "closure: no instance $inst_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {[lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}
puts "closure: [llength $nets] nets over $slew_target ps"

if {[llength $nets] > 0} {
  global_route -start_incremental
  set index 0
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "closure: net [$net getName] has no driver inside the top"
    }
    set box [[$driver getInst] getBBox]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $slew_buffer \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name slew_fix_$index -net_name slew_fix_$index
    puts "closure: [$net getName] buffered after [[$driver getInst] getName]"
    incr index
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/closure.drc.rpt
}
