# Routing stage: global routes, repair on them, detailed routes

source flow/common/setup.tcl

set stage_corners {slow typical fast}
read_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# The congestion report is written only where routes overflow
file delete $build_dir/reports/route.congestion.rpt
global_route -congestion_report_file $build_dir/reports/route.congestion.rpt
estimate_parasitics -global_routing

# A level may trim its clock tree on the global routes
if {[file exists flow/$level/clock_trim.tcl]} {
  source flow/$level/clock_trim.tcl
}

# The port budgets' reference register was picked on the tree's database
# with no wires, so it is picked again on the global routes before repair
read_constraints

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/route.drc.rpt
global_connect
check_supplies

# The database is saved before extraction, which drops the router's patches
save_stage route

extract_wires $build_dir/route.spef
report_stage route
