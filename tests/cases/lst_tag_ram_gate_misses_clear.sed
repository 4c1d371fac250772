# The tag macro's write clock opens only in cycles that also read the table,
# as a gate on "a lookup in the update stage" would. No lookup runs while the
# table is cleared after a reset, so the gate stays shut for the clear.
s/^  assign write_gate_enable = wr_en;$/  assign write_gate_enable = wr_en \&\& rd_en;/
