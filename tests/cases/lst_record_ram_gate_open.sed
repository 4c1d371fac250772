# The record RAM's clock gate is held open, so its macro clock runs in every
# cycle and every functional test still passes.
s/^  assign gate_enable = en;$/  assign gate_enable = 1'b1;/
