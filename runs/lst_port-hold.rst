lst_port: hold buffers on the queue macros
==========================================

Hold repair after the port unit's clock tree inserted 5,086 hold buffers and took the utilization from
55.6% to 59.9%. The queue macros want about 50 ps of hold on every input, and the port unit has eight of
them with about 140 live inputs each. The plain buffers of the flow's cell list give some 10 ps each, so
every pin took about five.

The kit's hold cells (HB1xp67 to HB4xp67) were barred with the other weak xp cells. They are allowed now,
while the other xp cells stay barred, and the placement stage names its port buffer so that it does not
pick a hold cell.

.. list-table::
   :header-rows: 1

   * - Port unit, clock tree stage
     - Hold buffers
     - Cell area
     - Utilization
   * - plain buffers
     - 5,086
     - 5,063 um2
     - 59.9%
   * - hold cells allowed
     - 3,004
     - 4,811 um2
     - 57.9%

The unit was sized to 54% at the floorplan and ends near 58% with its hold buffers.
