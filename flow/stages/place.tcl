# Placement stage: port buffers, electrical repair and legal placement

source flow/common/setup.tcl
source flow/common/spares.tcl

read_stage global

gather_spares [expr {[info exists dedicated_spare_net] ? $dedicated_spare_net : ""}]

# Port buffers and electrical repair
# scan_en is held at 0 by case analysis in the func mode and still needs its
# buffer tree, so repair takes the ports under case analysis too.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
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
