# Removes the reset of the walk engine's inflight and pending flags, in a copy of
# rtl/lst_bank_records.v, so a walk goes on through a core reset. The long walk at the end of
# badtag_quota must fail.
/^    if (!rst_n) begin$/{
N
s/^    if (!rst_n) begin\n\(      inflight   <= 1'b0;\)$/    if (1'b0) begin\n\1/
}
