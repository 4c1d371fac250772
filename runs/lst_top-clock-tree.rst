lst_top: insertion delay of the clock
=====================================

The specification allows 600 ps of insertion delay for ``clk``, flat from the top's clock pin to every
register, the partitions' registers included. The first trees, built of RVT buffers, gave:

.. list-table::
   :header-rows: 1

   * - Tree
     - RVT buffers
     - SLVT buffers
   * - lst_bank, own registers
     - 313-329 ps
     - 212-226 ps
   * - lst_port, own registers
     - 300-320 ps
     - 204-220 ps
   * - lst_top, flat over all registers of clk
     - 461-725 ps
     - 336-569 ps

A top register's clock in the RVT tree went through twelve buffers, each 35 to 90 ps at the slow corner,
because the tree balanced the top's registers against the banks, whose own trees came after 430 ps of trunk::

   1   16.4  132.8   51.7   51.7 ^ clk (in)
   1   24.8   31.9   81.5  133.2 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_R)
   1   17.1   45.8   93.2  226.4 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_R)
  ...
  19   13.4   35.5   52.2  743.9 ^ clkbuf_leaf_35_clk/Y (BUFx8_ASAP7_75t_R)

Every level's tree is now built of SLVT buffers (a few hundred cells, far below the 32% SLVT limit), which
brings the flat insertion delay under 600 ps with 31 ps to spare.

The tree builder keeps the skew of the top's tree at 26 ps under its own bound of 50 ps. With the 5% early
and late derates, the timer reads the registers of ``clk`` up to 147 ps apart, and clock gates are reached up
to 183 ps before the last register. Which of these the specification's 100 ps means is open, and the flat
figure from the routed levels is still to be measured.
