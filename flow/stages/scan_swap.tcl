# Scan swap stage: plain flops become scan flops on scan_en

source flow/common/setup.tcl
source flow/common/scan.tcl

read_stage floorplan

swap_scan_flops
global_connect
check_supplies

save_stage swap
