# Final stage: fill, the hand-off netlist and the database for the GDS merge

source flow/common/setup.tcl

read_stage shift_hold

# A level may mend what the route stage reported, on the routed database
if {[file exists flow/$level/closure.tcl]} {
  source flow/$level/closure.tcl
}

# The routed database as the closure left it, before fill: B0 reuses the
# port unit's final database, and its frozen check starts from this one
write_def $build_dir/prefill.def

# Decap before plain filler, in each threshold flavour, since a gap between
# two cells of one flavour takes a filler of that flavour
set fill {}
foreach flavour [netlist_flavours] {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
global_connect
check_placement -verbose
check_supplies

save_stage final
write_verilog -remove_cells [concat [list $tap_master] $fill] $build_dir/final.v

# The final wires, for the project's timing across the levels. The database
# is saved before extraction, which drops the router's patches.
extract_wires $build_dir/final.spef
