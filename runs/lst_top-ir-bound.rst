lst_top: a bound on the static drop, and the grid it sized
==========================================================

.. image:: img/lst_top-grid-bands.png
   :alt: the top's M6 and M7 straps, denser over the banks' macro columns and the port unit's macros
   :width: 640

Release 1.0 left the top's static drop open: sign-off read 11.2% on VDD and
8.1% on VSS against the top's 2% share, and ``make ir-lst_top`` stood in at
1.08% and 0.97%. That stand-in was not a bound. It kept the partitions'
supply terminals connected at 0 W, which tied the 27 M5 pins of a bank
together at their centre nodes, and it spread each partition's power evenly
along its pins, where the macros take nine tenths of it in a column at each
edge of a bank (Design review, DR-18 and DR-19).

The corrected analysis
----------------------

``flow/lst_top/ir.tcl`` now takes each partition out of the supply nets and
puts its M5 pin shapes into the top's nets as plain stripes, so nothing ties
them together. Each partition draws, at every node of its pins, the current
that its own sign-off analysis delivers there: the current of every M4-M5
via in ``ir/NET.current.csv`` of the partition's run, at the via's M5 end.
The loads of a partition must add up to its run's power within 0.5% before
they are scaled to it, every node must lie on a pin of its net, and the
crossings of the chip's feed must deliver the whole load within 0.5%. Any of
these stops the analysis. The top's cells keep their power from the top's
sign-off workload. The analysis runs in the layout tool, in about ten
seconds, and reports the worst node on the partitions' pins, the worst top
cell and the current of every crossing.

On the release 1.0 final (commit 9dd19a1, the release run's layouts and
power tables):

.. list-table::
   :header-rows: 1

   * - Figure
     - Stand-in of release 1.0
     - Corrected analysis
   * - VDD, partition pins
     - 1.078% (the worst load row)
     - 4.949%, 34.6 mV, ``u_bank3`` at (484.212, 15.951)
   * - VDD, top cells
     - not reported
     - 1.369%, ``clkbuf_3_1_0_clk`` at (217.080, 52.650)
   * - VSS, partition pins
     - 0.974%
     - 6.122%, 42.9 mV, ``u_bank3`` at (484.020, 15.360)
   * - VSS, top cells
     - not reported
     - 1.270%, ``FILLER_241_5813`` at (316.656, 67.500)
   * - crossings, VDD (mean, most)
     - 450 (1.57, 3.51 mA)
     - 450 (1.57, 8.03 mA)
   * - crossings, VSS (mean, most)
     - 405 (1.74, 3.18 mA)
     - 405 (1.74, 8.59 mA)
   * - sign-off's check (same final)
     - 11.232% / 8.105%
     - 11.232% / 8.105%

The B0 top of the release, with the B0 partitions' runs, reads the same to
the last digit. The worst nodes are on the east pin of ``u_bank3``, over its
east macro column, whose current had to reach the last M7 strap 4.5 um to
the west along M6. On VDD the other macro columns read 13 to 24 mV, the banks'
centres 2 to 5 mV and the port unit 12 to 20 mV over its width.
Along the path from a crossing to such a pin the drop was shared by the M7
strap, the V6 via, the M6 strap, the single V5 via onto the partition's
0.12 um pin, and the pin itself.

``make ir-lst_top-cases`` runs the analysis with the port unit's current
file cut by ``tests/cases/lst_top_ir_port_loads_dropped.sed``, which takes
out every node west of x = 60 um. It stops as it must::

   ir: the VDD loads of u_port add up to 43.927 mW, its run gives 86.630 mW
   pass the analysis fails without part of the port unit's current

A run on a floorplan DEF, whose cells are not placed, also stopped, on the
crossings: ``the VDD crossings deliver 680.6 mA, the loads draw 690.7 mA``.

The grid
--------

At 4.9% and 6.1% the grid had to be strengthened, and the current map said
where: the banks' macro columns, the port unit's row of queue macros, and
not the banks' centres or the top's own logic. Each trial below laid out the
frozen netlists of release 1.0 from the floorplan on, with the flow's
settings. The drop was read at placement with the release's power tables
(on the release grid the placed and the final layouts read the same to the
last digit), and timing at global routing, before and after the repair that
the routing stage runs on the global routes.

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop, pins VDD / VSS
     - Global route WNS, before / after repair (ps)
     - Route WNS (ps), router violations
   * - release: 0.288 um straps, M6 every 5.4 um, M7 every 10.8 um
     - 4.95% / 6.12%
     - -100.4 / -0.5
     - +4.2, 0
   * - A: M7 four times as dense over the macro columns and the channels,
       twice over the west column; M6 twice as dense over all of each
       partition
     - 1.37% / 1.43%
     - not kept / -42.2, overflow 491
     - stopped in detailed routing, 21,544 violations after the first pass
   * - A without the denser M6
     - 2.35% / 2.80%
     - not routed
     -
   * - B: as A, M6 twice as dense only over the macro rows
     - 1.37% / 1.43%
     - -182.7 / repair taken back
     - -182.7, 360 (V6 cut spacing)
   * - C: as B, with the bank bands over the macro columns only, not the
       channels
     - 1.37% / 1.43%
     - not kept / repair taken back
     - -117.9, 360 (V6 cut spacing)
   * - D: as C without the west column band
     - 1.99% / 2.21%
     - not kept / -13.8
     - +4.7, 0
   * - E: as D, the port unit's macro row with four times the M6
     - 1.53% / 1.82%
     - -72.7 / repair taken back
     - -72.7, not kept
   * - F: as E with the west column band back
     - 1.30% / 1.31%
     - -106.6 / +1.7
     - +2.6, 180 (V6 cut spacing)
   * - G: as F, with the M7 grid moved 3.2 um east
     - 1.35% / 1.37% (final)
     - -117.6 / +2.8
     - +2.1, 0

