# Metal-only change on the routed database
# Spare cells are rewired in place. No cell is added, moved or resized, so
# only the nets whose pins change lose their wires and are routed again.

source flow/common/setup.tcl

set stage_corners {slow typical fast}
read_stage route

global_route -start_incremental
source $::env(ECO_EDITS)
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco.drc.rpt
check_supplies

# The database is saved before extraction, which drops the router's patches
save_stage eco

extract_wires $build_dir/eco.spef
report_stage eco
