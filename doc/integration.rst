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
are counted from the mean clock arrival at the port registers, so the chip's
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

In shift mode ``scan_en`` is 1 and both clock pins run at 10 ns.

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

The block has one supply pair, VDD and VSS. Each SRAM macro is counted at
4 mW, 192 mW for the 48 macros. Static IR drop is limited to 3% of the rail
at the typical corner, 1.0% inside each partition and 2.0% in the top grid.
The top's analysis takes its sources at points on its M7 straps on a 50 um
grid, so the chip must feed the M7 straps at least that densely, and its own
drop down to them comes on top of the block's 3%.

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

Each level is delivered for both steppings with these views:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the layout, with the macros merged in
   * - LEF
     - the abstract: outline, pins and blockages
   * - Liberty
     - the timing model at the slow, typical and fast corners
   * - netlist
     - the routed Verilog netlist
   * - SPEF
     - the extracted parasitics
   * - SDC
     - the constraints of the func and shift modes

The chip uses the views of ``lst_top``. Those of the partitions are needed
only to time the top again with its partitions.

Steppings
---------

A0 and B0 share their outline, pins, macros and cell placement, so their LEF
and the chip's floorplan do not change between them. B0 is made from the
routed A0 database with spare cells, and only metal and via layers differ. A
GDS comparison of the two shows the device and local-interconnect layers
unchanged.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - A0
     - B0
   * - prefetch to a set with fewer than three free ways
     - allocates a free way if there is one
     - completes at once with nofill
   * - S2M response that finds no valid entry
     - dropped without trace
     - dropped, and sets a sticky flag
   * - STATUS bit 1
     - reads 0
     - reads the sticky flag, cleared only by a core reset
