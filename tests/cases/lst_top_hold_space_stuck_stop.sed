# Selects stop 0 for lst_top_hold_space_stuck.sed in a copy of rtl/lst_top_stop.v
s/^\( *\)lst_top_holds u_holds (/\1lst_top_holds #(.STUCK(STOP == 2'd0)) u_holds (/
