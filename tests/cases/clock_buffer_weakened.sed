# Puts a hold buffer in place of the bank's first clock-tree buffer below the root, in a copy of its netlist.
0,/^ BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]* \(clkbuf_1_0[A-Za-z0-9_]*\) /s// HB1xp67_ASAP7_75t_R \1 /
