# Clock tree stage: tree, constraints against it, setup and hold repair

source flow/common/setup.tcl
source flow/common/clock.tcl

set stage_corners {slow typical fast}
read_stage place

# The tree builder prices its trunk on the layers that the router will give
# it
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/$level/clock.tcl

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage cts
report_clock_skew > $build_dir/reports/cts.skew.rpt
report_clock_latency > $build_dir/reports/cts.latency.rpt

save_stage cts
