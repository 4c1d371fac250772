# Holds the scan enable of the read clock gate at 1, in a copy of rtl/lst_queue_ram.v, for the
# queue that lst_s2m_read_gate_scan_stuck_s2m.sed and lst_s2m_read_gate_scan_stuck_port.sed
# select: the macro's read clock runs in every cycle, and only power changes.
s/^module lst_queue_ram (/module lst_queue_ram #(parameter READ_SCAN_STUCK = 0) (/
/u_read_gate (/,/);/s/^\( *\.scan_en *\)(scan_en),/\1(READ_SCAN_STUCK ? 1'b1 : scan_en),/
