lst_top: placement against the partitions
=========================================

The top is placed with the partitions as abstracts and timing models. These runs found four faults,
two of them layout's own, before the top met timing at placement.

Unconstrained endpoints
-----------------------

The first top floorplans stopped on unconstrained endpoints. The partitions drive reserved bits from tie
cells (``cpl_data[63:49]`` of the bank, bit 63 of each M2S header of the port unit), so their models have
no arc there, and whatever the top hangs on those pins has no arrival::

   Warning: There are 4 unconstrained endpoints.
     cxl_m2s_data[127]
     cxl_m2s_data[191]

The top RTL stopped registering the reserved completion bits. The flow now lists each partition's tied
outputs when it writes the views (``views/<level>.constants``) and holds the same pins constant at the top
by case analysis, as the flat netlist does.

Read mux, credit loop and quota
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run (netlists)
     - WNS
     - TNS
     - Failing endpoints
     - Cause
   * - 07:18
     - -196 ps
     - -1,694 ps
     - ``u_config.read_data``, ``u_request.g_bank[*].credit``
     - read mux across the die, credit counters placed between bank and arbiter
   * - 07:18, first placement timing-driven
     - -185 ps
     - -752 ps
     - ``u_config.read_data``
     - read mux
   * - 07:37
     - -56 ps
     - -1,638 ps
     - ``u_request.u_quota.count``
     - quota adder on the admission path
   * - 07:51, spares in
     - -365 ps
     - -668 ps
     - ``u_config.read_data``
     - status copies placed out at the banks
   * - 07:51, configuration fence
     - -37 ps
     - -274 ps
     - input paths from the banks' pins
     - left to repair after the tree

The read select ran from the ring node at the west edge to the far banks' status registers and back in one
cycle. Its first mux stage sat 340 um east of the ring node::

   89 /   89  u_config.index[0] QN                           ( 92,141)
  319 /  744  OAI22xp33 (first mux stage), slew 709 ps       (264,181)
  541 / 1286  six mux stages back west -> u_config.read_data[1] (78,131)
  slack -365

The top RTL gave the status a second register beside the mux and moved the quota adder off the admission
path. The placer still pulled the second status registers out to the first ones near the banks, so the
configuration registers are now fenced in a 10.3 x 10.3 um region beside the ring node. A region that only
holds cells (inclusive) was tried first, and the placer kept every other cell out of it, so the fence is
sized for its own 132 registers at half density.

The lane-credit counters had been placed in the channel between bank 0 and bank 1, halfway between the
bank's credit pulse and the arbiter, so the credit loop crossed 100 um twice. The first, wirelength-only
global placement had put them there and the stitched scan chains held them. The first placement is now
timing-driven, and the counters sit with the arbiter.

Not checked at placement: the partitions' clock latency. With the routed partitions' models and ideal clocks
at the top, paths out of a partition read about 220 ps late until the top's tree is built.
