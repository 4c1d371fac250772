lst_top: relayout with the stop entry pools
===========================================

.. image:: img/lst_top-relayout.png
   :alt: lst_top routed with the 0.288 um grid: signal wires now cross banks 0 and 1 on M6 and M7
   :width: 640

The top was laid out again in ``build/lst_top`` from the RTL of commit
dbd080c, whose stops keep one entry pool each with retry completions, holds
and kept slots. Synthesis gives 34,640 cells and 12,014 flops (18,229 and
7,524 at the freeze). The outline, the partitions' places and the pins are
those of the freeze (492.048 x 193.590 um, 95,255 um2, under the 97,200 um2
goal), and the partitions are the rebuilt finals of 14:20 (bank) and 14:24
(port unit) with their views.

Besides the new RTL, five things changed in the top's flow, each tried first
on copies from the same netlist:

* the M6 and M7 straps are 0.288 um at 5.4 and 10.8 um (:doc:`lst_top-ir-feed`),
* the first global placement keeps none of the buffers of its timing passes,
* the top's own scan chains are stitched again after the clock tree with the
  flops of one clock leaf in a row, as in the partitions (:doc:`cells`),
* the ring node gets a spare group of its own, with two ``ring_clk`` flops
  for the B0 flag's synchronizer,
* nets near the slew limit are buffered on the routed database
  (:doc:`lst_top-slew-skew`).

The build from floorplan to GDS took six minutes on eight threads. It ended
with no router violation, and the closure buffered two nets::

   closure: 2 nets over 310 ps
   closure: net60146 buffered after load_slew60150
   closure: net65941 buffered after rebuffer65945

.. list-table::
   :header-rows: 1

   * - Figure
     - Final of 11:07 (frozen RTL)
     - Final of 15:14 (dbd080c)
   * - synthesized cells
     - 18,229
     - 34,640
   * - placed cells with logic
     - 38,472
     - 53,823
   * - of which hold buffers
     - 7,952
     - 4,017
   * - of which repair buffers
     - 9,386
     - 8,985
   * - of which clock tree buffers
     - 629
     - 1,167
   * - of which spare cells and ties
     - 935
     - 1,341
   * - standard-cell area (um2)
     - 5,534
     - 8,487
   * - utilization of the core
     - 77.0%
     - 80.2%
   * - route WNS / hold WNS, flow's own (ps)
     - +29.8 / +10.2
     - +4.2 / +11.3
   * - router violations
     - 0
     - 0

The cell counts come from ``scripts/cell_classes.tcl`` on each final.
Although the new RTL has 60% more flops, the top now needs half the hold
buffers, since most scan links stay inside one clock leaf (the restitch
took the links between leaves from 10,192 to 1,130 on a trial).

Sign-off
--------

Three partial runs of the sign-off command judged the final of 15:14, each
with its own output folder: ``--only electrical,slack`` on the trial copy
whose ``final.def`` is byte for byte that one, ``--only power`` on
``build/lst_top``, and the layout, deck and timing checks on
``build/lst_top``. Their items::

   PASS  slack        42 of 42 items passed
   figures: period_ns=1 setup_slack_ns=0.008059 hold_slack_ns=0.005392
   FAIL  electrical   13 of 15 items passed
           fail pending/slew/func/SS: nothing fails under the pending row lst_top:electrical:slew/func/SS: remove the row
   FAIL  clocks       16 of 19 items passed
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row lst_top:clocks:port_skew/func/SS/clk: remove the row
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed

Every port register of ``clk`` is within the 50 ps of the mean arrival at
all three corners, so the clocks check fails only on the pending rows that
are now to go. The worst setup path runs from ``mesh_req_data[286]`` into a stop's input
register (+8.1 ps). That register sits behind the stop's input clock gate,
whose branch lands some 70 ps after the mean arrival at the fast corner, so
hold repair put five hold buffers (290 ps at the slow corner) on the input
path, and they take most of its setup slack. The worst hold end is a scan
link in a stop's pool (+5.4 ps). The closure of the final of 16:27 takes
these paths up (next section), and ``--only slack,electrical`` on it reads
setup +28.9 ps, hold +3.5 ps, and every electrical item passing.

These runs counted the partitions at 0 mW, because their last whole runs
are on their layouts before the rebuild of 14:20, so the ``ir`` items that
they passed (0.32% and 0.54% at 15.6 mW) say nothing about the top's grid.
``make ir-lst_top`` on this final, with the partitions at their own runs'
power, reads 1.08% on VDD and 0.97% on VSS (:doc:`lst_top-ir-feed`).

Flat timing of the three levels
-------------------------------

The project's flat timing check (``make flat-timing``) read this final with
the partitions of 14:20 and 14:24 and failed at the slow corner::

   func slow: setup WNS -15.8 ps

Twelve input registers of stops 1 and 2 missed, all from ``mesh_req_data``
or ``mesh_req_valid``. The check takes the input budget from the mean clock
arrival over every register of ``clk``, the partitions' included (484 ps),
where the top's own run takes it over the top's registers (475 ps), and it
reads the router's own SPEF. Every one of these paths carried up to five
hold cells, because the stop's input registers hang behind the stop's clock
gate and their branch lands late at the fast corner, and every one still
had 57 to 80 ps of hold slack at the fast corner in the flat check.

The closure now relieves these paths on the routed database. In up to four
passes, with the timing updated between them, every path from an input port
with less than 35 ps of setup slack in the top's own timing gets one hold
cell made an ``HB1`` (about 36 ps faster at the slow corner, 16 ps at the
fast one), or loses an ``HB1`` at its register's D pin when another hold
cell drives that one. On the final this made 122 hold cells faster and took
out 116, and the router ended with no violation.

.. list-table::
   :header-rows: 1

   * - Flat timing, func mode
     - Final of 15:14
     - Final of 16:27
   * - setup WNS at SS
     - -15.8 ps
     - +13.7 ps
   * - hold WNS at FF
     - +4.6 ps
     - +4.6 ps

After the closure the stops' input registers keep 18.7 ps of hold or more
at the fast corner. Both shift-mode runs pass (setup +778 ps at SS, hold
+4.6 ps at FF). The
final of 16:27 differs from that of 15:14 only in the closure, and its DEF
is byte for byte that of the copy on which these figures were taken.

Whole sign-off run
------------------

The whole run on the final of 16:27 (started 16:53) ended::

   OPEN  ir           0 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN lst_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=494.39 setup_slack_ns=0.028885 hold_slack_ns=0.003532

The ``ir`` items stand under their ``tool:`` rows (:doc:`lst_top-ir-feed`).
The port skew of ``clk`` is 45.5, 43.5 and 41.7 ps at SS, TT and FF against
50 ps, worst at a stop's gated input register
(``u_request.g_stop[2].u_stop.u_input.skid_data[21]``), so it has little
margin left.

Not checked
-----------

Of the 7,299 buffers and inverters that repair named on the final of 16:27,
5,856 stand in the channels (2,784 in the north channel, 2,342 between the
banks, 730 in the south channel) and 1,443 in the west column, and only 619
are on a net of a partition pin. Most of them drive the long channel wires
between the stops in the west column and the banks in the east, which the
floorplan sets. The floorplan was not changed for them.
