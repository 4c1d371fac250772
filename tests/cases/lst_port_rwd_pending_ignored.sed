# Lets an RwD header take the prefetch slots while the queue's last word is still being read, in a
# copy of rtl/lst_port_m2s.v, for the ports that lst_port_rwd_pending_port.sed selects: a store
# that reaches the port in that cycle is lost, and the bench's drain must fail.
s/^module lst_port_m2s (/module lst_port_m2s #(parameter STUCK = 0) (/
s/^\( *assign rwd_winner_next = rwd_held & (rwd_stored == 7'd0) & \)!rwd_pending;/\1(STUCK ? 1'b1 : !rwd_pending);/
