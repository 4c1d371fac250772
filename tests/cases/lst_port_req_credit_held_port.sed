# Selects port 2 for lst_port_req_credit_held.sed in a copy of rtl/lst_port.v
s/^\( *\)lst_port_m2s u_m2s (/\1lst_port_m2s #(.HOLD_CREDIT(port == 2)) u_m2s (/
