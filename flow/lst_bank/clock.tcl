# Bank clock tree

# The platform prices clock wires at 51 ohm/um. The tree is routed on M5,
# which has 19, so estimates use that layer.
set_wire_rc -clock -layer $clock_wire_layer

# The top's trunk comes on top of this tree's delay, and the two together
# must stay under 600 ps, so the tree is built of the fastest buffers.

set detached [detach_macro_clocks]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -balance_levels {*}[tool_options clock]
attach_macro_clocks $detached $macro_gate_stages
set_propagated_clock [all_clocks]

# Chains by clock leaf, before hold repair
source flow/common/scan.tcl
restitch_by_clock_leaf $scan_chain_count $scan_first_chain
