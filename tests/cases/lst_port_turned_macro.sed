# Turns port 0's M2S queue from FN to N on a placed lst_port DEF, so that its
# pins face the core edge. scripts/check_floorplan.tcl must fail on the result.
s/^\( *- g_port\\\[0\\\]\.u_m2s\.u_queue\.u_macro fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
