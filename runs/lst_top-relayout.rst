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

Three partial runs of the sign-off command judged this final, each with its
own output folder: ``--only electrical,slack`` on the trial copy whose
``final.def`` is byte for byte this one, ``--only power`` on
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
link in a stop's pool (+5.4 ps).

These runs counted the partitions at 0 mW, because their last whole runs
are on their layouts before the rebuild of 14:20, so the ``ir`` items that
they passed (0.32% and 0.54% at 15.6 mW) say nothing about the top's grid.
``make ir-lst_top`` on this final, with the partitions at their own runs'
power, reads 1.08% on VDD and 0.97% on VSS (:doc:`lst_top-ir-feed`).

Not checked
-----------

DRC and the whole sign-off run were not in hand when this record was
written. The repair buffers (8,985) were not
traced to their nets, so how many of them the floorplan's long channel nets
cause is open.
