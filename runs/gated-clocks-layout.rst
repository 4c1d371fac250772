Layouts with gated macro clocks
===============================

Layout trials of 23 December 2026 on the RTL with a clock gate on every macro
clock pin (commit 83dc64f and the LVT gate of 1535328). Each trial rebuilt
the levels named from synthesis in a scratch copy of the tree. Flat figures
are from the project's flat timing script on the trial's finals (SS setup,
FF hold, func mode); insertion and skew are over every ``clk`` flop and the
88 macro clock pins. The release run re-derives everything from a clean
checkout (:doc:`release-2.0`).

Partitions
----------

The gates replace release 1.2's per-macro clock buffer. A gate drives its
macro pin in 58 ps at SS, so where it hangs on the register tree decides
whether the macro pin comes with the flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Gate hung
     - Route WNS (ps)
     - Allocate reserve (ps)
     - Flop midpoints (ps)
     - Macro pin midpoints (ps)
   * - lst_bank
     - one stage above the leaf
     - +31.9
     - 184.0
     - 181.6 to 206.0
     - 204.6 to 215.3
   * - lst_bank
     - two stages above
     - +87.7
     - 249.3
     - 186.0 to 217.2
     - 167.8 to 184.7
   * - lst_port
     - one stage above
     - +51.9
     - -
     - 213.7 to 233.8
     - 243.3 to 255.2
   * - lst_port
     - two stages above
     - +84.7
     - -
     - 215.2 to 243.9
     - 225.8 to 236.9

One stage up, the port unit's macro pins were its latest sinks, so its timing
view's late clock path (the latest sink) grew by about 28 ps over the mean of
its flops, and the top's tree, which balances a partition by its view,
clocked the whole unit early. Two stages up puts them among the flops. The
bank takes two stages as well, for the allocate reserve: B0's count of free
ways costs about 60 ps of it (:doc:`release-2.0`). A routed slew closure
(one strong buffer after a lookup net at 353 ps at SS) was added to the bank
in the same step, and its electrical check then passed.

The top
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Partitions
     - Top clock
     - Route WNS (ps)
     - Flat setup / hold (ps)
     - Insertion (ps)
     - Flat skew (ps)
   * - A
     - one stage, one stage
     - as release 1.2
     - +4.8
     - +17.6 / +3.6
     - 553.2
     - 119.9
   * - B
     - two, two
     - as release 1.2
     - -74.1
     - -29.9 / -10.5
     - 599.0
     - 131.4
   * - C
     - one, two
     - as release 1.2
     - -24.6
     - -24.8 / -2.5
     - 590.0
     - 105.8
   * - D
     - as C
     - no double-width trunk rule
     - -81.2
     - -75.3 / -4.6
     - 554.3
     - 72.8
   * - E
     - as B
     - every leaf trimmed
     - -81.7
     - -56.3 / -2.3
     - 607.3
     - 94.1
   * - F
     - two, two, bank closure
     - partitions trimmed, no double-width rule
     - -30.1
     - -7.5 / +10.2
     - 522.7
     - 59.4
   * - G
     - as F
     - partitions trimmed
     - -17.5
     - +7.0 / +6.2
     - 553.2
     - 92.2

Without a trim the top's result followed small changes in the partitions'
views (A to C), as release 1.2 had already recorded. Two causes were read
from the arrivals:

* On the global routes, the clock nets of the east and north came 20 to 50 ps
  later than the tree builder's placement estimate (trial C, by 100 um bands
  of the die), while the west column matched it. The estimate at the clock
  tree stage put the top's registers within 17 ps of each other, and the
  global routes spread them over 79 ps. The routed arrivals followed the
  global routes' estimate within 19 ps (5th to 95th percentile).
* The partitions' registers came 26 to 50 ps ahead of the mean of the top's
  own registers in every trial, and the port unit most.

The route stage now trims the clock on the global routes
(flow/lst_top/clock_trim.tcl). Trimming every leaf of the top (E) took the
flat skew from 131.4 to 94.1 ps but moved registers that the repairs had
timed already: the mesh inputs, whose budgets count from the mean arrival,
then missed setup by 56 ps and insertion reached 607 ps. Trimming only the
partitions' clock pins to the mean of the top's registers (F, G) keeps the
top's own tree as built. Dropping the trunk's double-width rule (D, F) gave
the smallest skew (59.4 ps in F) but left the mesh input paths 7.5 ps short,
so the rule stays (G).

Trial G, built twice from the same inputs, gave the same figures. Its
``signoff run --only slack,electrical`` read:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 147 s
   PASS  slack        42 of 42 items passed, 148 s
   figures: period_ns=1 setup_slack_ns=0.014892 hold_slack_ns=0.004209

The first build of G failed one slew at SS: a scan_en branch at 329 ps that
the closure's rerouting had made longer after its slew pass. The closure now
looks a second time after rerouting.

Not done here: no trial ran the whole sign-off or the power check; the
release run does (:doc:`release-2.0`).
