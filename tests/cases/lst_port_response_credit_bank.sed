# Selects bank 2 for lst_port_response_credit_inverted.sed in a copy of rtl/lst_port.v
s/^\( *\)lst_port_response u_response (/\1lst_port_response #(.STUCK(bank == 2)) u_response (/
