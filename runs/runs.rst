Runs
====

Layout runs of 21 to 23 December 2026, in order. Timing is the flow's own: slow corner (SS, 0.63 V, 100 C) for
setup, fast corner for hold, func SDC with 5% derates, placement estimates up to the clock tree stage and
propagated clocks with the global routes' estimates at route (the route stage reports before the router's
extraction reaches the timer, which it does only through the SPEF that the stage writes last). Ideal clocks at placement mean that a top placed against routed partitions reads
their outputs late by the partitions' tree. Overflow is the number of overflowing global-route cells;
"-" marks a figure that the run did not reach or record. Runs marked with sign-off figures give
the setup and hold slack of a ``signoff run --only slack`` on that database instead of the flow's own.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Time (UTC)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - lst_port
     - first placement (netlist 06:48)
     - 06:52
     - place
     - +148
     - 0
     - -
     - -
     - -
     - 4,450
     - 54.9%
   * - lst_bank
     - :doc:`first placement <lst_bank-first-placement>` (netlist 07:20)
     - 07:22
     - place
     - +3
     - 0
     - -
     - -
     - -
     - 3,306
     - 52.6%
   * - lst_top
     - :doc:`placement <lst_top-placement>`, netlists 07:18
     - 07:24
     - place
     - -196
     - -1,694
     - -
     - -
     - -
     - 3,936
     - 75.3%
   * - lst_top
     - first global placement timing-driven
     - 07:26
     - place
     - -185
     - -752
     - -
     - -
     - -
     - 3,912
     - 75.2%
   * - lst_top
     - netlists 07:37
     - 07:39
     - place
     - -56
     - -1,638
     - -
     - -
     - -
     - 4,004
     - 75.3%
   * - lst_top
     - :doc:`spares <lst_top-spares>`, no second global placement, netlists 07:51
     - 07:52
     - place
     - -57
     - -565
     - -
     - -
     - -
     - -
     - 75.3%
   * - lst_top
     - configuration fence
     - 07:57
     - place
     - -37
     - -274
     - -
     - -
     - -
     - -
     - -
   * - lst_bank
     - :doc:`first route <lst_bank-route>`
     - 07:59
     - final
     - +68
     - 0
     - +16
     - -
     - 6
     - 3,570
     - 55.0%
   * - lst_bank
     - stacked tags 96 nm apart
     - 08:00
     - final
     - +85
     - 0
     - +15
     - -
     - 0
     - -
     - 54.9%
   * - lst_port
     - :doc:`hold with plain buffers <lst_port-hold>`
     - 08:04
     - final
     - +84
     - 0
     - +16
     - -
     - 0
     - 5,066
     - 60.0%
   * - lst_port
     - hold cells allowed
     - 08:06
     - final
     - +101
     - 0
     - +15
     - -
     - -
     - 4,821
     - 58.0%
   * - lst_top
     - :doc:`first route <lst_top-first-route>`
     - 08:20
     - route, not closed
     - +11 (cts)
     - 0 (cts)
     - +10 (cts)
     - -
     - 3,140
     - -
     - -
   * - lst_top
     - partition ports unbuffered
     - 08:27
     - final
     - +92
     - 0
     - +18
     - -
     - 1
     - 4,910
     - 76.2%
   * - lst_top
     - partition pins 0.5 um long
     - 08:31
     - final
     - +93
     - 0
     - +9
     - -
     - 0
     - -
     - 76.4%
   * - all
     - :doc:`SLVT clock trees <lst_top-clock-tree>`
     - 08:39
     - final
     - see below
     -
     -
     -
     -
     -
     -
   * - all
     - :doc:`route timed on ideal clocks <all-route-clocks>`, found by sign-off
     - 08:53
     - -
     - -
     -
     -
     -
     -
     -
     -
   * - lst_bank
     - propagated clocks at route (netlist 08:51)
     - 08:52
     - final
     - +39
     - 0
     - +11
     - 0
     - 0
     - 3,534
     - 54.4%
   * - lst_port
     - propagated clocks at route (netlist 08:32)
     - 08:55
     - final
     - +68
     - 0
     - +10
     - 0
     - 0
     - 4,843
     - 58.1%
   * - lst_top
     - propagated clocks at route (netlist 08:53)
     - 08:57
     - final
     - +32
     - 0
     - +10
     - 0
     - 0
     - 5,174
     - 76.6%
   * - lst_bank
     - :doc:`macro clock buffers <lst_bank-macro-clocks>`
     - 09:04
     - final
     - +24
     - 0
     - +10
     - 0
     - 0
     - 3,506
     - 54.2%
   * - lst_port
     - macro clock buffers
     - 09:09
     - final
     - +64
     - 0
     - +10
     - 0
     - 0
     - 4,772
     - 57.6%
   * - lst_top
     - against the new partitions, port unit on the core edge
     - 09:09
     - final
     - +59
     - 0
     - -25
     - 0
     - 0
     - 5,055
     - 76.4%
   * - lst_top
     - port unit 5.4 um up, rows under it
     - 09:12
     - final
     - +44
     - 0
     - +10
     - 0
     - 0
     - 5,353
     - 76.8%
   * - lst_bank
     - spares sized for the final area
     - 09:21
     - final
     - +37
     - 0
     - +11
     - 0
     - 0
     - 3,524
     - 54.3%
   * - lst_port
     - spares sized for the final area
     - 09:21
     - final
     - +54
     - 0
     - +10
     - 0
     - 0
     - 4,778
     - 57.6%
   * - lst_top
     - every port buffered, spares for 30% growth
     - 09:25
     - final
     - +13
     - 0
     - +11
     - 0
     - 0
     - 5,115
     - 76.5%
   * - all
     - macro clock buffers renamed apart from their nets
     - 09:37
     - final
     - as above
     -
     -
     -
     -
     -
     -
   * - lst_top
     - :doc:`stop and completion queue depths <lst_top-queueing>`, workload seeds 1 to 18
     - 10:25
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - lst_bank
     - frozen RTL (netlist 08:51), current
     - 10:40
     - final
     - +37
     - 0
     - +11
     - 0
     - 0
     - 3,524
     - 54.3%
   * - lst_port
     - frozen RTL (netlist 08:32), current
     - 10:42
     - final
     - +54
     - 0
     - +10
     - 0
     - 0
     - 4,778
     - 57.6%
   * - lst_top
     - frozen RTL (netlist 10:35)
     - 10:45
     - final
     - +53
     - 0
     - +10
     - 0
     - 0
     - 5,183
     - 76.6%
   * - lst_top
     - :doc:`M6/M7 straps 0.544 um at 5.4 um <lst_top-grid>`
     - 11:05
     - final
     - +44
     - 0
     - +10
     - 0
     - 0
     - 5,238
     - 76.6%
   * - lst_top
     - M6/M7 straps 0.544 um at 2.7 um, current
     - 11:07
     - final
     - +30
     - 0
     - +10
     - 0
     - 0
     - 5,534
     - 77.0%
   * - lst_top
     - M6/M7 0.288 um at 5.4 / 10.8 um, copy (netlist 10:35), :doc:`lst_top-ir-feed`
     - 13:35
     - final
     - +53
     - 0
     - +10
     - 0
     - 0
     - 5,183
     - 76.6%
   * - lst_top
     - M6/M7 0.288 um at 10.8 / 21.6 um, copy
     - 13:38
     - final
     - +85
     - 0
     - +10
     - 0
     - 0
     - 5,059
     - 76.4%
   * - lst_top
     - M6/M7 0.288 um at 5.4 / 5.4 um, copy
     - 13:42
     - final
     - +39
     - 0
     - +10
     - 0
     - 0
     - 5,286
     - 76.7%
   * - lst_top
     - M6/M7 0.544 um at 5.4 / 5.4 um, copy
     - 13:43
     - final
     - +44
     - 0
     - +10
     - 0
     - 0
     - 5,238
     - 76.6%
   * - lst_top
     - M6/M7 0.288 um at 10.8 / 10.8 um, copy
     - 13:48
     - final
     - +56
     - 0
     - +10
     - 0
     - 0
     - 5,052
     - 76.4%
   * - lst_bank
     - B0 ECO on the final of 10:40, third decode (:doc:`lst_bank-b0`); sign-off figures
     - 13:50
     - B0 final
     - +59
     - 0
     - +3
     - -
     - 0
     - 3,524
     - as A0
   * - lst_top
     - slew repair after hold repair at route, copy, not kept (:doc:`lst_top-slew-skew`)
     - 13:55
     - final
     - -289
     - -16,975
     - -0.4
     - 0
     - 0
     - 5,518
     - 76.9%
   * - lst_top
     - new top RTL (netlist 14:01), 0.288 um grid, copy
     - 14:11
     - final
     - +12
     - 0
     - +11
     - 0
     - 0
     - 9,028
     - 80.7%
   * - lst_top
     - as above, scan chains by clock leaf, no buffers kept from global placement, copy
     - 14:17
     - final
     - +13
     - 0
     - +10
     - 0
     - 0
     - 8,020
     - 79.7%
   * - lst_bank
     - rebuild: shared macro ties, scan by clock leaf, no buffers kept from global placement (:doc:`cells`)
     - 14:20
     - final
     - +45
     - 0
     - +11
     - -
     - 0
     - 3,412
     - 53.4%
   * - lst_bank
     - B0 ECO on the final of 14:20 (make b0-lst_bank); sign-off figures
     - 14:21
     - B0 final
     - +76
     - 0
     - +11
     - -
     - 0
     - 3,412
     - 53.4%
   * - lst_port
     - rebuild, as the bank, hold margin 12 ps (:doc:`cells`)
     - 14:24
     - final
     - +73
     - 0
     - +13
     - -
     - 0
     - 4,612
     - 56.3%
   * - lst_top
     - as above with the ring spare group, slew closure and the partitions of 14:20 / 14:24, copy
     - 14:32
     - final
     - +4
     - 0
     - +1
     - 0
     - 0
     - 8,614
     - 80.3%
   * - lst_top
     - :doc:`relayout with the stop entry pools <lst_top-relayout>` (netlist 15:09, RTL dbd080c)
     - 15:14
     - final
     - +4
     - 0
     - +11
     - 0
     - 0
     - 8,487
     - 80.2%
   * - lst_top
     - B0 ECO on the final of 15:14 (make b0-lst_top); sign-off figures
     - 16:17
     - B0 final
     - +8
     - 0
     - +5
     - -
     - 0
     - 8,487
     - 80.2%
   * - lst_top
     - closure of the mesh input paths on the routed database (:doc:`lst_top-relayout`); sign-off figures
     - 16:27
     - final
     - +29
     - 0
     - +3
     - -
     - 0
     - 8,478
     - 80.1%
   * - lst_top
     - B0 ECO on the final of 16:27 (make b0-lst_top, :doc:`lst_top-b0`); sign-off figures
     - 16:35
     - B0 final
     - +29
     - 0
     - +5
     - -
     - 0
     - 8,478
     - 80.1%
   * - lst_bank
     - release 1.0, clean build of commit 9dd19a1 (:doc:`release-1.0`); sign-off figures
     - 20:13
     - final
     - +76
     - 0
     - +11
     - -
     - 0
     - 3,412
     - 53.4%
   * - lst_port
     - release 1.0, clean build (:doc:`release-1.0`); sign-off figures
     - 20:27
     - final
     - +108
     - 0
     - +9
     - -
     - 0
     - 4,612
     - 56.3%
   * - lst_top
     - release 1.0, clean build (:doc:`release-1.0`); sign-off figures
     - 20:43
     - final
     - +29
     - 0
     - +4
     - -
     - 0
     - 8,478
     - 80.1%
   * - lst_bank
     - release 1.0, B0 ECO on the clean build (:doc:`release-1.0`); sign-off figures
     - 21:12
     - B0 final
     - +76
     - 0
     - +11
     - -
     - 0
     - 3,412
     - 53.4%
   * - lst_port
     - release 1.0, B0 (the A0 database) (:doc:`release-1.0`); sign-off figures
     - 21:23
     - B0 final
     - +108
     - 0
     - +9
     - -
     - 0
     - 4,612
     - 56.3%
   * - lst_top
     - release 1.0, B0 ECO on the clean build (:doc:`release-1.0`); sign-off figures
     - 21:34
     - B0 final
     - +29
     - 0
     - +5
     - -
     - 0
     - 8,478
     - 80.1%
   * - lst_top
     - grid trial A (:doc:`lst_top-ir-bound`), 22 Dec
     - -
     - route, stopped
     - -42
     - -
     - -
     - 491
     - 21,544
     - -
     - -
   * - lst_top
     - grid trial B, 22 Dec
     - -
     - final
     - -183
     - -38,774
     - +9
     - -
     - 360
     - 8,621
     - 80.3%
   * - lst_top
     - grid trial C, 22 Dec
     - -
     - final
     - -118
     - -10,393
     - +10
     - -
     - 360
     - 8,296
     - 80.0%
   * - lst_top
     - grid trial D, 22 Dec
     - -
     - final
     - +5
     - 0
     - +11
     - -
     - 0
     - 8,645
     - 80.3%
   * - lst_top
     - grid trial E, 22 Dec
     - -
     - final
     - -73
     - -
     - +10
     - -
     - -
     - -
     - -
   * - lst_top
     - grid trial F, 22 Dec
     - -
     - final
     - +3
     - 0
     - +12
     - -
     - 180
     - 8,542
     - 80.2%
   * - lst_top
     - grid trial G, 22 Dec
     - 03:06
     - final
     - +2
     - 0
     - +12
     - -
     - 0
     - 8,556
     - 80.2%
   * - lst_bank
     - release 1.1, clean build of commit a6a7082 (:doc:`release-1.1`), 22 Dec; sign-off figures
     - 05:50
     - final
     - +76
     - 0
     - +11
     - -
     - -
     - 3,412
     - -
   * - lst_port
     - release 1.1, clean build (:doc:`release-1.1`), 22 Dec; sign-off figures
     - 06:07
     - final
     - +108
     - 0
     - +9
     - -
     - -
     - 4,612
     - -
   * - lst_top
     - release 1.1, clean build (:doc:`release-1.1`), 22 Dec; sign-off figures
     - 06:25
     - final
     - +27
     - 0
     - +8
     - -
     - -
     - 8,653
     - -
   * - lst_bank
     - release 1.1, B0 ECO on the clean build (:doc:`release-1.1`), 22 Dec; sign-off slacks lost with the build folder
     - 07:01
     - B0 final
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - lst_port
     - release 1.1, B0 (:doc:`release-1.1`), 22 Dec; sign-off slacks lost with the build folder
     - 07:15
     - B0 final
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - lst_top
     - release 1.1, B0 ECO on the clean build (:doc:`release-1.1`), 22 Dec; sign-off slacks lost with the build folder
     - 07:32
     - B0 final
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - lst_bank
     - release 1.2, clean build of commit 33b0d56 (:doc:`release-1.2`), 22 Dec; sign-off figures
     - 21:40
     - final
     - +61
     - 0
     - +10
     - -
     - 0
     - 3,418
     - 53.5%
   * - lst_port
     - release 1.2, clean build (:doc:`release-1.2`), 22 Dec; sign-off figures
     - 21:53
     - final
     - +108
     - 0
     - +9
     - -
     - 0
     - 4,612
     - 56.3%
   * - lst_top
     - release 1.2, clean build (:doc:`release-1.2`), 22 Dec; sign-off figures
     - 22:30
     - final
     - +26
     - 0
     - +7
     - -
     - 0
     - 8,629
     - 80.3%
   * - lst_bank
     - release 1.2, B0 ECO on the clean build (:doc:`release-1.2`), 22 Dec; sign-off figures
     - 22:43
     - B0 final
     - +61
     - 0
     - +10
     - -
     - 0
     - 3,418
     - 53.5%
   * - lst_port
     - release 1.2, B0 (:doc:`release-1.2`), 22 Dec; sign-off figures
     - 22:58
     - B0 final
     - +108
     - 0
     - +9
     - -
     - 0
     - 4,612
     - 56.3%
   * - lst_top
     - release 1.2, B0 ECO on the clean build (:doc:`release-1.2`), 22 Dec; sign-off figures
     - 23:26
     - B0 final
     - +26
     - 0
     - +7
     - -
     - 0
     - 8,629
     - 80.3%
   * - lst_bank
     - gated macro clocks, gates one stage above the leaf, 23 Dec; :doc:`trial <gated-clocks-layout>`
     - 00:25
     - route
     - +32
     - 0
     - +11
     - -
     - -
     - 3,415
     - 53.5%
   * - lst_port
     - gated macro clocks, gates one stage above the leaf, 23 Dec; :doc:`trial <gated-clocks-layout>`
     - 00:25
     - route
     - +52
     - 0
     - +9
     - -
     - -
     - 4,689
     - 56.7%
   * - lst_top
     - trial A on those partitions; flat setup +17.6 ps, skew 119.9 ps
     - 00:36
     - route
     - +5
     - 0
     - +4
     - -
     - -
     - -
     - 80.3%
   * - lst_bank
     - gates two stages above the leaf; :doc:`trial <gated-clocks-layout>`
     - 00:58
     - route
     - +88
     - 0
     - +11
     - -
     - -
     - -
     - 53.5%
   * - lst_port
     - gates two stages above the leaf; :doc:`trial <gated-clocks-layout>`
     - 00:58
     - route
     - +85
     - 0
     - +11
     - -
     - -
     - -
     - 56.7%
   * - lst_top
     - trial B; flat setup -29.9 ps, skew 131.4 ps
     - 01:04
     - route
     - -74
     - -1,735
     - -5
     - -
     - -
     - -
     - 80.2%
   * - lst_top
     - trial C (bank one stage, port unit two); flat setup -24.8 ps, skew 105.8 ps
     - 01:20
     - route
     - -25
     - 0
     - +4
     - -
     - -
     - -
     - 80.3%
   * - lst_top
     - trial D, C without the double-width trunk rule; flat setup -75.3 ps, skew 72.8 ps
     - 01:40
     - route
     - -81
     - -
     - +10
     - -
     - -
     - -
     - -
   * - lst_top
     - trial E, B with every clock leaf trimmed; flat setup -56.3 ps, skew 94.1 ps
     - 01:48
     - route
     - -82
     - -2,911
     - +0
     - -
     - -
     - -
     - 80.2%
   * - lst_top
     - trial F, bank closure, partitions trimmed, no double-width rule; flat setup -7.5 ps, skew 59.4 ps
     - 02:18
     - route
     - -30
     - -
     - +10
     - -
     - -
     - -
     - 79.9%
   * - lst_top
     - trial G, as F with the double-width rule; flat setup +7.0 ps, skew 92.2 ps; sign-off slack +14.9 / +4.2 ps
     - 02:18
     - final
     - -18
     - -
     - +6
     - -
     - -
     - -
     - 79.9%
   * - lst_bank
     - release 2.0, clean build of commit 821bb06 (:doc:`release-2.0`), 23 Dec; sign-off figures
     - 03:24
     - final
     - +98
     - 0
     - +10
     - -
     - 0
     - 3,413
     - 53.5%
   * - lst_port
     - release 2.0, clean build (:doc:`release-2.0`), 23 Dec; sign-off figures; one routing spot open
     - 03:37
     - final
     - +105
     - 0
     - +11
     - -
     - 4
     - -
     - 56.7%
   * - lst_top
     - release 2.0, clean build (:doc:`release-2.0`), 23 Dec; sign-off figures; port register skew 51.7 ps
     - 04:19
     - final
     - +15
     - 0
     - +4
     - -
     - 0
     - 8,177
     - 79.9%
   * - lst_top
     - release 2.0 final re-timed as sign-off reads it (:doc:`layout-signoff-gap`), 23 Dec, report only; the same run's route report read -17.5 ps
     - 06:52
     - final
     - +15
     - 0
     - +5
     - -
     - 0
     - 8,177
     - 79.9%
   * - all
     - :doc:`mutant check 2.1 <mutants-2.1>`, sign-off's bench and mutant checks of each level with the credit reset in core_reset; mutants as in release 2.0
     - 07:58
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - lst_port
     - macros moved onto the M5 grid at their pin edge (:doc:`macro-pin-access`, first try, dropped)
     - 06:38
     - route
     - +92
     - 0
     - +12
     - -
     - 361
     - 4,644
     - 56.4%
   * - lst_bank
     - as above
     - 06:38
     - route
     - +67
     - 0
     - +13
     - -
     - 0
     - 3,420
     - 53.5%
   * - lst_port
     - M5 tracks over the pin columns blocked (:doc:`macro-pin-access`); sign-off figures
     - 06:55
     - final
     - +76
     - 0
     - +13
     - -
     - 0
     - -
     - -
   * - lst_bank
     - as above; sign-off figures
     - 06:55
     - final
     - +76
     - 0
     - +4
     - -
     - 0
     - -
     - -
   * - lst_top
     - trunk on M6 and M7, rule-based estimates, 40 um leaves, timing mend (:doc:`top-clock-estimate`); sign-off figures
     - 07:05
     - final
     - -65
     - -109
     - -11
     - -
     - -
     - -
     - -
   * - lst_top
     - release 2.0 clock script with the timing mend; the new final report
     - 07:14
     - final
     - -12
     - -95
     - +7
     - -
     - -
     - -
     - -
   * - lst_top
     - trunk on M6 and M7, 40 um leaves; the new final report
     - 07:14
     - final
     - -26
     - -373
     - -5
     - -
     - -
     - -
     - -
   * - lst_top
     - release 2.0 clock script, mesh input fence; the new final report
     - 07:27
     - final
     - +22
     - 0
     - +4
     - -
     - 0
     - -
     - -
   * - lst_top
     - trunk on M6 and M7, 40 um leaves, mesh input fence; sign-off figures (port skew 26.1 ps, flat skew 53.5 ps)
     - 07:27
     - final
     - +38
     - 0
     - +3
     - -
     - 0
     - 8,135
     - 79.8%
   * - lst_bank
     - the same trial; sign-off equivalence failed, 51 registers (:doc:`scan-tail-equivalence`)
     - 07:27
     - final
     - +38
     - 0
     - +10
     - -
     - 0
     - 3,425
     - 53.6%
   * - lst_top
     - scan tail fix, rebuilt with all levels; the new final report (flat +6.2 ps, skew 62.3 ps)
     - 08:30
     - final
     - +4
     - 0
     - +6
     - -
     - 0
     - 7,962
     - 79.6%
   * - lst_bank
     - ``scan_en`` timed in shift, shift hold stage after routing (:doc:`scan-enable-timing`), scratch build of 21f5846; the new final report
     - 21:55
     - final
     - +58
     - 0
     - +10
     - -
     - 0
     - 3,410
     - 53.4%
   * - lst_port
     - the same build; the shift hold stage added 4 buffers on the unit's own ``scan_en`` net (-26.9 ps at SS before)
     - 21:55
     - final
     - +71
     - 0
     - +13
     - -
     - 0
     - 4,634
     - 56.3%
   * - lst_top
     - the same build; 23 shift hold buffers; flat func +19.6 ps setup, +7.1 ps hold, ``clk`` skew 84.6 ps
     - 22:00
     - final
     - +31
     - 0
     - +7
     - -
     - 0
     - 8,182
     - 79.9%
   * - lst_bank
     - ``scan_en`` port buffer at placement, scratch build of db954ac; 1 shift hold buffer; sign-off slack +75.6 ps, hold +9.5 ps, electrical passes
     - 22:48
     - final
     - +77
     - 0
     - +10
     - -
     - 0
     - 3,411
     - 53.4%
   * - lst_port
     - the same build; 3 shift hold buffers; sign-off slack +95.3 ps, hold +12.5 ps, electrical passes
     - 22:49
     - final
     - +87
     - 0
     - +13
     - -
     - 0
     - 4,654
     - 56.5%
   * - lst_top
     - the same build; 4 shift hold buffers; flat func +15.3 ps setup, +5.1 ps hold, ``clk`` skew 51.6 ps
     - 22:53
     - final
     - +15
     - 0
     - +3
     - -
     - 0
     - 8,112
     - 79.8%
   * - lst_bank
     - release 2.2, clean build of commit db954ac (:doc:`release-2.2`), 23 Dec; sign-off figures; the same layout as the scratch build of db954ac
     - 22:56
     - final
     - +76
     - 0
     - +10
     - -
     - 0
     - 3,411
     - 53.4%
   * - lst_port
     - release 2.2, clean build (:doc:`release-2.2`), 23 Dec; sign-off figures
     - -
     - final
     - +95
     - 0
     - +13
     - -
     - 0
     - 4,654
     - 56.5%
   * - lst_top
     - release 2.2, clean build (:doc:`release-2.2`), 23 Dec; sign-off figures; port register skew 24.1 ps
     - 23:36
     - final
     - +15
     - 0
     - +5
     - -
     - 0
     - 8,112
     - 79.8%

