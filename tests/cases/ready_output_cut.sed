# Leaves mesh_req_ready[0] undriven in a copy of the placed top netlist.
0,/\.Y(mesh_req_ready\[0\])/s//.Y(mesh_req_ready_cut)/
