# Port unit clock tree

# The platform prices clock wires at 51 ohm/um. The tree is routed on M5,
# which has 19, so estimates use that layer.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# Insertion delay at most $max_insertion_delay ns, skew at most $max_skew ns
report_clock_skew > $build_dir/reports/clock_skew.rpt
