lst_bank: stepping B0
=====================

B0 makes two changes in the bank from A0's spare cells. ``make b0-lst_bank``
reads the final A0 database and runs ``eco/lst_bank_b0.tcl``, which sources
two edit scripts between the incremental global routes:
``eco/lst_bank_b0_prefetch.tcl`` for the prefetch rule and
``eco/lst_bank_b0_flag.tcl`` for the no-entry flag. They find every object by
query, rewire spares in place, free the ties that the spares and
``spare_out[0]`` hung on, and leave fill where it was. No cell is added,
moved or resized. The B0 RTL is the A0 RTL with ``eco/b0_bank.patch``.

The scripts were written on the final of 10:40 and run again as they stand on
the final of 14:20, which the layout rebuilt with shared macro ties and a new
scan order. The figures below are those of the 14:20 final unless stated.

The prefetch rule is the count of the B0 trial (``runs/lst_bank-b0-trial.rst``)
on the dedicated group next to the pick logic. The flag takes the nearest
cluster with the cells free, ``spare_14``, 5.7 um from the L2 response flops:
an inverter and a NAND2 form "response without a hit" from the flops'
inverted outputs, an AOI22 sets or holds the flag and clears it on the bank's
reset register, the cluster's scan flop holds it, and the second inverter
drives the hold buffer in front of ``spare_out[0]``, which had hung on a tie
cell.

The prefetch decode
-------------------

The decode from the opcode flops took three tries, all on the 10:40 final.
The first used the trial's decode, three gates from the opcode flops to the
last AOI22. At the fast corner that path was too short for the tag macros'
50 ps hold time::

     3    2.2   22.2   41.5  135.2 ^ u_lookup.l1_bundle[40]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    0.6    6.3    3.5  138.7 v spare_near_15_NAND2x1/Y (NAND2x1_ASAP7_75t_SL)
     1    1.1    7.6    4.7  143.4 ^ spare_near_6_INVx1/Y (INVx1_ASAP7_75t_SL)
     7    4.8   20.2   10.8  154.2 v spare_near_4_AOI22x1/Y (AOI22x1_ASAP7_75t_SL)
                17.0    0.0  175.0 v u_lookup.gen_way[7].u_tag.u_macro/wen_in (fakeregfile_64x64)
                              -2.4   slack (VIOLATED)

A metal-only change cannot add a delay cell, so the second try passed each
opcode bit through two more inverting stages, from the four gates that the
trial had left in the dedicated group (OAI22 and NAND2 gates with their
inputs joined). That held with 7.4 ps, but sign-off's setup check then fell
from 59.0 ps in A0 to 15.8 ps, on a path of A0's own. The opcode flop also
feeds the lanes' admission (``nofill_room``, then ``new_go`` and
``l1_match``), and the OAI22's four inputs and the 53 um of wire to the
dedicated group loaded its output::

     6   11.3494    0.1839    0.1642    0.3845 ^ u_lookup.l1_bundle[40]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     5    9.4155    0.0868    0.0398    0.4243 v _18604_/Y (INVx2_ASAP7_75t_SL)
    ...
     1    0.5485    0.0774    0.0350    1.1166 ^ _28897_/Y (NOR5xp2_ASAP7_75t_SL)
                    0.0774    0.0000    1.1166 ^ u_lookup.l1_match[15]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                        0.0158   slack (MET)

In the third and kept try, each opcode flop takes one more load only, the
inverter of the nearest spare cluster (on the 14:20 final 6.4 and 4.2 um
away), and the two stages and the decode follow in the dedicated group. On
the 10:40 final the decode then held with 14.0 ps at the fast corner, and
sign-off's worst setup and hold were A0's again, 58.9 ps and 3.3 ps.

Results
-------

Spare gates, counted by ``make b0-gates`` from the A0 and B0 netlists::

    lst_bank prefetch: 26 spare gates, limit 30 (AOI22x1 4, INVx1 4, NAND2x1 8, NOR2x1 6, OAI22x1 4)
    lst_bank flag: 5 spare gates, limit 30 (AOI22x1 1, INVx1 2, NAND2x1 1, SDFHx1 1)
    lst_bank: 8 other cells rewired

The count was seen to fail on a bad input: ``make b0-gates-case`` wires one
unused spare NAND2 of the B0 bank to ``clk`` (``tests/cases/b0_spare_outside.sed``),
and the count rejects it with ``FAIL lst_bank: spare spare_10_1_NAND2x1
rewired outside the changes prefetch flag``.

Two of the prefetch change's inverters come from the clusters next to the
opcode flops, the other 24 gates from the dedicated group, which is now used
up. The eight other cells are the seven loads of ``u_lookup.l1_allocate``,
which now hang on ``u_lookup.b0_allocate``, and the output buffer of
``spare_out[0]``. The router's first pass over the touched nets left 6
violations and its second none. The new wires stay on M2 to M5.

