lst_bank: first placement
=========================

This run placed the bank from its first complete netlist (synthesis of 07:20 UTC, 17,927 cells, 5,614
flops) and fixed its outline. The core is 163.08 um tall, which is the column of four tag macros and a
waiter macro (154 um) with rows above the tags, and 77.33 um wide, which is where the synthesized area,
the scan swap and 5% for taps and repair come to 52% of the core together with the macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cell area
     - 2,694.5 um2
   * - scan swap growth (5,614 flops)
     - 409.2 um2
   * - macro area
     - 3,277.1 um2
   * - core
     - 77.328 x 163.080 um
   * - utilization after placement
     - 52.6%
   * - WNS / TNS at placement (SS, func SDC, ideal clocks)
     - +3.0 ps / 0

The worst path ran inside the lookup pipeline, from ``u_lookup.l1_woken`` to ``u_lookup.l1_match[12]``,
through 24 cells and a buffer with 52 loads::

   4    3.7   51.8   74.5   74.5 v u_lookup.l1_woken$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
  52   41.7   84.5   33.7  473.2 ^ rebuffer2414/Y (BUFx6f_ASAP7_75t_SL)
   1    0.6   20.3   44.6  924.8 ^ _29560_/Y (AND5x1_ASAP7_75t_SL)
                               3.0   slack (MET)

The paths through ``u_lookup.l1_allocate``, which must keep 120 ps of sign-off slack for the next
stepping, had 140 ps here and 118 ps in the next run, once the first global placement had been made
timing-driven. The margin was too thin to leave to chance, so the flow now reads the flow-only reserve
constraints (a 850 ps bound through that net) in every bank stage and reports the reserve without them.

.. list-table::
   :header-rows: 1

   * - Reserve through ``u_lookup.l1_allocate``
     - Before (no reserve constraints, netlist 07:20)
     - After (reserve constraints read, netlist 08:51)
   * - at placement
     - 118 ps
     - 171 ps
   * - at route, extracted, propagated clocks
     - not run
     - 293 ps

Not checked in this run: hold, routing and the clock tree, which came later (see the table of runs).
