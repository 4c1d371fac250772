# Selects port 0 for lst_port_rwd_pending_ignored.sed in a copy of rtl/lst_port.v
s/^\( *\)lst_port_m2s u_m2s (/\1lst_port_m2s #(.STUCK(port == 0)) u_m2s (/
