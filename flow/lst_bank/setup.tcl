# lst_bank settings, by stage

set macro_masters {fakeregfile_64x64 fakeram_256x64}
set tag_master fakeregfile_64x64
set waiter_master fakeram_256x64
set partitions {}

# Floorplan
set target_utilization 0.52
set core_height 163.08
set core_margin 1.08
set halo_width 2.0
set row_halo_y 0.54

# Tap cells and repair buffers come on top of the scan netlist's area
set cell_growth 1.05

# Pin edges, for the floorplan check
set pin_edges {
  top {cfg_* sts_* spare_* scan_* rst_n req_* cpl_*}
  bottom {m2s_* s2m_* clk}
}
set pin_spots {{clk bottom 0.5}}

# Power grid
set strap_layer M5
set strap_pitch 2.976
set pin_layers {M5}

# Routing
set signal_layers M2-M5
set clock_layers M4-M5

# Scan
set scan_chain_count 4
set scan_first_chain 0
set scan_port_edge top

# Placement
# Global placement keeps none of its own buffers, which it adds while the
# cells are still spread out. The repairs after it buffer what the legal
# placement needs.
set place_density 0.60
set place_keep_resize 0

# The B0 change puts a count of free ways into the allocate term, so every
# endpoint behind it keeps 120 ps of setup slack in A0. The flow holds them
# to that by its own reserve constraints, and reports them without.
set reserve_nets {u_lookup.l1_allocate}
set reserve_ps 120

# Spares
# The B0 allocate change gets its own group of the fastest cells next to the
# pick logic, besides the clusters.
set dedicated_spare_net u_lookup.l1_allocate
set dedicated_spare_cells [concat [lrepeat 8 NAND2x1] [lrepeat 6 NOR2x1] [lrepeat 4 AOI22x1] \
  [lrepeat 4 OAI22x1] [lrepeat 4 INVx1]]
set dedicated_spare_flavour SL

# Clock tree
# Macro clock gates hang two buffer stages above their register leaf. Their
# pins then arrive at midpoints of 168 to 185 ps at SS, just before the flops
# at 186 to 217 ps, and the allocate endpoints keep 249 ps after routing. One
# stage put the pins at 205 to 215 ps but left those endpoints 184 ps, and
# B0's count of free ways takes about 86 ps of that.
set macro_gate_stages 2
# Hold is repaired with 10 ps in hand, since flat timing across the levels
# reads hold inside a block a few ps worse than the block alone
set hold_margin 10
set clock_wire_layer M5
set max_insertion_delay 0.600
set max_skew 0.100
