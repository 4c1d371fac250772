lst_top: first route
====================

The first route of the top ran 12.5 minutes and did not close. The detailed router left 3,140 violations
after five rounds, and extraction refused the layout for 1,033 places where nets touched. Most markers lay in
one corner, between the port unit's east edge and bank 0, above the south channel:

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Markers
   * - x 125-150, y 0-25
     - 2,037
   * - x 100-125, y 0-25
     - 723
   * - x 100-125, y 25-50
     - 324

Their nets were the CXL ports and buffers in that corner::

   violation type: Corner Spacing
   	srcs: net:cxl_drs_data[41] net:net14107
   violation type: Corner Spacing
   	srcs: net:cxl_ndr_credit[1] net:net17884

The placement stage buffered every port of the top, the 560 ``cxl_*`` ports too, although each of them
leads straight to a pin of the port unit. The port unit covers the die above those pins, so the buffers
were legalized into the nearest rows, in that corner, and every CXL wire ran from its pin to the corner and
back over the port unit on M6.

A port whose net reached only partition pins then got no buffer of its own. The next route took about a
minute and left one short, on M5 at the south edge of bank 1, where a via from M6 landed on a bank pin 84 nm
long and its enclosure reached into the bank's obstruction. The partitions' pins now reach 0.5 um into the
partition.

Sign-off, however, wants a buffer at every top port that switches, and it found 250 ports without one. The
port unit now stands 5.4 um above the core's south edge, which leaves 20 rows under it for the CXL ports'
buffers and their hold buffers, and every top port is buffered again. The top then routed clean in about a
minute with 1,206 port buffers.

.. list-table::
   :header-rows: 1

   * - Top route
     - Ports buffered
     - Router violations
     - Setup WNS at route
   * - first
     - all
     - 3,140
     - not extracted
   * - partition ports unbuffered
     - 645
     - 1
     - +92 ps
   * - pins 0.5 um long
     - 645
     - 0
     - +93 ps
   * - port unit 5.4 um up, every port buffered (propagated clocks)
     - 1,206
     - 0
     - +13 ps

The setup figures were taken on ideal clocks (:doc:`all-route-clocks`). Not checked here: antennas (the kit has no antenna rules) and sign-off's own DRC.
