# Inverts line bit 25 in the new-request compare of retry-queue entry 2 alone, in a copy of
# rtl/lst_bank_retry.v. A new request then misses the port-0 request held in that slot, and
# third_slot_order at the end of fullset must fail.
s/^\( *assign compare_match\[entry\] = valid_bit && !inflight_bit && \)(payload\[39:2\] == compare_line);/\1({payload[39:26], payload[25] ^ (entry == 2), payload[24:2]} == compare_line);/
