# Holds the space wait of hold 14 at 1 in a copy of rtl/lst_top_holds.v, for the stops that
# lst_top_hold_space_stuck_stop.sed selects: the bench's port capacity check must fail.
s/^module lst_top_holds (/module lst_top_holds #(parameter STUCK = 0) (/
s/^\( *assign waiting\[h\] *= *\)space_wait;/\1(STUCK \&\& h == 14) ? 1'b1 : space_wait;/
