The top's clock estimate
========================

In release 2.0 the top's tree was balanced at the clock stage on the tree
builder's placement estimate, and the route stage then trimmed the
partitions' clock pins on the global routes. The top's own branches stayed
as built, and eight input skid registers of mesh stop 1 came 51.7 ps after
the mean of the port registers (:doc:`release-2.0`). This record finds why
the estimate missed and what the tree is now built on.

Each figure below is the midpoint of early and late arrival at SS of every
``clk`` register of the top itself (12,008 to 12,020 registers, the
partitions' pins left out), taken by ``scripts/clock_arrivals.tcl`` on a
stage's database under one wire model and compared by
``scripts/clock_bands.py`` in 100 um bands of the die and as percentiles.

What the estimate missed
------------------------

On release 2.0's clock stage database, the global routes clocked the top's
registers 29.7 ps (5th percentile), 43.7 ps (median) and 80.2 ps (95th)
later than the placement estimate. Three findings explain it:

* The clock script priced the tree with ``set_wire_rc -clock -layer M7``.
  That line had no effect: with it and with the platform's clock values the
  estimated arrivals were equal to 0.1 ps in every band, because the layout
  tool prices clock trunks by the layers that they will be routed on.
* The clock layers were M4 to M7, and the global router put 20,129 um of the
  trunk (the nets that reach no register, with the double-width rule) on M4
  and M5 and 3,900 um on M6 and M7. The double-width rule was defined only
  for M6 and M7. The tree builder had planned the trunk on the upper layers.
* The leaves, up to 64 registers, stretched along the channels between the
  partitions, and their routed delay strayed most from the estimate in the
  north bands east of the west column (+61 to +73 ps).

Trials
------

Each trial rebuilt the tree on release 2.0's placed top and compared the
clock stage's estimate with a global route of the same database (no timing
repair in between, so the offsets are larger than in a full build).

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree built with
     - Global routes minus estimate, p5 / p50 / p95 (ps)
     - Routed spread p5 to p95 (ps)
   * - A
     - release 2.0's script
     - +80.6 / +84.5 / +139.0
     - 66.6
   * - B
     - clock layers M6 to M7, given to the tree builder
     - +24.3 / +30.2 / +91.3
     - 73.9
   * - C
     - as B, estimates from the kit's extraction rules
     - +23.1 / +39.2 / +61.2
     - 34.2
   * - D
     - as B, leaves of at most 40 um
     - +20.4 / +29.7 / +54.1
     - 44.1

The flow takes B and D: ``set_routing_layers`` before the tree (every level)
with the top's clock layers at M6 and M7, and ``-sink_clustering_max_diameter
40`` at the top. C, which needs a command of the layout tool's own, was
tried in a full build together with B and D. It cost the partitions 30 to
50 ps of setup on their own timing and was dropped.

Full builds
-----------

.. list-table::
   :header-rows: 1

   * - Build
     - Top setup / hold (ps)
     - Final minus estimate, p5 / p50 / p95 (ps)
     - Top register spread (ps)
   * - release 2.0 (sign-off)
     - +14.9 / +4.2
     - -33.2 / -21.5 / +14.1
     - 54.5
   * - B, C and D
     - -65.1 / -10.6 (sign-off)
     - -37.8 / -32.6 / -6.0
     - 24.6
   * - B and D
     - -26.0 / -5.0
     - -
     - -
   * - release 2.0's clock, with the input fence
     - +21.5 / +3.8
     - -
     - -
   * - B and D, with the input fence
     - +33.0 / +3.4 (sign-off slack check passes)
     - -29.1 / -24.4 / -3.2
     - 28.7

"Final minus estimate" compares the final database, extracted by OpenROAD,
with the clock stage's placement estimate. Setup and hold come from the
flow's report of the final on that extraction unless marked.

With the balanced tree the top failed setup on one class of paths: each
stop's valid input enables all of its head registers, and the placer had
drawn a third of stop 1's and stop 2's head registers 230 um east of the
west column, beside the banks. In release 2.0 stop 1's gated input branch
came late and hid that path (+32.1 ps at sign-off), which is the port skew
that failed. The floorplan now fences the stops' input stages in a band
4.32 um high along the north edge of the west column (656 cells), and the
top's closure runs one more setup repair on the extracted wires.

The last trial's flat timing (``make flat-timing``): setup +24.0 ps at SS,
hold +6.0 ps at FF, ``clk`` insertion 517.2 ps and skew 53.5 ps over 43,094
flops and 88 macro pins (release 2.0: 553.2 and 92.2 ps). The route stage's
trim still moves the partitions' clock pins (10 buffers in the first pass, 4
in the second).

Release runs
------------

The release runs compared, each final on sign-off's own SS extraction
against its clock stage's placement estimate (``scripts/clock_arrivals.tcl``
with ``MODEL=placement`` on ``cts.odb`` and ``MODEL=spef`` on ``final.odb``
with ``build/signoff/lst_top/parasitics/SS.spef``, then
``scripts/clock_bands.py``):

.. list-table::
   :header-rows: 1

   * - Band (x, y in um)
     - Release 2.0, final minus estimate (ps)
     - Release 2.1, final minus estimate (ps)
   * - 0, 100 (west column)
     - -21.0
     - -16.0
   * - 100, 0
     - -12.9
     - +5.7
   * - 100, 100
     - +3.2
     - -9.0
   * - 200, 0
     - -13.6
     - -11.6
   * - 200, 100
     - +15.9
     - -10.7
   * - 300, 0
     - -14.0
     - -18.7
   * - 300, 100
     - +6.6
     - -15.4
   * - 400, 100
     - +10.7 (3 registers)
     - -14.4
   * - all, p5 / p50 / p95
     - -23.9 / -13.8 / +21.6
     - -19.9 / -15.3 / +7.3
   * - routed spread, p5 to p95
     - 454.7 to 507.3 (52.6)
     - 428.4 to 459.1 (30.7)

The window of the estimate's error shrinks from 45.5 to 27.2 ps, and no band
comes late any more. Sign-off reads the port register skew at 30.0 ps
(51.7 ps in release 2.0). The route stage's trim still moves the partitions:
six buffers in its first pass, none in its second, taking the earliest
partition from 406.2 to 431.4 ps against an aim of 449.5 ps.

Not met: the error's window is 27 ps, where the aim was 10 ps from the 5th
to the 95th percentile. The offset of about 15 ps is common to all bands and
costs little skew, but its cause was not traced.
