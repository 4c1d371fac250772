# Drops the lowest bit of every lane credit that the crossbar uses, in a copy of rtl/lst_top_request.v,
# so that lanes lose slots: the bench's port capacity check must fail.
s/^\( *assign credit_used = credit_in\[p\] ? credit\[p\] : \)credit\[p\] - 1'b1;/\1(credit[p] - 1'b1) \& 3'b110;/
