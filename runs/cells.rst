Cells by class
==============

We count the placed cells of each level by the step that put them there, so
that growth from synthesis to the final database can be traced to a cause.
``scripts/cell_classes.tcl`` reads a level's database and sorts its
instances:

* synthesized logic, by its instance name in the synthesized netlist
  (a resized or scan-swapped cell keeps its name and its class),
* repair buffers (``rebuffer``, ``load_slew``, ``max_length``, ``max_cap``,
  and ``slew_fix_`` from the top's closure script),
  port buffers (``input``, ``output``), hold buffers (``hold``) and logic
  rebuilt by repair (``remap``), by the names that the flow's steps give them,
* the clock tree (``clkbuf_*`` and the macros' ``*_clock_buffer``),
* spares, by the ``spare_*`` group names of ``flow/common/spares.tcl``,
* ties, taps, filler and decap cells, by their cell type, and macros.

A cell that matches no class fails the check, and so does a database or
netlist that cannot be read. ``make cell-classes`` runs it on the final
database of each level and is one of ``make checks``. It was seen to fail on
``tests/cases/cell_classes_unknown.def`` with ``cell_classes_unknown.v``, one
synthesized gate beside a buffer of a name that no step gives::

   unclassified: extra_buffer_3 (BUFx2_ASAP7_75t_R)
   FAIL cell_classes_unknown: 1 cells match no class

On a copy it also stopped on ten ``max_cap`` buffers, a name that the first
version did not know.

The first full pass
-------------------

These are the finals of 10:40 (bank), 10:42 (port unit) and 11:07 (top). The
totals count the cells with logic and equal sign-off's ``placed_cells``.

.. list-table::
   :header-rows: 1

   * - Class
     - Bank, synthesized
     - Bank, placed
     - Port unit, synthesized
     - Port unit, placed
     - Top, synthesized
     - Top, placed
   * - synthesized logic
     - 17,522
     - 17,287
     - 23,894
     - 23,797
     - 18,227
     - 17,961
   * - repair buffers
     -
     - 1,612
     -
     - 1,856
     -
     - 9,386
   * - logic rebuilt by repair
     -
     - 151
     -
     - 31
     -
     - 364
   * - port buffers
     -
     - 256
     -
     - 747
     -
     - 1,207
   * - hold buffers
     -
     - 1,318
     -
     - 1,997
     -
     - 7,952
   * - clock tree
     -
     - 332
     -
     - 575
     -
     - 629
   * - ties
     - 2
     - 672
     - 2
     - 674
     - 2
     - 38
   * - spares with their ties
     -
     - 621
     -
     - 803
     -
     - 935
   * - total
     - 17,524
     - 22,249
     - 23,896
     - 30,480
     - 18,229
     - 38,472

Taps, filler and decap come on top: 1,752, 12,450 and 21,672 cells in the
bank, 2,040, 17,013 and 21,918 in the port unit, and 6,491, 26,373 and
70,492 at the top.

Where the partitions' extra cells came from
-------------------------------------------

**Ties.** Synthesis leaves one tie cell of each value, and the repair after
placement gave each tied macro pin a tie cell. That is 512 ties on the
write masks of the eight tag macros (eight queue macros in the port unit) and
about 150 on unused data bits. The floorplan now gives each macro one tie of
each value that it needs (18 in the bank, on nets that repair leaves alone).
A tie output has no load limit in the kit, and the sign-off electrical check
passes.

**Hold buffers on scan links.** The chains are stitched by location after the
first global placement, before there is a clock tree. In the bank's final of
10:40, 3,310 links joined two flops of different clock leaves, and all 1,061
links that carried hold buffers were among them. The 2,397 links inside one
leaf needed none. Each level's clock script now stitches the chains again
after the tree is built. A chain keeps its flops, and so its length, and
takes the flops of one leaf in a row. The cts logs read::

   scan: 3604 links between clock leaves before, 517 after     (bank)
   scan: 6148 links between clock leaves before, 520 after     (port unit)

**Buffers from global placement.** The timing-driven global placement
buffers and sizes the netlist twice while the cells are still spread out, and
kept what it added. The bank held 1,641 repair buffers at placement, 324 of
them on ``scan_en``, before any timing repair had run. With
``place_keep_resize 0`` in the partitions' settings the placer adds none, and
the repairs after it buffer for the legal placement. The bank has 680 repair
buffers at placement and 957 at the final, with 245 on ``scan_en``.

Results
-------

The flow changes were judged on copies first. Both levels were then rebuilt
from the same netlists and constraints, and their finals of 14:20 (bank) and
14:24 (port unit) are byte for byte the copies' DEFs. Flow figures are the
flow's stage reports (slow corner for setup, all corners for hold).
Sign-off setup and hold are those of the whole sign-off runs of the rebuilt
finals (16:11 for the bank, 16:34 for the port unit, both SIGNOFF PASS), which
read the same slack as the earlier ``--only`` runs on the copies. Power and IR
come from the ``--only`` runs, which used the testbench of the first pass, so
that both columns share a workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, first
     - Bank, now
     - Port unit, first
     - Port unit, now
   * - cells at placement
     - 20,616
     - 19,069
     - 27,903
     - 26,208
   * - cells after the tree
     - 21,466
     - 19,821
     - 29,640
     - 27,310
   * - cells at the final
     - 22,249
     - 20,054
     - 30,480
     - 27,481
   * - ties / hold / repair buffers, final
     - 672 / 1,318 / 1,612
     - 23 / 342 / 957
     - 674 / 1,997 / 1,856
     - 23 / 775 / 803
   * - route WNS / hold WNS (flow)
     - +36.6 / +10.6 ps
     - +45.5 / +10.7 ps
     - +53.7 / +10.3 ps
     - +72.7 / +12.7 ps
   * - sign-off setup (SS) / hold (FF)
     - +59.0 / +3.3 ps
     - +76.3 / +11.4 ps
     - +87.1 / +9.2 ps
     - +108.2 / +9.0 ps
   * - allocate reserve at route (target 120 ps)
     - 293 ps
     - 310 ps
     -
     -
   * - static IR drop (sign-off)
     - 0.554%
     - 0.554%
     - 0.541%
     - 0.543%
   * - power (sign-off workload)
     - 97.31 mW
     - 97.37 mW
     - 86.86 mW
     - 86.70 mW
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - spares, farthest flop
     - 2.22%, 7.7 um
     - 2.17%, 7.9 um
     - 2.14%, 7.5 um
     - 2.06%, 8.2 um

Before the rebuild, sign-off's placement, routing, electrical, slack, clocks,
power, ir, size, structure, equiv and rtl checks had passed on the copies, and
its early checks passed on the rebuilt folders. The scan shift, floorplan and
spare checks passed on the rebuilt finals, with chains of 1,427 flops in the
bank and 2,058 and 2,059 in the port unit. The chains are a flop or two
shorter than before, since the spare clusters follow the smaller cell area.
The bank now has 51 spare flops (54 before) and the port unit 68 (73).

Placement seeds move the slack more than the change does, so both settings
were also run with seeds 2 and 3 (route figures):

.. list-table::
   :header-rows: 1

   * - Seed
     - Bank cells, first / now
     - Bank WNS, first / now
     - Port cells, first / now
     - Port WNS, first / now
   * - 1
     - 22,249 / 20,054
     - +36.6 / +45.5 ps
     - 30,480 / 27,505
     - +53.7 / +76.3 ps
   * - 2
     - 22,430 / 20,230
     - +36.7 / +34.1 ps
     - 30,423 / 27,646
     - +110.0 / +78.9 ps
   * - 3
     - 22,489 / 20,242
     - +64.5 / +49.5 ps
     - 30,239 / 28,098
     - +79.6 / +83.5 ps

The port runs of this table keep the hold margin at 10 ps. In the port unit
the worst sign-off hold moved from a scan link to port 0's S2M input
registers (``cxl_drs_data[2]`` into ``drs_header_in[2]``), which sign-off
reads 3 to 4 ps below the flow. We tried the port's hold margin from 10 to
14 ps. Sign-off hold stayed on that group and read +8.0, +8.3, +9.0, +8.9 and
+8.5 ps (setup +96.0, +70.0, +108.2, +105.8 and +73.3 ps), so the margin is
now 12 ps and the 0.2 ps below the first pass is the draw.

Tried and left
--------------

* Port buffers (256 in the bank, 747 in the port unit) stay, because sign-off's
  electrical check asks for a buffer at every port that switches.
* 96 of the bank's 101 and 328 of the port unit's 352 hold buffers on D pins
  sit behind input ports. The partition budget lets an input change 0 ps
  after the mean clock arrival, so these follow from the budget.
* About 40 hold buffers in the bank and 220 in the port unit feed macro
  inputs, whose Liberty asks 50 ps of hold. On copies we hung each macro's
  clock buffer one tree level higher, so that the macros are clocked earlier
  than their neighbours. The port unit went from 775 to 620 hold buffers and
  27,481 to 27,328 cells, but its route WNS fell from +72.7 to +49.8 ps. The
  bank grew to 20,374 cells with its WNS at +25.0 ps. The macro clocks stay
  as they are.
* The ``scan_en`` trees fell from 324 to 245 buffers (bank) and 451 to 242
  (port unit) with the placement change. A sparser tree was not tried.
* In the top's final of 11:07, 8,502 of its 9,386 repair buffers were already
  in place after global placement, and 3,320 of its hold buffers sat on scan
  links between clock leaves. Its final of 15:14 uses the same two settings
  (below).

The top's final of 15:14
------------------------

The top was then built from its new RTL (34,640 synthesized cells, netlist of
15:09) with both placement settings, its own chains restitched after the tree
and a final slew closure. By stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Total
     - Repair buffers
     - Rebuilt logic
     - Hold buffers
     - Clock tree
     - Port buffers
     - Spares
   * - global placement
     - 35,981
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,341
   * - placement
     - 43,041
     - 5,733
     - 0
     - 0
     - 0
     - 1,296
     - 1,341
   * - clock tree
     - 50,337
     - 9,069
     - 4,134
     - 920
     - 1,167
     - 1,296
     - 1,341
   * - final
     - 53,823
     - 8,985
     - 5,012
     - 4,017
     - 1,167
     - 1,296
     - 1,341

Of the 34,638 synthesized gates, 31,972 are left at the final, and 33 ties
come on top. The final of 16:27 took 116 hold cells off the mesh input paths
in its closure and has 53,707 cells, 3,901 of them hold buffers. The placement's slew repair (5,388 ``load_slew`` buffers) is
spread over many nets, 461 of them on ``scan_en`` and the rest mostly in the
stop pools and the decode. Only 365 of the top's 12,127 scan links carry hold
buffers, and 360 of those join two clock leaves.

Against the specification's estimates
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First pass, synthesized
     - First pass, placed
     - Now, synthesized
     - Now, placed
   * - bank (each of four)
     - 20,000
     - 17,524
     - 22,249
     - 17,524
     - 20,054
   * - port unit
     - 18,000
     - 23,896
     - 30,480
     - 23,896
     - 27,481
   * - top
     - 13,000
     - 18,229
     - 38,472
     - 34,640
     - 53,707
   * - block
     - about 111,000 placed
     - 112,221
     - 157,948
     - 128,632
     - 161,404

The first pass is the finals of 10:40, 10:42 and 11:07, whose top netlist of
10:35 had 18,229 cells. "Now" is the partitions' finals of 14:20 and 14:24 with
the top's final of 16:27. The partitions went down by 11,779 placed cells in
all, and the top's new stop pools added more than that.

Not checked
-----------

The whole sign-off of the top's final was not part of this work.
The bank's pins keep their edge stretches, but the pin placer orders some of them
differently within a stretch (the ``cfg_record_limit`` and ``cpl_*`` pins
moved by up to 9 um), because the synthesized tie net no longer reaches the
macros.
