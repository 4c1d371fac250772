# Puts a hold buffer in place of the bank's first clock-tree buffer below the root, in a copy of its netlist.
s/^ BUFx12_ASAP7_75t_SL clkbuf_1_0_0_clk / HB1xp67_ASAP7_75t_R clkbuf_1_0_0_clk /
