RTL freeze and the ways choice
==============================

The RTL was frozen at 10:30 UTC on 21 December 2026. Its last change is commit
d133f50 (the top's completion queues). From then on an RTL change needs a
failing test or a sign-off report as its reason.

First synthesis and the ways choice
-----------------------------------

The first synthesis of each level (about 07:15 UTC, eight ways) came close
to the planned sizes in sum but not level by level:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - First synthesis
     - Frozen RTL
   * - ``lst_bank`` (x 4)
     - 20,000
     - 17,683
     - 17,524
   * - ``lst_port``
     - 18,000
     - 23,915
     - 23,896
   * - ``lst_top``
     - 13,000
     - 15,817
     - 18,354
   * - all levels
     - 111,000
     - 110,464
     - 112,346

We kept eight ways. The ways parameter sets the number of tag macros in each
bank, so any other value changes the block's 48 macros, and at eight the sum
lies within 1.2% of the planned 111,000 cells. The port unit is over its
estimate mostly because of its 1,024 S2M half-valid flops and the inverters
that the QN-only scan flops need. The top grew after the first synthesis with
the queue depths that the queueing run set (``lst_top-queueing``) and the
ring access copy. No function was padded or cut to reach a size.

Outlines and utilization at freeze
----------------------------------

From the floorplan scripts' own derivation on the frozen netlists
(``build/LEVEL/reports/outline.txt``) and the whole sign-off runs of the
finals of 10:40 to 11:07 UTC:

.. list-table::
   :header-rows: 1

   * - Level
     - Core
     - Die
     - Utilization placed / final
   * - ``lst_bank``
     - 77.3 x 163.1 um
     - 79.5 x 165.2 um
     - 53.1% / 54.3%
   * - ``lst_port``
     - 119.2 x 103.1 um
     - 121.4 x 105.3 um
     - 55.8% / 57.6%
   * - ``lst_top``
     - 
     - 492.0 x 193.6 um (2.54:1), 12 um channels
     - partitions as blocks

The placed figure is the floorplan check's, held to the target within two
points; the final one includes the clock tree, timing repair, hold buffers and
spares.