The times of the 23 December trials are right to about ten minutes; their flat figures come from the
project's flat timing script on each trial's finals.

Sign-off runs of the bank (:doc:`lst_bank-signoff`): final of 08:35 setup +19.8 ps and hold -29.0 ps; final of
09:21 not read (netlist names); final of 09:32 SIGNOFF PASS, setup +59.0 ps and hold +3.3 ps. The port unit's
final of 09:34 passed as well; runs/signoff.csv holds the recorded figures.

The macro clock buffers first carried the names of their own nets, which the sign-off netlist reader
refuses; the rename changed no figure. The top's utilization counts the partitions as macros. Route timing
before 08:52 was taken on ideal clocks (see :doc:`all-route-clocks`). The bank's allocate reserve in the
current run is 171 ps at placement and 293 ps at route, without the reserve constraints (target 120 ps).
In the top's run of 09:09 the hold misses were on the CXL inputs into the port unit (-47 ps at the slow
corner): those nets run straight from the die's pins to the port unit's, and with the unit on the core edge
there were no rows for hold buffers.

Pictures of the current runs:

.. image:: img/lst_top-final.png
   :alt: lst_top, routed, with the four banks and the port unit as blocks

.. image:: img/lst_bank-final.png
   :alt: lst_bank, routed

.. image:: img/lst_port-final.png
   :alt: lst_port, routed
