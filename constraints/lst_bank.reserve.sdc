# lst_bank, allocate reserve for synthesis and layout only (ps)

# Allocate term
# The B0 stepping adds a three-of-eight count of free ways to the allocate term
# from spare gates, which costs 100 to 250 ps. A0 is built to 850 ps on every
# path through it (120 ps of reserve and 30 ps for what routing takes), so that
# the change still meets 1000 ps. Sign-off does not read this file; its own
# slack on these paths is the reserve figure.
set_max_delay 850 -through [get_nets u_lookup.l1_allocate]
