# Takes the Req credit input register out of the reset, in a copy of rtl/lst_port_m2s.v, for the
# port that lst_port_req_credit_held_port.sed selects: the register keeps through a core reset the
# pin's value of the reset's second cycle, and the counter adds it in the first cycle after.
s/^module lst_port_m2s (/module lst_port_m2s #(parameter HOLD_CREDIT = 0) (/
s/^\( *\)req_credit_in <= 1'b0;/\1if (!HOLD_CREDIT) req_credit_in <= 1'b0;/
