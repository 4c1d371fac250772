Integration notes
=================

The tracker is delivered as one hard block, ``lst_top``, which contains four
copies of the bank partition and one port unit. The chip sees only the top's
ports, given in :doc:`interface`. The partitions matter to the chip team only
for the hand-off views and the scan chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances in ``lst_top``
     - Placed
     - Macros
   * - ``lst_top``
     -
     - once in the chip
     - none of its own
   * - ``lst_bank``
     - ``u_bank0`` to ``u_bank3``
     - side by side in the east, all R0
     - 8 ``fakeregfile_64x64``, 2 ``fakeram_256x64``
   * - ``lst_port``
     - ``u_port``
     - south-west corner
     - 8 ``fakeregfile_128x64``

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Enters
     - Reaches
   * - ``clk``
     - 1.0 GHz
     - west edge, at the south-west corner
     - every register but the ring node's
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - west edge, at the south-west corner
     - the ring node

Insertion delay inside the block is at most 600 ps and skew at most 100 ps
over every ``clk`` register, both measured from the ``clk`` pin. Port delays
are counted from the mean clock arrival over the top's own registers (those
inside the partitions are not counted), so the chip's
clock to the mesh stops and the CXL controllers must be balanced against that
arrival, not against the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input arrives by
     - Output valid by
   * - ``mesh_*``
     - north
     - 500 ps
     - 550 ps
   * - ``cxl_*``
     - south
     - 400 ps
     - 600 ps
   * - ``ring_in_*``, ``ring_out_*``
     - west
     - 4.5 ns after ``ring_clk``
     - 5.5 ns after ``ring_clk``

An output is valid by the period less the external output delay, for example
1000 - 450 = 550 ps on the mesh. Inputs are assumed to be driven by a
``BUFx2_ASAP7_75t_R``, and each output drives at most 4 fF.

In shift mode ``scan_en`` is 1 and both clock pins run at 10 ns. ``scan_en``
has the scan inputs' budget: at every change, into shift and back to capture,
it changes no earlier than the mean clock arrival at the top's registers and
has settled 2 ns after it. The hand-off SDC of shift times it so.

Reset and start-up
------------------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, asserted asynchronously and released through the block's own
synchronizers. Both clocks must run while either reset is asserted, because
every flop but the synchronizers has a synchronous reset. The shortest reset
pulses are given in :doc:`interface`, section Resets.

A core reset must be applied together with the CXL.mem transaction reset of
all four CXL controllers, so that no S2M response to an old transaction
arrives after it. The start-up sequence is:

1. Assert ``rst_n`` and the controllers' transaction reset with both clocks
   running, then release both.
2. Each bank clears its tag table in 64 cycles, and STATUS.ready is set.
3. The tracker raises ``cxl_lst_ready[p]``, and the controller then grants
   its M2S Req and RwD credits by pulses.
4. Once the controller raises ``cxl_ctl_ready[p]``, the tracker grants 64 NDR
   and 64 DRS credits on port ``p``, one pulse a cycle. The controller keeps
   ``cxl_ctl_ready[p]`` high until the next core reset.
5. Software programs INTERLEAVE, QUOTA and RECORDS through the ring and then
   sets CONTROL.enable.
6. ``mesh_req_ready`` rises, and a request can move in its first cycle.

A ring reset alone resets only the ring node. An access that was in flight
gets no reply, and software sends it again. A write may already have reached
its register, which does no harm because writing a register twice leaves the
same value. Mesh and CXL traffic continue.

Configuration ring
------------------

The tracker is node 6'h15 on the configuration ring. It takes a packet for
its node when it is idle and the core domain is out of reset, carries out the
access and sends the packet on with done set. A packet that it cannot take is
passed on with done clear, and software repeats it. Software must therefore
check done on every returning packet. The packet and register formats are in
:doc:`interface`, sections Configuration ring and Registers.

