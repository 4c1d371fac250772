# Lets a request pass its core's hold in a copy of rtl/lst_top_stop.v: the bench's ticket check must fail.
s/^\( *assign passes *= *\)!held_back && /\1/
