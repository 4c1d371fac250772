Release 1.2: make signoff from a clean checkout
===============================================

Release 1.2 is commit 33b0d56. We cloned it into an empty folder, gave it an
empty build folder, and ran one ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` on 22 December 2026 from 21:28:56 to 23:35:03 UTC (exit
2, below), then ``make handoff`` in the same folder (exit 0 at 23:37:38). The run built every level from synthesis to
GDS, then the B0 stepping by its ECO scripts, judged A0 and B0 of every level
one at a time with the whole sign-off run, and ran ``make checks`` and ``make
checks-b0``. Each level's figures were copied here as its run ended.

What changed since release 1.1 is in runs/boundary-timing.rst: the
partitions' views and every stage report are timed with the routed wires, the
flat check counts the port budgets from the top's own registers and reads each
level's final SPEF, the view comparison is a project check, and the tree
builder's skew bound is 30 ps at every level. The RTL and the testbench did
not change, and the locked testbench files compare equal (``signoff lock``).

The lock check read "not applicable" in the bank's and the port unit's runs:
the clone had no locked copy beside it until 21:48, when the port unit's run
had begun. ``signoff lock`` in the clone then passed (12 of 12 locked files
unchanged), and the later runs include the check.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - Run ended (UTC)
   * - ``lst_bank``
     - SIGNOFF OPEN, 26 passed, electrical open
     - +61.2 ps, +10.1 ps
     - 21:40
   * - ``lst_port``
     - SIGNOFF PASS, 27 passed
     - +108.1 ps, +8.6 ps
     - 21:53
   * - ``lst_top``
     - SIGNOFF OPEN, 27 passed, ir and levels open
     - +26.3 ps, +7.1 ps
     - 22:30
   * - ``lst_bank_b0``
     - SIGNOFF OPEN, 28 passed, electrical open
     - +61.2 ps, +10.1 ps
     - 22:43
   * - ``lst_port_b0``
     - SIGNOFF PASS, 29 passed
     - +108.1 ps, +8.6 ps
     - 22:58
   * - ``lst_top_b0``
     - SIGNOFF FAIL, 27 passed, electrical failed, ir and levels open
     - +26.3 ps, +7.0 ps
     - 23:26

The last line of each run::

   SIGNOFF OPEN lst_bank (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lst_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lst_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN lst_bank_b0 (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lst_port_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lst_top_b0 (not signed off): 27 passed; failed: electrical; open: ir, levels; not applicable: antenna, rebuilt, faults, record

The bank
--------

The bank's electrical check fails on three outputs of the lookup stage at FF,
in both modes, and the row in ``signoff/pending`` keeps it open::

   fail slew/func/FF: 3 pins over; worst _20962_/Y 0.3275 ns (at most 0.32), _20960_/Y 0.3238 ns (at most 0.32)
   fail slew/shift/FF: 3 pins over; worst _20962_/Y 0.3275 ns (at most 0.32), _20960_/Y 0.3238 ns (at most 0.32)

All three are ``NOR2xp33`` cells. The tree bound of 30 ps changed the bank's
layout from release 1.1's, which passed. A slew closure on the routed bank
(as the top has: a strong buffer after every driver over 310 ps at SS)
cleared them in a trial, with setup +61.2 ps and hold +10.1 ps, but it changes
the bank's views, and every top layout built on them failed flat timing
(runs/boundary-timing.rst, section The top's clock tree with wired views).
The release keeps the bank without it.

Figures of the partitions' runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lst_bank``
     - ``lst_port``
   * - placed cells, cell area
     - 20,159, 3,418.2 um2
     - 27,482, 4,612.4 um2
   * - utilization
     - 53.5%
     - 56.3%
   * - power (workload, seed 1)
     - 97.46 mW (macros 89.79 mW)
     - 86.63 mW (macros 76.12 mW)
   * - static drop
     - 0.554%
     - 0.543%
   * - clock latency, skew, port skew at SS
     - 211.0 ps, 16.7 ps, 8.2 ps
     - 200.3 ps, 18.3 ps, 9.6 ps
   * - mutants (all, control)
     - 96.7%, 90%
     - 100%, 95%
   * - router violations, DRC
     - 0, 0
     - 0, 0

The top
-------

The top's run left two checks open. The static drop reads as in release 1.1,
under the ``tool:`` rows of ``signoff/pending``, and the levels check reads
the bank's run as open::

   fail drop/VDD: 8.118 % (at most 2), 56.8 mV at u_bank3 (449.988, 96.78)
   fail drop/VSS: 4.5183 % (at most 2), 31.6 mV at u_port (62.772, 60.229)
   fail lst_bank: build/signoff/lst_bank/report.json says OPEN [open: listed at the block's level]

Every other check passed, the lock among them (3 of 3). Figures of the run:
setup +26.3 ps and hold +7.1 ps through the partitions' views, port skew
25.6 ps (at most 30), clock latency 453.0 ps and skew 69.1 ps over the top's
registers, clock slew 38.9 ps at TT, 56,085 placed cells with 8,628.5 um2 of
cell area, utilization 80.3%, power 493.94 mW on the workload of seed 1
(476.47 mW of it in the five partitions), no
router or DRC violation, mutants 96.7% (control 90%), coverage 99.1% of
lines and 99.3% of branches, 2,000 lines per 1,000 cycles and 12 cycles of
request latency.

B0
--

The ECO scripts derived B0 from the new A0 finals with the same counts as
release 1.1 (``make b0-gates``)::

   lst_bank prefetch: 26 spare gates, limit 30 (AOI22x1 4, INVx1 4, NAND2x1 8, NOR2x1 6, OAI22x1 4)
   lst_bank flag: 5 spare gates, limit 30 (AOI22x1 1, INVx1 2, NAND2x1 1, SDFHx1 1)
   lst_top flag: 27 spare gates, limit 30 (AOI22x1 1, INVx1 5, MAJx2 9, NAND2x1 5, NOR2x1 4, SDFHx1 3)

The bank's allocate endpoints keep 220.7 ps at SS on A0 and 134.3 ps on B0
against the 120 ps reserve (``make b0-timing`` on the release build, with the
wires now in the timing; release 1.1's 309.8 and 265.0 ps were read without
them). The B0 netlists passed the equivalence checks of their sign-off runs,
and the device and local-interconnect layers and the placement equal A0's at
every level. The B0 bank keeps A0's three open slews, and the B0 port unit is
A0's database.

The B0 top failed its electrical check at SS in both modes::

   fail slew/func/SS: 3 pins over; worst spare_39_7_MAJx2/B 0.3519 ns (at most 0.32), spare_39_7_MAJx2/A 0.3519 ns (at most 0.32)

The flag's first crossing stage, the spare ``INVx1`` ``spare_37_9_INVx1``,
drives ``b0_flag_crossing0`` over a long wire to the ``MAJx2`` of cluster 39
(343 ps at its own output). The ECO picks its spares by query from the A0
top's clusters, and on the new top they lie farther apart than on release
1.1, whose B0 top passed. B0 may add or resize no cell, so the crossing needs
nearer spares or one more spare stage, which this release did not make. The
item is now listed in ``signoff/pending``; the release run failed on it.

Project checks
--------------

``make checks`` passed 12 of 13 and ``make checks-b0`` 9 of 11:

* flat timing, A0: setup +15.3 ps at SS, hold +9.6 ps at FF, ``shift``
  setup +779.9 ps; ``clk`` insertion 530.4 ps and skew 90.3 ps over 43,080
  flops at SS (357.1 and 67.4 ps at FF); ``ring_clk`` 108.3 ps and 3.2 ps.
  B0: setup +15.3 ps, hold +9.6 ps, ``shift`` setup +44.8 ps, insertion
  530.6 ps and skew 90.5 ps.
* view comparison: A0 passes, every class within 1.4 ps
  (runs/boundary-timing.rst). B0 fails on one pin, the flag's crossing out of
  bank 1, 3.7 ps pessimistic (``b0_boundary_timing``).
* the top's drop analysis (``ir-lst_top``, ``ir-lst_top_b0``) did not run:
  it stops when a partition's sign-off run did not pass, and the bank's runs
  are open. It is counted as failed. The top's grid and the partitions'
  currents are those of release 1.1, whose analysis read 1.345% and 1.367%.
* passed: four-state runs of the RTL and the routed netlists, request latency
  12 cycles, SLVT 8.5%, 4.0% and 13.9%, spares 2.16%, 2.06% and 2.27% (140
  clusters at the top, farthest flop 7.9, 8.2 and 11.5 um), cell classes
  (placed 20,159, 27,482 and 56,085), scan shift at every level, stepping
  layers equal at every level.

Release 1.2 is not signed off. Against release 1.1, flat timing now passes
on both steppings and the views agree with the netlists, while the bank's
three slews and the B0 top's flag crossing are new misses, both from layouts
that the tree bound of 30 ps changed.

