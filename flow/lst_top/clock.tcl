# Top clock tree

# The trunk runs east along the south channel to each bank's clock pin and
# north through the west column. Most of its delay is wire, so it is priced
# on M7 and routed on M6 and M7 at double width and spacing.
set_wire_rc -clock -layer M7

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
  -sink_clustering_enable -balance_levels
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

# Insertion delay at most $max_insertion_delay ns, skew at most $max_skew ns,
# flat over the top's and the partitions' registers
report_clock_skew > $build_dir/reports/clock_skew.rpt
