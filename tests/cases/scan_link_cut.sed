# Cuts the first scan link of a placed netlist: that flop's scan input is tied low.
0,/\.SI([^)]*)/s//.SI(1'b0)/
