lst_top: static IR drop with the chip's feed
============================================

.. image:: img/lst_top-grid.png
   :alt: the top's 0.288 um M7 straps (vertical) and M6 straps (horizontal) over the partitions
   :width: 640

The top's sign-off run on the final of 11:07 read 11.0% on VDD and 10.3% on
VSS against the top's 2% share. It fed each net at 40 points on a 50 um
grid, which stood for bumps, and the worst nodes were the banks' centres.
Before resizing the grid we looked at how the check attaches a hardened
partition's current, and fed the top the way the chip will.

How the check attaches a partition
----------------------------------

The check's voltage file has one terminal for each partition, at its centre::

   u_bank0,VDD,M1,175.5240,96.7800,0.627552
   u_bank3,VDD,M1,449.9880,96.7800,0.622793
   u_port,VDD,M1,62.9640,60.2340,0.657193

Its current file shows where that current enters the top's grid. Every M5
supply strip of a bank has one node on the row through the bank's centre
(y = 96.78 um), and the current of the strip converges on it from the M5-M6
vias on both sides, for example on one strip of ``u_bank0``::

   M5,171.0310,95.1460,M5,171.0600,96.7800,2.092e-03
   M5,171.0310,97.8460,M5,171.0600,96.7800,2.605e-03
   M5,171.0310,176.1460,M5,171.0600,96.7800,2.005e-04

So the whole 139 mA of a bank (97.3 mW) goes into the top's grid on one row
of 27 nodes, about 5 mA a node, where in the layout it is drawn along the
full 163 um of each strip by the bank's own rails. The drop on the last
1.6 um of M5 before such a node alone is some 16 mV.

The chip's feed
---------------

The chip runs one M8 strap a net every 20 um across the top's M7 straps,
VDD at y = 5 + 20k um and VSS at y = 15 + 20k um, with a via stack at every
crossing. ``flow/lst_top/feed.tcl`` reads the M7 straps from the routed
database and writes one source per crossing into
``signoff/lst_top.feed.toml``. With that feed, the check on a copy of the
11:07 final (0.544 um straps at 2.7 um) read::

   fail drop/VDD: 4.2607 % (at most 2), 29.8 mV at u_bank3 (449.988, 96.78)
   fail drop/VSS: 2.1006 % (at most 2), 14.7 mV at u_port (62.772, 60.229)

On that wide grid the top's own cells were at 0.694 V or better, a drop of
0.8%, and every node below that was a partition's centre terminal. The drop left over with
the honest feed is the lumped node, not the grid, so the row of this item
in ``signoff/pending`` starts with ``tool:``.

Our own check
-------------

