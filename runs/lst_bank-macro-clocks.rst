lst_bank: clock slew at the macros' leaves
==========================================

Sign-off read 200 of the bank's 5,703 clock pins over the 60 ps slew limit at the typical corner, worst
141 ps. In the flow's own run the slow corner showed the same split: most register clock pins under 40 ps,
and 171 pins at 140 to 160 ps, all on eight leaf nets of about 25 registers each. Those were the leaves on
which the tag macros' clock pins had been hung after the tree was built. A macro clock pin loads 25 fF, and
each tag has two of them, so a BUFx4 leaf that was sized for its registers drove three times its load.

Each macro now gets a clock buffer of its own (BUFx8, SLVT) on the parent net of the nearest register leaf,
so it is still clocked with its neighbours, and the register leaves keep their own load.

.. list-table::
   :header-rows: 1

   * - Register clock pins, slew at the worst corner
     - 0-20 ps
     - 20-40 ps
     - 40-60 ps
     - 80-100 ps
     - 140-160 ps
   * - macros on register leaves
     - 1,162
     - 4,370
     - 0
     - 33
     - 171
   * - macros on buffers of their own
     - 1,162
     - 4,574
     - 0
     - 0
     - 0

The macros' own 18 clock pins lie at 20 to 60 ps. Setup at route went from +39 to +24 ps and hold
stayed at +10 ps. The typical corner itself is left to sign-off.
