lst_top: stepping B0
====================

At the top B0 adds the path of the no-entry flag from the banks to STATUS
bit 1, all from spare cells. ``make b0-lst_top`` reads the final A0 top of
16:27 (RTL of commit dbd080c) and the B0 views of the partitions (the B0 bank
and the port unit's A0 views, copied unchanged), and runs
``eco/lst_top_b0.tcl``, which sources ``eco/lst_top_b0_flag.tcl`` between the
incremental global routes. The edit takes each gate as the nearest free spare
of its kind to the logic that it serves:

.. list-table::
   :header-rows: 1

   * - Step
     - Spares
     - Where
   * - OR of the four banks' ``spare_out[0]``
     - two NOR2 and a NAND2, and four majority gates used as buffers: at
       the two bank pins farthest from their NOR2 and halfway from each NOR2
       to the NAND2
     - in the north channel, between each pair of banks and in the middle
   * - core-domain register
     - a ``clk`` scan flop
     - in the middle of the north channel (``spare_39``, x = 295 um)
   * - crossing to the ring node, 330 um
     - an inverter and four majority gates used as buffers
     - spaced along the north channel
   * - synchronizer
     - two ``ring_clk`` scan flops (a cluster's and one of the ring group)
       and two inverters
     - next to the ring node
   * - decode of index 8'h04 from the held packet
     - an inverter, four NAND2, two NOR2, and a majority gate with its third
       input on its tie, which makes it an AND
     - next to the ring node
   * - bit 1 of the read data
     - an inverter and an AOI22, which take the place of
       ``u_config.read_data[1]`` at the ring node's capture
     - next to the ring node

The three flops' output nets take names of the change (``b0_flag_not_any_q``,
``b0_flag_not_first``, ``b0_flag_not_second``), so that the crossing entry of
``signoff/lst_top_b0.toml`` can name the core-domain register whichever
cluster serves. The B0 RTL is the A0 RTL with ``eco/b0_top.patch``: the
register ``orphan_any`` in ``lst_top`` and, in the ring node, an ``lst_sync``
without reset and the OR into bit 1 of a STATUS read.

What went wrong on the way
--------------------------

The script was written on the A0 top of 11:07 and run as it stands on the
finals of 15:14 and 16:27, which differ only in hold buffers. It took the
same spares on both. Four faults showed on the way, each in a check of its
own.

The first edit moved every load of ``u_config.read_data[1]``'s output to the
new logic. One of them was the register's own hold path in the core domain,
so a STATUS read would have set the register's bit 1. Sign-off's crossings
check found a path that no entry covered::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_85_10_SDFHx1 (ring_clk)
         to u_config.read_data[1] (clk)

The script now follows each load forward through logic and moves only those
that reach nothing but ``u_ring.packet_body[1]``.

On the 11:07 top the crossing was an inverter halfway along the 300 um from
the core register to the first synchronizer flop. The top's constraints hold
every path between the clocks to 1 ns, and flat timing read the path at
-32.3 ps. Five x1 inverters spaced along it made it worse, -121.3 ps, since
each still drove about 60 um of wire at the slow corner::

     165.4  165.4 v spare_38_10_SDFHx1/QN (SDFHx1_ASAP7_75t_R)
     195.7  361.1 ^ spare_42_8_INVx1/Y (INVx1_ASAP7_75t_R)
     204.6  565.7 v spare_31_9_INVx1/Y (INVx1_ASAP7_75t_R)
     ...
     126.8 1055.9 ^ spare_82_8_INVx1/Y (INVx1_ASAP7_75t_R)
    1000.0 1000.0   max_delay
          -121.3   slack (VIOLATED)

The majority gates are the clusters' only x2 cells. Four of them, inputs A
and B joined and C on the tie, bring the path on the 16:27 final to 902.9 ps,
45.2 ps inside the bound.

Sign-off's electrical check then found four pins over the 320 ps slew
limit on the OR of the banks, whose NOR2s sat 55 to 59 um from the farthest
bank pin and 90 um from the NAND2::

    fail slew/func/SS: 4 pins over; worst spare_39_1_NAND2x1/A 0.3938 ns (at most 0.32),
         spare_39_1_NAND2x1/B 0.3783 ns (at most 0.32)

The pins over were the NAND2's two inputs, a NOR2 input and
``u_bank0/spare_out[0]`` (336 ps), which the bank drives through its own
small output buffer. A majority gate halfway from each NOR2 to the NAND2, and
one at each bank pin more than 50 um from its NOR2 (banks 0 and 3 of this
layout), brought every slew under the limit.

The equivalence job on the routed B0 top found no relation between the
registers within its 1,800 s, without hints, and with the A0 synthesis'
stages as hints after three or eight cycles of reset, while the routed A0
top proved in under a minute with the same job. With the stages of both the
A0 and the B0 synthesis as hints the B0 top proves in 36 s, and
``tools/b0.mk`` now gives the top's job both.

Results
-------

Spare gates, counted by ``make b0-gates``::

    lst_top flag: 27 spare gates, limit 30 (AOI22x1 1, INVx1 5, MAJx2 9, NAND2x1 5, NOR2x1 4, SDFHx1 3)
    lst_top: 4 other cells rewired

Of the four other cells, one is the gate that took ``u_config.read_data[1]``
into the ring node's capture, and three see only a renamed net: a hold buffer
and two scan inputs on the renamed flop outputs. The router needed 13 passes
for the touched nets on the 16:27 final, from 112 violations to none.

Slack through the touched nets, from ``make b0-timing`` (func SDC, one corner
a session, extracted wires):

.. list-table::
   :header-rows: 1

   * - Through
     - Setup, SS
     - Hold, FF
   * - bank flags to the core register (``b0_flag_any``)
     - 584.2 ps
     - 73.0 ps
   * - crossing (``b0_flag_crossing4``)
     - 668.0 ps
     - not timed, between clocks
   * - first synchronizer stage (``b0_flag_first``)
     - 9,826.9 ps
     - 29.3 ps
   * - STATUS bit 1 into the capture (``b0_flag_not_read``)
     - 757.6 ps
     - 57.5 ps
   * - whole top, A0 and B0
     - 59.6 ps
     - -25.7 ps

The whole-top figures of these sessions are the same before and after the
edit, and lower than sign-off's. Flat timing across the levels (``make
flat-timing FLAT_BUILD=build/b0``) against A0 (``FLAT_BUILD=build``), both
with the partitions' finals of 14:20 and the top's of 16:27:

