# Selects port 3's S2M queue for lst_s2m_read_gate_scan_stuck.sed in a copy of rtl/lst_port.v
s/^\( *\)lst_port_s2m u_s2m (/\1lst_port_s2m #(.READ_SCAN_STUCK(port == 3)) u_s2m (/