For example, with sequence number 1, the write that sets CONTROL.enable is
``0x5600_0001_0000_0001`` (node 6'h15, write, index 0x00, data 1) and returns
as ``0x5700_0001_0000_0001``. A read of STATUS is ``0x5404_0002_0000_0000``,
and with the tracker ready and enabled it returns as
``0x5504_0002_0000_0005``.

After every core reset the registers hold their reset values, so software
must program them again before it sets CONTROL.enable.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - north
     - mesh requests and completions
     - 720
   * - south
     - M2S and S2M of the four CXL ports, ``cxl_lst_ready``, ``cxl_ctl_ready``
     - 552
   * - west
     - clocks and resets (at the south-west corner), ring, scan
     - 183
   * - east
     - none
     -

The mesh pins sit above the top's own logic in the west column, and the CXL
pins below the port unit, with each port's pins under its own pair of
macros. Pins on the north and south edges are on M5 and those on the west
edge on M4. The block uses M1 to M7, so the chip can route over it on M8 and
M9.

Power
-----

The block has one supply pair, VDD and VSS, and its supply pins are its M7
straps. They run north to south over the whole core, 0.288 um wide. A pair
(VSS, then VDD 0.384 um east of it) repeats every 10.8 um from x = 7.36 um,
and more pairs lie between them where the partitions' macros draw their
current: every 2.7 um over the banks' macro columns and every 5.4 um over the
west column, above the port unit's queue macros. The chip feeds them from its
own M8 grid:

.. list-table::
   :header-rows: 1

   * - Net
     - Chip M8 straps (y from the block's origin)
     - Crossings
     - Current a crossing (mean, most)
   * - VDD
     - 5 + 20k um, k = 0 to 9
     - 790
     - 0.67 mA, 2.49 mA
   * - VSS
     - 15 + 20k um, k = 0 to 8
     - 711
     - 0.75 mA, 2.62 mA

Each M8 strap must be at least 1.28 um wide, with a via stack down to M7 at
every crossing with an M7 strap of its own net, filling the overlap of the
two straps. ``doc/lst_top.crossings.csv`` gives the place and current of
every crossing. It is written by ``make crossings-lst_top`` from the block's
static drop analysis (``make ir-lst_top``), which takes the chip's grid as
ideal at the crossings, prices every cell of the top at its power in the
top's sign-off workload, and draws each partition's current at the nodes of
its supply pins where the partition's own analysis puts it (the release 2.0
run, ``runs/release-2.0.rst``, 530.7 mA a net).
The partitions are priced at their own sign-off power, which counts each
register file at its Liberty clock energy and the specification's 4 mW on
top, so the currents are on the high side.

The block's LEF draws each M7 supply strap as one pin shape over the whole
core height. Those pins show where the chip can land its vias. They are not a
current model: an analysis that hangs the block's current on its pins, or on
the centre of each pin, misplaces it, since about nine tenths of it is drawn
by the macro columns at the banks' edges and the port unit's queue macros.
Use the crossing currents of the table file instead.

Static IR drop is limited to 3% of the rail at the typical corner, 1.0%
inside each partition and 2.0% in the top grid, counted from the crossings.
The slow corner times every cell at 0.63 V and the block may take 21 mV (3%
of 0.70 V) off each rail between a crossing and a cell, so the chip must
hold VDD at every crossing at least 0.672 V above VSS there. With the chip's
own share split evenly between the nets, that is 0.686 V or more on VDD and
14 mV or less on VSS at every crossing, 2% of the rail for each net.

Scan
----

The block has 24 scan chains on ``scan_in[23:0]`` and ``scan_out[23:0]``,
shifted at 100 MHz with ``scan_en`` high.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
   * - 0 to 15
     - bank ``b`` on chains 4b to 4b + 3
   * - 16 to 19
     - port unit
   * - 20 to 23
     - the top's own flops

Every spare flop is on a chain. The synchronizer and reset-synchronizer flops
are not. The top's ``ring_clk`` flops have a chain of their own among chains
20 to 23, and both clock pins carry the shift clock during shift.

Hand-off views
--------------

``make handoff`` writes every view of both steppings into ``build/handoff``,
one folder a stepping and level (``A0/lst_top``, ``B0/lst_bank`` and so
on), each file named after its level:

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - the layout, with the macros merged in, and at the top the partitions'
       GDS of the same stepping
   * - LEF
     - ``LEVEL.lef``
     - the abstract: outline, pins and blockages
   * - Liberty
     - ``LEVEL.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - the timing model at each corner, written without the input driver
   * - netlist
     - ``LEVEL.v``
     - the routed Verilog netlist, without tap and fill cells
   * - SPEF
     - ``LEVEL.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - the extracted parasitics
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of the func and shift modes

The kit has one extraction rule file for every corner, so the three SPEF
files of a level hold the same extraction. The top's Liberty model leaves out
the exceptions of its constraints (the 1 ns bounds and hold false paths
between ``clk`` and ``ring_clk`` and from the reset pins), so paths through
those pins must be judged by the top's own SDC. ``build/handoff/stepping-layers``
holds the report of the layer comparison between the steppings.

The chip uses the views of ``lst_top``. Those of the partitions are needed
only to time the top again with its partitions, and the partitions' views at
the top come from the same builds as their own folders.

Steppings
---------

B0 is A0 with two functional changes, made with A0's spare cells on the
routed A0 databases. No cell is added, moved or resized, so both steppings
have the same outline, pins, macros, cell placement, clock tree and LEF, and
the chip's floorplan and pin plan serve both. Only metal and via layers
differ. The port unit is the same database in both. The comparison of A0's and
B0's GDS (``make stepping-layers``) checks every device and
local-interconnect layer of the kit (well, fin, gate, active, implants, SDT,
the threshold layers, LIG, LISD and V0, and the cell boundary) and the place
and orientation of every cell, and fails on any difference.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - A0
     - B0
   * - prefetch to a new line in a set with one or two free ways
     - allocates a way and issues a MemRd
     - completes with nofill
   * - S2M response that finds no entry in flight of its kind
     - dropped
     - dropped, and sets the no-entry flag
   * - STATUS bit 1
     - reads 0
     - reads the no-entry flag
   * - bank pin ``spare_out[0]``
     - driven low
     - the bank's no-entry flag

Software reads the flag with a ring read of STATUS. With the tracker ready and
enabled and a response dropped since the last core reset, the read
``0x5404_0002_0000_0000`` of the example above returns as
``0x5504_0002_0000_0007`` in B0, and as ``0x5504_0002_0000_0005`` in A0 in
every case. Only a core reset clears the flag, and a ring reset leaves it as
it is. The flag reaches STATUS less than three ``ring_clk`` cycles after the
response is dropped in its bank.

In B0 the flag passes two ``ring_clk`` spare flops near the ring node, which
stay on their scan chains like every spare flop. A B0 scan pattern set must
therefore be generated from the B0 netlist, since the capture values of these
flops and of the banks' flag flops differ from A0.
