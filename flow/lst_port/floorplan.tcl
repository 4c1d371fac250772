# Port unit floorplan: one slot per CXL port, queue macros along the north edge

# Outline
# The width is four slots of two macros, their halos and the strip between
# them. The height follows the area at the target use.
lassign [netlist_areas] cell_area macro_area scan_growth
set placed_cell_area [expr {($cell_area + $scan_growth) * $cell_growth}]
set queues [instances_of $queue_master]
if {[llength $queues] != 2 * $port_count} {
  error "floorplan: expected [expr {2 * $port_count}] $queue_master, found [llength $queues]"
}
set queue_master_ref [[lindex $queues 0] getMaster]
set queue_width [microns [$queue_master_ref getWidth]]
set queue_height [microns [$queue_master_ref getHeight]]
set slot_width [snap_up [expr {2 * ($queue_width + $halo_width) + $pair_gap}] 0.108]
set core_width [expr {$port_count * $slot_width}]
set core_height [snap_up [expr {($placed_cell_area + $macro_area) / ($target_utilization * $core_width)}] 0.27]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

report_outline [list \
  [format "synthesized cell area   %9.1f um2" $cell_area] \
  [format "scan swap growth        %9.1f um2" $scan_growth] \
  [format "placed cell allowance   %9.1f um2 (x %.2f)" $placed_cell_area $cell_growth] \
  [format "macro area              %9.1f um2" $macro_area] \
  [format "utilization target      %9.2f" $target_utilization] \
  [format "slot                    %9.3f um" $slot_width] \
  [format "core                    %9.3f x %.3f um" $core_width $core_height]]

# Macros
# In slot p the M2S queue sits at the west side, mirrored (MY) so that its
# pins face east, and the S2M queue at the east side with its pins facing
# west. Neighbouring slots meet back to back.
set y [snap_down [expr {$core_top - $queue_height}] [macro_pitch]]
foreach queue $queues {
  if {![regexp {port\\?\[(\d+)\\?\].*u_(m2s|s2m)} [$queue getName] -> port direction]} {
    error "floorplan: cannot tell the port and direction of [$queue getName]"
  }
  set slot_left [expr {$core_left + $port * $slot_width}]
  if {$direction eq "m2s"} {
    place_macro -macro_name [$queue getName] -location [list $slot_left $y] -orientation MY
  } else {
    place_macro -macro_name [$queue getName] -location [list [expr {$slot_left + $slot_width - $queue_width}] $y] -orientation R0
  }
  if {[microns [[$queue getBBox] yMax]] > $core_top} {
    error "floorplan: [$queue getName] reaches past the core"
  }
}

guard_macro_pin_edges [list $queue_master]

# Ties
share_macro_ties

# Rows and taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_width -halo_width_y $row_halo_y

# Power grid
partition_grid [list $queue_master]

# Pins
# Each port's cxl_* pins lie under its slot. The bank pins take the east edge
# below the macros, and the north pins sit in the strips of the middle slots,
# since a pin above a macro has no way down.
set block [ord::get_db_block]
for {set port 0} {$port < $port_count} {incr port} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^cxl_(\w+)\[(\d+)\]$} $name -> field bit]} {
      continue
    }
    # A port owns 64 bits of cxl_m2s_data, 32 of each S2M header bus and one of the rest
    if {$field eq "m2s_data"} {
      set width 64
    } elseif {[string match *_data $field]} {
      set width 32
    } else {
      set width 1
    }
    if {$bit / $width == $port} {
      lappend names $name
    }
  }
  set slot_left [expr {$core_left + $port * $slot_width}]
  pin_region_names bottom [expr {$slot_left + 1}] [expr {$slot_left + $slot_width - 1}] $names
}
pin_region right $core_bottom [expr {$core_top - $queue_height - $halo_width}] {bank*}
set strip_left [expr {$core_left + $slot_width + $queue_width + $halo_width}]
pin_region top $strip_left [expr {$strip_left + $pair_gap}] {cfg_* sts_* spare_* rst_n}
set strip_left [expr {$core_left + 2 * $slot_width + $queue_width + $halo_width}]
pin_region top $strip_left [expr {$strip_left + $pair_gap / 2 - 0.5}] {scan_*}
pin_region top [expr {$strip_left + $pair_gap / 2 + 0.5}] [expr {$strip_left + $pair_gap}] {clk}
check_pins_assigned
# The top lands a via on each pin from above, so pins reach 0.5 um into the
# partition, past the via's enclosure
set_pin_length -hor_length 0.5 -ver_length 0.5
place_pins -hor_layers M4 -ver_layers M5
