lst_top: static IR drop of the top's grid
=========================================

The first whole sign-off run of the top that counted the partitions' own power (97 mW a bank) read a static
drop far above the top's 2% share:

::

   drop/VDD: 34.254 % (at most 2), 240 mV at u_bank3 (449.988, 96.78)

The top is fed at 40 points a net on its M7 straps, 50 um apart. The current file put about 17 mA on each
M7 stretch next to a source, and at 0.288 um a 25 um stretch of M7 is some 87 squares, so the drop sat in
the top's M6/M7 mesh. The mesh had 2.7% of M7 and 5.3% of M6 for each net.

The kit allows M6 and M7 no wider than 0.544 um, so the straps are now 0.544 um at a 2.7 um pitch, 20% of
each layer a net. The top still routes clean over the partitions on what is left of M6 and M7.

.. list-table::
   :header-rows: 1

   * - Top grid (M6 / M7)
     - Metal a net
     - Route WNS / hold WNS
     - Router violations
     - Static drop (sign-off)
   * - 0.288 um at 5.4 / 10.8 um
     - 5.3% / 2.7%
     - +53 / +10 ps
     - 0
     - 34.3%
   * - 0.544 um at 5.4 / 5.4 um
     - 10% / 10%
     - +44 / +10 ps
     - 0
     - not run
   * - 0.544 um at 2.7 / 2.7 um
     - 20% / 20%
     - +30 / +10 ps
     - 0
     - 11.0%

With the wider grid the worst nodes are the banks' centre terminals (0.623 V of 0.70 V), and the top's own
cells reach 0.648 V in the channel beside bank 3, so the mesh itself still sags. Denser straps would take the
routing that the top needs over the partitions. The 2% share looks out of reach on M7 with 40 feed points a
net on a 50 um grid at this power (0.49 W); the item stays open with its figure.
