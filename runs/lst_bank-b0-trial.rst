lst_bank: B0 allocate trial
===========================

The B0 stepping stops a prefetch from taking the last two free ways of a set, so the allocate term of the
bank's critical loop gains a count of free ways. A0 keeps 120 ps of setup slack on every endpoint of that
term and a dedicated spare group beside the pick logic for it (specification, section The bank, Critical
loop). This trial makes the change on a copy of the routed A0 bank and times it with the sign-off
constraints, to see that the reserve and the spare group are enough before the RTL freezes. The figures
below are those of the route database of 09:18. Those of 09:32 and of 10:40 (the frozen RTL) gave the same
reserve before and after, and on 10:40 the worst hold over the slow, typical and fast corners was the same
before and after the edit. ``make b0-trial`` repeats the edit and the two reserve reports on the current
route database.

The edit is ``eco/lst_bank_b0_prefetch.tcl``, sourced between the incremental global routes of the
flow's ECO step. It rewires spare cells only: a new net ``u_lookup.b0_allocate`` takes all seven loads
of ``u_lookup.l1_allocate`` and carries ``l1_allocate & ~(prefetch & six or more valid ways)``. The
count starts from the eight kept nets ``u_lookup.l1_way_valid[*]`` and takes five gate levels: a NAND2
and a NOR2 for each pair of ways, then for each half of four ways a NOR2 (four valid), an OAI22 (three or
more) and an AOI22 (two or more), then an AOI22 and two NAND2 for six or more. The prefetch decode uses
the opcode flops' inverted outputs (two INV and a NAND2), and a last AOI22 joins both with the inverted
allocate term. The network was checked against a plain count for all 256 valid patterns before the edit.

.. list-table::
   :header-rows: 1

   * - Spare kind (SLVT, dedicated group)
     - Used
     - In the group
   * - NAND2x1
     - 7
     - 8
   * - NOR2x1
     - 6
     - 6
   * - AOI22x1
     - 4
     - 4
   * - OAI22x1
     - 2
     - 4
   * - INVx1
     - 3
     - 4

No cell was added, moved or resized. The 33 touched nets lost their wires and were routed again. The
router's first pass left 2 violations and its last 0.

Timing at the slow corner with the functional constraints, 5% derates, 10% on the macros, extracted
parasitics and propagated clocks, in one session before and after the edit:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - With the B0 edit
   * - worst slack of the allocate endpoints
     - 292.8 ps
     - 251.1 ps
   * - worst slack through the count of valid ways
     -
     - 373.1 ps
   * - worst slack through the prefetch decode
     -
     - 655.7 ps
   * - block setup WNS
     - 111.4 ps
     - 111.4 ps
   * - block hold WNS, same corner
     - 1.0 ps
     - 1.0 ps

The edit costs 41.7 ps of the reserve, and 251 ps remain against the 120 ps kept. The worst path after
the edit runs from tag macro 7 to the write enable of tag macro 5. The AND2 drives ``l1_allocate``, the
inverter and the AOI22 are the spares, and the AOI22 drives ``b0_allocate``::

     1    0.6    9.9   22.5  688.1 v _19878_/Y (AND2x2_ASAP7_75t_SL)
     2    2.3   25.9   15.4  703.5 ^ spare_near_7_INVx1/Y (INVx1_ASAP7_75t_SL)
     7    5.1   45.9   29.1  732.6 v spare_near_4_AOI22x1/Y (AOI22x1_ASAP7_75t_SL)
     3    1.4   22.5   46.3  778.9 v _20762_/Y (AO21x1_ASAP7_75t_R)
     1    5.0   35.0   54.2  833.0 v _20763_/Y (OR2x2_ASAP7_75t_R)
                26.2    0.0  833.0 v u_lookup.gen_way[5].u_tag.u_macro/wen_in (fakeregfile_64x64)
                             251.1   slack (MET)

The routed netlist after the edit (tap cells and scan outputs left out, scan enable held at 0) was proved
equal to a copy of the A0 RTL with the same change, in which the new term replaces ``l1_allocate`` at its
four uses, starting from three cycles of reset. Without the reset the proof stayed open. The same check
against a wrong copy, in which a prefetch is held back only at one free way or fewer, reports a
difference.

Not checked: the GDS layer comparison (no GDS was written from the trial), the typical and fast corners,
the DRC and LVS decks, and a sign-off run of the edited block. The RTL change for B0 is not made here.
