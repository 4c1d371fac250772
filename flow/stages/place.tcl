# Placement stage: port buffers, electrical repair and legal placement

source flow/common/setup.tcl
source flow/common/floorplan.tcl
source flow/common/spares.tcl

read_stage global

gather_spares [expr {[info exists dedicated_spare_net] ? $dedicated_spare_net : ""}]

# Port buffers and electrical repair
# A top port that leads straight to a partition pin gets no buffer of its
# own, since the partition buffers its pin, and the top has no rows under a
# partition's edge, where the buffer would belong. scan_en is held at 0 by
# case analysis in the func mode and still needs its buffer tree, so repair
# takes the ports under case analysis too.
estimate_parasitics -placement
set partition_nets [partition_port_nets]
foreach net $partition_nets {
  $net setDoNotTouch 1
}
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach net $partition_nets {
  $net setDoNotTouch 0
}
repair_design -case_ports

detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints

estimate_parasitics -placement
report_stage place

save_stage place
write_verilog -remove_cells [list $tap_master] $build_dir/place.v
