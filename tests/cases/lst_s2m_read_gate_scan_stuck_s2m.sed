# Passes the selection of lst_s2m_read_gate_scan_stuck.sed through a copy of rtl/lst_port_s2m.v
s/^module lst_port_s2m (/module lst_port_s2m #(parameter READ_SCAN_STUCK = 0) (/
s/^\( *\)lst_queue_ram u_queue (/\1lst_queue_ram #(.READ_SCAN_STUCK(READ_SCAN_STUCK)) u_queue (/
