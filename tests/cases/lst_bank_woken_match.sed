# Lets a new request match a retry-queue entry whose lookup is in the pipeline, in a copy of
# rtl/lst_bank_retry.v. The request then waits for whatever takes that slot next, and the
# freed_slot case of fullset must fail.
s/^\( *assign compare_match\[entry\] = valid_bit && \)!inflight_bit && /\1/
