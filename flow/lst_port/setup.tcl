# lst_port settings, by stage

set macro_masters {fakeregfile_128x64}
set queue_master fakeregfile_128x64
set partitions {}

# Floorplan
# Each CXL port gets a slot: its M2S and S2M queue macros with their pins
# facing a strip of logic between them, 9 um wide for the 300 wires that
# leave the two macros.
set target_utilization 0.54
set port_count 4
set pair_gap 9.0
set core_margin 1.08
set halo_width 2.0
set row_halo_y 0.54
set cell_growth 1.05

# Pin edges, for the floorplan check
set pin_edges {
  bottom {cxl_*}
  right {bank*}
  top {cfg_* sts_* spare_* scan_* rst_n clk}
}
set pin_spots {}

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

# Clock tree
# Macro clock gates hang two buffer stages above their register leaf. Their
# pins then arrive at midpoints of 226 to 237 ps against flops at 215 to
# 244 ps at SS; one stage put them at 243 to 255 ps, after every flop, and
# the later clock of the unit's timing view then had the top clock the whole
# unit about 28 ps before the banks.
set macro_gate_stages 2
# Hold is repaired with 12 ps in hand. Flat timing across the levels reads
# hold inside a block a few ps worse than the block alone, and sign-off reads
# the CXL input registers 3 to 4 ps below the flow.
set hold_margin 12
set clock_wire_layer M5
set max_insertion_delay 0.600
set max_skew 0.100
