# Port issue unit partition.
kind = "block"
kit = "asap7"
# cells is twice the specification's estimate of 18,000 cells,
# since synthesis settings alone move the count by half.
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze (12,782.6 um2 at the specification's utilization), with 2% for closure
[[goal]]
figure = "die_area_um2"
max = 13040
