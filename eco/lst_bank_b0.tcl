# B0 stepping of the bank, on the final A0 database

source flow/common/setup.tcl

set stage_corners {slow typical fast}
set ::clock_tree_built 1
read_timing_views
read_db $::env(A0_BUILD)/$level/final.odb
read_constraints

# Spares rewired in place. No cell is added, moved or resized, so fill
# stays where it is and only the nets whose pins change are routed again.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
source eco/lst_bank_b0_prefetch.tcl
source eco/lst_bank_b0_flag.tcl
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco.drc.rpt
check_supplies

# The database is saved before extraction, which drops the router's patches
save_stage final
set fill {}
foreach flavour [netlist_flavours] {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
write_verilog -remove_cells [concat [list $tap_master] $fill] $build_dir/final.v

extract_wires $build_dir/final.spef
report_stage eco