``make ir-lst_top`` stands in. It runs the same solver in OpenROAD on the
final DEF, with the same resistances (the platform's ``setRC.tcl``), every
top cell at its power from the sign-off run and each partition at its own
run's power. Each partition's power is spread evenly along its M5 supply
pins, one load a net every 2.7 um of its height, so the current runs along
the pins as the partition's rows draw it, and the drop on the pins between
the top's M6 straps counts in the top's share. Each crossing feeds the
nodes under a 1.28 um M8 strap. The check writes the worst drop of each net
and the current of every crossing, and fails above the 2% in
``signoff/lst_top.limits.toml``. On the 11:07 final it reads 0.27% on VDD
and 0.26% on VSS.

The grid
--------

With the partitions' current spread, the wide straps are far more than the
top needs. We laid out the frozen netlist with narrower grids, each through
routing, on copies between 13:33 and 13:47, and ran the check on each. Route
WNS and hold are the flow's own figures at the end of the route stage:

.. list-table::
   :header-rows: 1

   * - M6 / M7 straps (width at pitch, um)
     - Metal a net, M6 / M7
     - Drop VDD / VSS
     - Route WNS (ps)
     - Hold WNS (ps)
     - Router violations
     - Cells
   * - 0.544 at 2.7 / 2.7 (11:07 final)
     - 20% / 20%
     - 0.27% / 0.26%
     - +29.8
     - +10.2
     - 0
     - 38,472
   * - 0.544 at 5.4 / 5.4
     - 10% / 10%
     - not run
     - +43.8
     - +10.2
     - 0
     - 36,435
   * - 0.288 at 5.4 / 5.4
     - 5.3% / 5.3%
     - not run
     - +39.3
     - +10.3
     - 0
     - 37,014
   * - 0.288 at 5.4 / 10.8
     - 5.3% / 2.7%
     - 1.10% / 0.97%
     - +53.0
     - +10.1
     - 0
     - 34,906
   * - 0.288 at 10.8 / 10.8
     - 2.7% / 2.7%
     - 1.64% / 2.08%
     - +56.0
     - +10.1
     - 0
     - 33,966
   * - 0.288 at 10.8 / 21.6
     - 2.7% / 1.3%
     - 2.79% / 2.91%
     - +85.1
     - +10.2
     - 0
     - 33,829

The drop grows with the M7 pitch over its width, since each M7 strap
carries the current of its column between crossings 20 um apart, and with
the M6 pitch, since the M6 straps carry it from the bank's pins to the M7
straps. The 0.288 um straps at 5.4 um on M6 and 10.8 um on M7 are the
narrowest that keep the drop under 2% with some margin (0.9% of the rail),
so the top takes them. That is the grid of the first plan, and it frees
three quarters of the M6 and seven eighths of the M7 that the wide straps
took. The chip then feeds each net at 450 (VDD) and 405 (VSS) crossings.

Not checked
-----------

The narrower grids were judged on copies built from the frozen netlist,
with the cell power of the 11:07 run (cells that the run did not have took
their master's mean). On the final of 15:14 (new top RTL, same grid), with
the cell power of its own power run (16.3 mW), ``make ir-lst_top`` reads::

   VDD  drop      1.081 % (at most 2.0), 7.6 mV at load_u_port_VDD_0 at (62.9640, 10.0050), 450 sources
   VDD  crossings 450, 703.5 mA in all, 1.56 mA mean, 3.51 mA at most at (436.544, 105.000)
   VSS  drop      0.973 % (at most 2.0), 6.8 mV at load_u_bank3_VSS_0 at (449.7960, 16.5810), 405 sources
   VSS  crossings 405, 703.5 mA in all, 1.74 mA mean, 3.17 mA at most at (436.160, 35.000)

On the final of 16:27, with the power table of the top's whole sign-off run
(the top's cells at 17.4 mW, the partitions at their new runs' 477.0 mW), it
reads 1.079% on VDD and 0.975% on VSS, with the same crossing currents to
within 0.01 mA.

The top's whole sign-off run on the final of 16:27 read, with the same feed::

   fail drop/VDD: 11.246 % (at most 2), 78.7 mV at u_bank3 (449.988, 96.78)
   fail drop/VSS: 8.1147 % (at most 2), 56.8 mV at u_bank3 (449.796, 96.778)

With the narrower straps the lumped row now also pulls down the top's own
cells beside it. The worst of them, in the channel between banks 2 and 3 at
(408.8, 94.8), reads 0.6706 V there and 0.6963 V in our check, where the
same current enters along the pins. The sign-off figure is the lumped
row's, so the pending row keeps its ``tool:`` reason.

The same check on the bad feed of ``tests/cases/lst_top_feed_edges.toml``,
which keeps only the crossings within 30 um of the west and east edges,
fails as it must, at 38.3% on VDD and 40.9% on VSS (run on the copy with
the 0.288 um grid). The sign-off check itself was
run with the chip's feed only on the wide grid. The partitions are priced
at their own runs' power, which counts each register file at its Liberty
clock energy and the specification's 4 mW on top, about 9 mW, so the top's
figure errs on the safe side.
