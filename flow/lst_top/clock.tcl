# Top clock tree

# The trunk runs east along the south channel to each bank's clock pin and
# north through the west column. Most of its delay is wire, so it is routed
# on M6 and M7 (the clock layers of the setup) at double width and spacing.

# Leaves of at most 40 um. The leaves in the channels between the partitions
# otherwise stretch along them, and their routed delay strays most from the
# estimate.
set clock_leaf_diameter 40

# The flat insertion delay (at most 600 ps) is this tree's trunk plus a
# partition's own tree, so both are built of the fastest buffers.

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -balance_levels -sink_clustering_max_diameter $clock_leaf_diameter \
  {*}[tool_options clock]
set_propagated_clock [all_clocks]

# Trunk nets are the clock nets that reach no register or partition pin
create_ndr -name clock_trunk -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# The top's own chains keep the flops of one clock leaf together, so that
# few scan links cross between leaves and need hold buffers
source flow/common/scan.tcl
restitch_by_clock_leaf $scan_chain_count $scan_first_chain