.. list-table::
   :header-rows: 1

   * - Run
     - A0
     - B0
   * - func, SS, setup
     - +13.7 ps
     - +13.4 ps
   * - func, FF, hold
     - +4.6 ps
     - +0.3 ps
   * - shift, SS, setup
     - +778.2 ps
     - +45.2 ps

Every run passes. In shift the B0 crossing under its 1 ns bound is the worst
path. The fast hold figure of B0 lies on ``mesh_cpl_data[163]``, which the
edit does not touch: the router moved neighbouring wires, and the output
keeps 0.3 ps.

``make b0-lec-lst_top`` proved the routed B0 top equal to the B0 RTL in 36 s,
with the partitions as boxes, three cycles of both resets and ``scan_en`` at
0.

``make stepping-layers`` compared A0 and B0 of every level, the bank and
port unit on their finals of 14:20 and 14:24 and the top on its final of
16:27::

    build/lst_bank/final.gds against build/b0/lst_bank/final.gds
    pass 33 device and local-interconnect layers and the placement are equal (lst_bank)
    build/lst_port/final.gds against build/b0/lst_port/final.gds
    pass 33 device and local-interconnect layers and the placement are equal (lst_port)
    build/lst_top/final.gds against build/b0/lst_top/final.gds
    pass 33 device and local-interconnect layers and the placement are equal (lst_top)

At the top that is 151,744 cell instances, the partitions among them, and
39,367,182 V0 shapes over the whole hierarchy.

The project's own checks pass on the B0 netlists of all three levels, each
run by make with the B0 files named on its command line: the scan shift
through all 24 chains of the top (``scan-lst_top``, longest chain 3,997
flops), the four-state workload run on the netlists, the SLVT share (16.9% at
the top) and the spare share and reach (2.01% at the top, every flop within
12.7 um of a cluster).

Testbench
---------

``make b0-bench`` ran the twelve runs of the testbench with
``eco/b0_tb.patch`` on the B0 RTL, and all passed. The same testbench on the
A0 RTL fails fullset and badtag_quota, on the prefetch rule and on STATUS
bit 1, for example::

    ERROR: build/b0/tb/lst_ref_pkg.sv:361: cycle 28372: STATUS 00000005 after a ring reset, expected 7

``signoff run signoff/lst_top_b0.toml --only bench,gatesim`` passed both
(16 and 24 items): the twelve runs on the B0 RTL, and on the B0 top's
synthesized and routed netlists from three random starts and from all ones.

Sign-off checks
---------------

``signoff run signoff/lst_top_b0.toml --only`` on the B0 top of the 16:27
final passed frozen, crossings, equiv, rtl, structure and size. The frozen
check found no change of ports, pins, pin order, outline, placement, base
layers (fill included) or clock tree against ``build/lst_top/final.def``,
and the crossings check accepted the new synchronizer under its one entry.
A second run passed placement, grid, routing, macros, electrical,
parasitics, slack, corners, clocks, sdc, constrained and exceptions:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - A0 (16:27 final)
     - B0
   * - worst setup, func, SS
     - +28.9 ps
     - +28.8 ps
   * - worst hold, func, FF
     - +3.5 ps
     - +4.5 ps
   * - the flag crossing under its 1 ns bound, SS
     -
     - +129.8 ps (``spare_39_10_SDFHx1`` to ``spare_1_10_SDFHx1``)

Sign-off reads the crossing at +129.8 ps and flat timing at +45.2 ps. We
have not traced the difference, and take the lower figure as the margin. The A0 figures
are those of the top's layout checks on the same final.

Not checked
-----------

The whole sign-off run of ``signoff/lst_top_b0.toml`` is not part of this
record, nor are the decks, IR drop, power, coverage and mutants of B0. The port unit's B0 configuration was run for frozen, structure,
equiv and rtl only.
