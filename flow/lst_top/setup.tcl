# lst_top settings, by stage

set macro_masters {}
set partitions {lst_bank lst_port}

# Floorplan
# Banks stand side by side in the east, the port unit in the south-west
# corner, and every gap between partitions or to the core edge is a channel.
set channel_width 12.0
set core_margin 2.16
set partition_halo 1.08
set target_aspect 2.5

# Rows under the port unit, between its CXL pins and the die's, for the
# buffers of the top's CXL ports and their hold buffers
set port_lift 5.4

# The configuration registers are fenced in the west column at this density
set config_pattern {^u_config\.}
set config_density 0.5

# The stops' mesh input stages are fenced along the north edge at this density
set input_fence_pattern {^u_request\.g_stop\\?\[\d\\?\]\.u_stop\.u_input\.}
set input_fence_density 0.5

# The port unit's north side faces the top's own logic, not a channel
set channel_sides {
  lst_bank {top bottom right}
  lst_port {right}
}

# Pin edges, for the floorplan check
set pin_edges {
  top {mesh_*}
  bottom {cxl_*}
  left {clk ring_clk rst_n ring_rst_n ring_in_* ring_out_* scan_*}
}
set pin_spots {{clk left 0.0} {ring_clk left 0.0} {rst_n left 0.0} {ring_rst_n left 0.0}}

# Power grid
# The chip lands an M8 strap a net every 20 um on the M7 straps. The
# regular straps are 0.288 um at these pitches. Where the partitions' macros
# draw their current, bands add M7 straps (a bank's macro column of 8.36 um
# with its halo, and the west column over the port unit's queue macros) and
# the macro rows add M6 straps, at the given shifts from the regular ones.
# The corrected drop analysis sized them (runs/lst_top-ir-bound.rst). The
# M7 offset keeps every strap over 1 um from the partitions' east and west
# edges, where the top's M6 straps meet those of the partitions' grids and
# a strap above the joint would get two overlapping via arrays.
set pin_layers {M7}
set grid_cut_pitch {0.34 0.08}
set grid_width 0.288
set grid_spacing 0.096
set grid_m6_pitch 5.4
set grid_m6_offset 0.513
set grid_m7_pitch 10.8
set grid_m7_offset 5.2
set grid_band_reach 10.8
set grid_band_shifts {2.7 5.4 8.1}
set grid_port_shifts {5.4}

# Rows of the partitions' macros from their own origin (the bank's tag
# macros and the port unit's queue macros) and the shifts of their extra
# M6 straps
set grid_macro_rows {lst_bank {0 114 {2.7}} lst_port {70 105 {1.35 2.7 4.05}}}

# Routing
set signal_layers M2-M7
# The clock's trunk nets, which reach no register, keep to M6 and M7. Given
# M4 to M7, the router put four fifths of the trunk on M4 and M5, and the
# top's registers were clocked 30 to 80 ps later on the global routes than
# the tree builder had planned.
set clock_layers M6-M7

# Scan
# Chains 0 to 19 belong to the partitions and only pass through the top.
set scan_chain_count 4
set scan_first_chain 20
set scan_port_edge left

# Placement
# The first global placement keeps none of the buffers of its timing
# passes, which it makes while the cells are still spread out
set place_density 0.45
set place_keep_resize 0

# Spares
# The ring node gets a group of its own, since the grid gives it one
# ring_clk cluster at most and the B0 flag needs two synchronizer flops there
set extra_spare_groups {
  spare_ring u_ring.* {SDFHx1 SDFHx1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 INVx1 INVx1} R ring_clk
}
# Some 1,200 port buffers and the hold buffers of the CXL inputs come after
# the spare clusters, so the top grows more than the partitions. From global
# placement to the final the cell area grew 1.35 times in release 1.0 and
# 1.36 times on the grid of release 1.1.
set spare_growth 1.45

# Clock tree
# The trim on the global routes moves only the partitions' clock pins, to
# the mean arrival of the top's own registers. Trimming the top's own leaves
# as well took the flat skew from 131 to 94 ps, but moved registers that the
# repairs had already timed, and the mesh inputs then missed setup by 56 ps
# and insertion reached 607 ps.
set hold_margin 10
set clock_trim_leaves partitions
set clock_trunk_layers {M6 M7}
set max_insertion_delay 0.600
set max_skew 0.100
