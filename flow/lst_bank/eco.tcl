# Metal-only change on the routed database
# Spare cells are rewired in place. No cell is added, moved or resized, so
# only the nets whose pins change lose their wires and are routed again.

source flow/common/setup.tcl

read_stage route

set edits $::env(ECO_EDITS)
global_route -start_incremental
source $edits
global_route -end_incremental
detailed_route

check_supplies
report_stage eco
save_stage eco
