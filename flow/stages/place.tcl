# Placement stage: port buffers, electrical repair and legal placement

source flow/common/setup.tcl
source flow/common/spares.tcl

read_stage global

gather_spares [expr {[info exists dedicated_spare_net] ? $dedicated_spare_net : ""}]

# Port buffers and electrical repair
# scan_en is held at 0 by case analysis in the func mode, which buffer_ports
# leaves out. It switches in shift, so it gets its port buffer here, at its
# pin, and repair takes the ports under case analysis too, to build its tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set scan_enable [[ord::get_db_block] findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "place: no scan_en port"
}
set box [$scan_enable getBBox]
insert_buffer -net [get_nets [[$scan_enable getNet] getName]] -buffer_cell BUFx4_ASAP7_75t_R \
  -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
  -buffer_name scan_en_port_buffer -net_name scan_en_port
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
