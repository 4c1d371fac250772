# Floorplan stage: outline, macros, taps, power grid and pins

source flow/common/setup.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $level
read_constraints
check_constraints

source flow/$level/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

check_macros
check_supplies

save_stage floorplan
