# A spare NAND2 of cluster spare_10 wired to the bank's clock net, outside
# both B0 changes, which the B0 gate count must reject
/ spare_10_1_NAND2x1 (/{
n
s/\.B(spare_10_low)/.B(clk)/
}
