# Drops the quota from the accept in a copy of rtl/lst_top_stop.v: the bench's quota checks must fail.
s/^\( *assign passes *= *!held_back && \)!quota_full && /\1/
