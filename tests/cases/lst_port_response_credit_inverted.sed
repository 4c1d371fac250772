# Inverts the condition on which a response arbiter counts its bank credits down, in a copy of
# rtl/lst_port_response.v, for the banks that lst_port_response_credit_bank.sed selects: the
# bank is sent more responses than it has slots, and the bench's drain must fail.
s/^module lst_port_response (/module lst_port_response #(parameter STUCK = 0) (/
s/^\( *end else if (\)!credit_in & taken) begin/\1STUCK ? !(!credit_in \& taken) : (!credit_in \& taken)) begin/