Slack through the touched nets, from ``make b0-timing`` (func SDC, 5% derates,
10% on the macros, extracted wires and propagated clocks, one corner a
session):

.. list-table::
   :header-rows: 1

   * - Through
     - A0 setup, SS
     - B0 setup, SS
     - A0 hold, FF
     - B0 hold, FF
   * - allocate term (``u_lookup.l1_allocate``)
     - 309.8 ps
     - 265.0 ps
     - -1.0 ps
     - 13.7 ps
   * - count of valid ways (``u_lookup.b0_full``)
     -
     - 369.1 ps
     -
     - 22.4 ps
   * - prefetch decode (``u_lookup.b0_prefetch``)
     -
     - 525.0 ps
     -
     - 10.5 ps
   * - flag flop input (``b0_flag_next``)
     -
     - 743.2 ps
     -
     - 35.5 ps
   * - flag to ``spare_out[0]`` (``b0_flag_flag``)
     -
     - 180.4 ps
     -
     - 51.1 ps
   * - whole bank
     - 124.8 ps
     - 124.8 ps
     - -18.3 ps
     - -18.3 ps

The allocate endpoints keep 265 ps against the 120 ps reserve. The hold
figures of these one-corner sessions are lower than sign-off's, which reads
the same endpoints at +3.3 ps and more (below), and the whole-bank figure is
the same before and after.

``make b0-lec-lst_bank`` proved the routed B0 netlist equal to the B0 RTL in
37 s, from three cycles of reset with ``scan_en`` held at 0. The same job with
the B0 synthesis as hints had not ended after ten minutes, so the bank's job
takes none.

``make stepping-layers`` on the bank compared 33 layers and the placement, all
equal::

    same  2/0 fin drawing: 542000 shapes, 0 differences, 0.0000 um2
    same  7/0 Gate drawing: 595369 shapes, 0 differences, 0.0000 um2
    same  17/0 LISD drawing: 684998 shapes, 0 differences, 0.0000 um2
    same  18/0 V0 drawing: 1678883 shapes, 0 differences, 0.0000 um2
    same  placement: 54149 cell instances, 0 differ
    pass 33 device and local-interconnect layers and the placement are equal (lst_bank)

The comparison was seen to fail on a bad input. ``make stepping-layers-cases``
builds two copies of the A0 bank GDS with ``tests/cases/gds_variants.py``.
On the 10:40 final the copy with new M2 and M3 wires and a V2 passed, and the
copy with one inverter moved by four sites failed on 12 layers and on the
placement::

    FAIL  2/0 fin drawing: 581810 shapes, 10 differences, 0.0151 um2
    FAIL  placement: 58133 cell instances, 2 differ
          A0 only: INVx2_ASAP7_75t_R at r0 158760,507600
          B0 only: INVx2_ASAP7_75t_R at r0 159624,507600
    FAIL 13 of 34 comparisons differ (lst_bank)

Sign-off checks
---------------

``signoff run signoff/lst_bank_b0.toml --only`` with frozen, equiv, rtl,
structure, size, crossings, placement, macros, grid, routing, antenna,
parasitics, corners, slack, clocks, electrical, sdc, constrained and
exceptions passed all 18 that apply (the kit has no antenna rules). The frozen
check found no change of ports, pins, pin order, outline, placement, base
layers or clock tree against ``build/lst_bank/final.def``, and equiv proved
the routed netlist equal to the B0 synthesis. Its slack, against A0's
sign-off slack on the same database:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - A0 (14:20 final)
     - B0
   * - worst setup, func, SS
     - +76.3 ps
     - +76.3 ps (``u_records.free_map`` to itself)
   * - worst hold, func, FF
     - +11.4 ps
     - +11.4 ps
   * - output setup of ``spare_out[0]``, SS
     - constant
     - +125.2 ps, from the flag flop 41 um away

The worst paths are A0's, since neither change reaches them.

The project's scan shift check passes on the B0 bank netlist (4 chains,
longest 1,427 flops), and so do its SLVT share (9.1%) and spare checks
(2.17% of the cell area, every flop within 7.9 um of a cluster).

Testbench
---------

``make b0-bench`` ran the twelve runs of the testbench with
``eco/b0_tb.patch`` on the B0 RTL, and all passed. Before that patch, the
testbench failed hotset and core_reset on the B0 RTL, only where its
reference model still expected A0's prefetch rule.

``signoff run signoff/lst_bank_b0.toml --only bench,gatesim`` passed both:
the twelve runs on the B0 RTL, and on the B0 synthesis and the routed B0
bank from three random starts and from all ones (24 items). The workload run
gave 1,989 lines per kcycle and 12 cycles from request to M2S Req.

Not checked
-----------

The whole sign-off run of ``signoff/lst_bank_b0.toml`` (with the decks, power,
IR drop, coverage and mutants) is not part of this record. Only the slow and fast corners were timed by ``make b0-timing``, and
the typical one only by sign-off.
