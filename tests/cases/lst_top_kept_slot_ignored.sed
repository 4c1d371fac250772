# Lets every core take the entry kept for a held one in a copy of rtl/lst_top_holds.v: the bench's
# starvation bound must fail.
s/^\( *assign port_space_ok\[p\] *= *\)other_owner ? free_two\[p\] : free_one\[p\];/\1free_one[p];/
