# Top floorplan: banks in the east, port unit and top logic in the west column

# Partitions
set banks [instances_of lst_bank]
set ports [instances_of lst_port]
if {[llength $banks] != 4 || [llength $ports] != 1} {
  error "floorplan: expected 4 lst_bank and 1 lst_port, found [llength $banks] and [llength $ports]"
}
set port_unit [lindex $ports 0]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set port_width [microns [[$port_unit getMaster] getWidth]]
set port_height [microns [[$port_unit getMaster] getHeight]]

# Outline
# West column as wide as the port unit, then a channel before each bank, and
# a channel above and below the banks. Sizes snap to the row and site grid.
set core_width [snap_up [expr {$port_width + 4 * ($channel_width + $bank_width)}] 0.432]
set core_height [snap_up [expr {$bank_height + 2 * $channel_width}] 0.27]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

lassign [netlist_areas] cell_area partition_area scan_growth
report_outline [list \
  [format "top cell area           %9.1f um2" $cell_area] \
  [format "scan swap growth        %9.1f um2" $scan_growth] \
  [format "bank                    %9.3f x %.3f um" $bank_width $bank_height] \
  [format "port unit               %9.3f x %.3f um" $port_width $port_height] \
  [format "channel                 %9.3f um" $channel_width] \
  [format "die                     %9.3f x %.3f um, %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]]

# Partitions
set x [expr {$core_left + $port_width + $channel_width}]
set y [expr {$core_bottom + $channel_width}]
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0
  set x [expr {[microns [[$bank getBBox] xMax]] + $channel_width}]
}
place_macro -macro_name [$port_unit getName] -location [list $core_left [expr {$core_bottom + $port_lift}]] -orientation R0
set port_top [microns [[$port_unit getBBox] yMax]]
set port_right [microns [[$port_unit getBBox] xMax]]

# Configuration fence
# The status copies beside the read mux would follow the first status
# registers out to the banks, and the mux with them, so the configuration
# registers are fenced near the ring node at the west edge. Cells outside
# the fence never enter it, so it is sized for its own registers (twice
# their area as scan flops, which is the fence's density).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set config_cells {}
foreach inst [$block getInsts] {
  if {[regexp $config_pattern [$inst getName]]} {
    lappend config_cells $inst
  }
}
set scan_flop [[ord::get_db] findMaster ${scan_master_prefix}R]
set config_area [expr {[llength $config_cells] * [microns [$scan_flop getWidth]] * [microns [$scan_flop getHeight]] / $config_density}]
set fence_side [snap_up [expr {sqrt($config_area)}] 0.54]
set fence_bottom [expr {($port_top + $core_top - $fence_side) / 2}]
set region [odb::dbRegion_create $block config]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
  [expr {round(($core_left + $fence_side) * $dbu)}] [expr {round(($fence_bottom + $fence_side) * $dbu)}]
foreach inst $config_cells {
  $region addInst $inst
}
puts [format "floorplan: %d configuration cells fenced in %.2f x %.2f um" [llength $config_cells] $fence_side $fence_side]

# Mesh input fence
# The stops' input registers take the mesh request buses from the north edge,
# and each stop's valid enables all of its head registers. Unfenced, the
# placer drew a third of some stops' head registers 230 um east, beside the
# banks, and the valid's fanout there missed setup by up to 65 ps. The input
# stages are fenced in a band along the north edge of the west column.
set input_cells {}
set input_area 0.0
foreach inst [$block getInsts] {
  if {[regexp $input_fence_pattern [$inst getName]]} {
    lappend input_cells $inst
    set master [$inst getMaster]
    if {[string match DFF* [$master getName]]} {
      set master $scan_flop
    }
    set input_area [expr {$input_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {[llength $input_cells] == 0} {
  error "floorplan: no cell matches $input_fence_pattern"
}
set band_height [snap_up [expr {$input_area / $input_fence_density / ($port_right - $core_left)}] 0.54]
set region [odb::dbRegion_create $block mesh_inputs]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round(($core_top - $band_height) * $dbu)}] \
  [expr {round($port_right * $dbu)}] [expr {round($core_top * $dbu)}]
foreach inst $input_cells {
  $region addInst $inst
}
puts [format "floorplan: %d mesh input cells (%.1f um2) fenced in %.2f x %.2f um" [llength $input_cells] $input_area [expr {$port_right - $core_left}] $band_height]

# Rows and taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# Power grid
# M1 and M2 rails and M5 straps serve the top's own cells. M6 and M7 straps
# cross the partitions and drop onto their M5 supply pins, and the chip's M8
# straps land on the M7 straps. Vias between M6 and M7 get a wider cut
# pitch, because the default arrays break V6 spacing.
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

define_pdn_grid -name core -voltage_domains CORE -pins $pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $grid_width -spacing $grid_spacing -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_stripe -grid core -layer M7 -width $grid_width -spacing $grid_spacing -pitch $grid_m7_pitch -offset $grid_m7_offset

# Extra M7 straps where the partitions draw their current
# The macros take nine tenths of the partitions' power, in a column at each
# edge of a bank and in a row across the port unit. A band covers a bank's
# macro column and its halo, and the channels keep the regular straps for
# the wires that run through them. The port unit's band spans the west
# column, at half the density since the top's own logic above it routes on
# M7. Each band adds straps between the regular ones at its shifts, with
# both nets of a strap pair inside the band.
set pair_width [expr {2 * $grid_width + $grid_spacing}]
set bands {}
foreach bank $banks {
  set bank_left [expr {[microns [[$bank getBBox] xMin]] + $partition_halo}]
  set bank_right [expr {[microns [[$bank getBBox] xMax]] - $partition_halo}]
  lappend bands [list $bank_left [expr {$bank_left + $grid_band_reach}]]
  lappend bands [list [expr {$bank_right - $grid_band_reach}] $bank_right]
}
set bands [lmap band $bands {list {*}$band $grid_band_shifts}]
if {$grid_port_shifts ne ""} {
  lappend bands [list $core_left [expr {$port_right - $partition_halo}] $grid_port_shifts]
}
foreach band $bands {
  lassign $band left right shifts
  foreach shift $shifts {
    set offset [expr {$grid_m7_offset + $shift}]
    while {$core_left + $offset < $left} {
      set offset [expr {$offset + $grid_m7_pitch}]
    }
    set count [expr {int(floor(($right - $pair_width - $core_left - $offset) / $grid_m7_pitch)) + 1}]
    if {$count > 0} {
      add_pdn_stripe -grid core -layer M7 -width $grid_width -spacing $grid_spacing -pitch $grid_m7_pitch \
        -offset $offset -number_of_straps $count
    }
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid_cut_pitch

# M6 over the partitions' macro rows at a finer pitch
# Each M6 strap drops onto every M5 pin that it crosses through one via,
# which limits the current a via, so the rows of a partition's macros get
# more M6 straps, between the regular ones at the given shifts. Elsewhere
# over the partitions the top keeps its M6 for the wires that cross them.
# The regular straps are in line with the top's own.
foreach partition $partitions {
  set inst [lindex [instances_of $partition] 0]
  set inst_bottom [microns [[$inst getBBox] yMin]]
  set offset [expr {fmod($core_bottom + $grid_m6_offset - $inst_bottom, $grid_m6_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $grid_m6_pitch}]
  }
  define_pdn_grid -name $partition -macro -cells $partition -voltage_domains CORE
  add_pdn_stripe -grid $partition -layer M6 -width $grid_width -spacing $grid_spacing -pitch $grid_m6_pitch -offset $offset
  lassign [dict get $grid_macro_rows $partition] row_bottom row_top shifts
  foreach shift $shifts {
    set dense_offset [expr {fmod($offset + $shift, $grid_m6_pitch)}]
    while {$dense_offset < $row_bottom} {
      set dense_offset [expr {$dense_offset + $grid_m6_pitch}]
    }
    set dense_count [expr {int(floor(($row_top - $dense_offset) / $grid_m6_pitch)) + 1}]
    add_pdn_stripe -grid $partition -layer M6 -width $grid_width -spacing $grid_spacing -pitch $grid_m6_pitch \
      -offset $dense_offset -number_of_straps $dense_count
  }
  add_pdn_connect -grid $partition -layers {M5 M6}
  add_pdn_connect -grid $partition -layers {M6 M7} -cut_pitch $grid_cut_pitch
}
pdngen

# Pins
# Mesh pins above the top logic, CXL pins below the port unit, and the ring,
# scan, clocks and resets on the west edge with the clocks and resets lowest.
pin_region top $core_left $port_right {mesh_*}
pin_region bottom $core_left $port_right {cxl_*}
pin_region left $core_bottom [expr {$core_bottom + 6}] {clk ring_clk rst_n ring_rst_n}
pin_region left [expr {$port_top + 2}] $core_top {ring_in_* ring_out_* scan_*}
check_pins_assigned
place_pins -hor_layers M4 -ver_layers M5
