All levels: route timed on ideal clocks
=======================================

The first whole sign-off run of the routed bank failed hold and slew where the flow had reported margin:

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off (bank, final of 08:35)
     - Flow at route, same run
   * - hold, func, FF
     - -29.0 ps, 19 endpoints, ``u_lookup.clearing`` to the tag macros' ``wen_in``
     - +16 ps
   * - hold, func, TT
     - -6.4 ps, 4 endpoints
     - not timed
   * - slew, SS
     - 12 pins over, worst 364 ps against 320 ps, at hold buffers
     - none over
   * - clock-pin slew, TT
     - 200 of 5,703 clock pins over 60 ps, worst 141 ps
     - not timed

The route and final stages read the SDC from a new session without marking the clock tree as built, so
their clocks were ideal. Timing repair at route then fixed hold against ideal clocks and treated the tree's
buffers as data buffers. Every stage from the clock tree on now reads the SDC against the built tree
(propagated clocks, port budgets from the tree's mean arrival), and the clock and route stages repair hold
at the slow, typical and fast corners together.

.. list-table::
   :header-rows: 1

   * - Flow at route
     - lst_bank
     - lst_port
     - lst_top
   * - ideal clocks (08:46 to 08:48)
     - +55 / +16 ps
     - +71 / +16 ps
     - +97 / +19 ps
   * - built tree, three corners (08:52 to 08:58)
     - +39 / +11 ps
     - +68 / +10 ps
     - +32 / +10 ps

Figures are setup / hold WNS. Route figures in the table of runs before 08:52 are ideal-clock figures and
stand only for the router's violation counts. Sign-off's own figures for the corrected runs are to come.