Three lessons came out of the table. Denser M6 over the whole of each
partition took the horizontal tracks that the top's wires use over the banks
(over bank 0 they run from under 20 a 10 um row in the middle to about 100
near the north channel), and the global routes overflowed. The repair on the global routes
sometimes ends worse when timed in full and is then taken back whole, which
left B, C and E far from closure. E has less metal than F, so this is not a
matter of metal alone, and the grid was judged on the repaired figures. And a regular M7 strap that lies over a partition's east
or west edge, where the partition's M6 straps meet the top's, gets two via
arrays from the two grids, too close together (F at bank 1's east edge).
Moving the M7 grid keeps every strap more than 1 um from those edges.

The grid that G describes is in ``flow/lst_top/setup.tcl`` and
``floorplan.tcl``: the regular straps as before, three more M7 pairs every
10.8 um over each bank's macro columns (10.8 um from each edge, inside its
halo), one more M7 pair every 10.8 um over the west column, one more M6 pair
every 5.4 um over the banks' tag macro rows (0 to 114 um of the bank) and
three more over the port unit's queue macro row (70 to 105 um). The chip
then lands 790 crossings on VDD and 711 on VSS
(``signoff/lst_top.feed.toml``, renewed from the routed database).

On trial G, sign-off's placement, macros, grid, electrical, parasitics,
slack, routing and power checks passed in one ``--only`` run, and its drc,
lvs and clocks checks in another. Its drop check
read 0.50% and 0.56% there, but that run had no sign-off runs of the
partitions beside it and priced them at nothing (17.4 mW in all), so it says
nothing about the grid.

Release 1.1
-----------

Release 1.1 (commit a6a7082, ``runs/release-1.1.rst``) built grid G from a
clean checkout, with the top's spare clusters sized for more growth (143
clusters, 2.31% of the cell area), which moves the top's placement. A trial
of that commit before the release gave the same final DEF byte for byte
(route WNS +4.4 ps, hold +11.5 ps, no router violations), and the picture
above is of it. The analysis of ``make checks`` read on it, and the B0 top read the
same at the partitions' pins::

   cells          17.64 mW (153226 from the workload, 0 at their master's mean)
   partitions     476.45 mW at 33190 nodes of their VDD pins
   VDD  partition pins  1.345 % (at most 2.0), 9.4 mV, u_bank3 pin node at (484.2120, 34.5600)
   VDD  top cells       0.636 % (at most 2.0), 4.4 mV, clkbuf_5_2__f_clk at (216.8640, 115.2900)
   VDD  crossings       790, 705.8 mA in all, 0.89 mA mean, 3.89 mA at most at (7.744, 105.000)
   VSS  partition pins  1.367 % (at most 2.0), 9.6 mV, u_bank3 pin node at (484.0200, 45.0240)
   VSS  top cells       0.621 % (at most 2.0), 4.3 mV, clkbuf_6_1_0_clk at (133.7580, 174.4200)
   VSS  crossings       711, 705.8 mA in all, 0.99 mA mean, 4.54 mA at most at (7.360, 95.000)

Sign-off's check, with the partitions' own runs beside it, read on the same
final::

   fail drop/VDD: 8.1177 % (at most 2), 56.8 mV at u_bank3 (449.988, 96.78)
   fail drop/VSS: 4.5183 % (at most 2), 31.6 mV at u_port (62.772, 60.229)

Both worst nodes are still the lumped centre rows of a partition, so the
rows of ``signoff/pending`` keep their ``tool:`` reason, now naming both
faults of the check's partition model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - corrected analysis, partition pins, VDD / VSS
     - 4.949% / 6.122%
     - 1.345% / 1.367%
   * - corrected analysis, top cells, VDD / VSS
     - 1.369% / 1.270%
     - 0.636% / 0.621%
   * - sign-off's check, VDD / VSS
     - 11.232% / 8.105%
     - 8.118% / 4.518%
   * - crossings, VDD / VSS
     - 450 / 405
     - 790 / 711
   * - crossing current, mean and most, VDD
     - 1.57, 8.03 mA
     - 0.89, 3.89 mA
   * - crossing current, mean and most, VSS
     - 1.74, 8.59 mA
     - 0.99, 4.54 mA

Not checked: the partitions' currents come from their own analyses with
ideal M5 pins, so the current that moves between neighbouring pins inside a
partition when the top's grid sags is left out; the pins' own resistance in
the top's solve covers only the path along each pin. The register files'
power rests on the specification's 4 mW a macro and their Liberty clock
energy, and is an estimate.
