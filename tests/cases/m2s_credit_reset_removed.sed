# Removes the reset of the M2S Req credit counter in a copy of rtl/lst_port_m2s.v.
/^ *req_credits *<= 7'd0;$/d
