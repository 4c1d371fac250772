lst_top: whole sign-off
=======================

The top was judged with its four banks and the port unit as hardened blocks,
each timed by the views of its own routed layout. This run took the final
database of 09:36 and its GDS of 09:37, built from the working tree of commit
a12db72, and the partitions' runs of 10:16 and 10:23 (both SIGNOFF PASS).
It ran for 34 minutes, 33 of them in DRC.

::

    PASS  slack        42 of 42 items passed, 131 s
    PASS  clocks       16 of 16 items passed, 786 s
    FAIL  rtl          5 of 6 items passed, 931 s
            fail registers: 352 of 7608 registers' next states differ from the RTL:
            u_request.g_queue[0].u_queue.g_entry[0].data[40], ... and 347 more
    FAIL  ir           0 of 2 items passed, 946 s
            fail drop/VDD: 34.254 % (at most 2), 240 mV at u_bank3 (449.988, 96.78)
            fail drop/VSS: 34.347 % (at most 2), 240 mV at u_bank3 (449.796, 96.778)
    PASS  lvs          7 of 7 items passed, 1365 s
    PASS  drc          3 of 3 items passed, 2014 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF FAIL lst_top (not signed off): 27 passed; failed: rtl, ir

The register check failed because the layout was older than the RTL: the
routed top came from the netlist of 08:53, and the stop queues of
``lst_top_request.v`` changed at 09:56.

The drop is the first one that counts the partitions' own power (97 mW a
bank, from their runs). The top's cells read 0.65 V or more west of the
banks and down to 0.515 V in the channels between them, and each bank's
current enters the top's grid at its centre. An earlier run on the final of
08:57, before the partitions had passing runs of their own, counted them at
0 mW and read 0.86%.

.. list-table::
   :header-rows: 1

   * - Final database
     - Setup (ps)
     - Hold (ps)
     - Drop
     - Checks failed
   * - 08:57, decks left out
     - +55.9
     - +6.7
     - 0.86% (partitions at 0 mW)
     - electrical (port buffers), levels
   * - 09:36
     - +33.7
     - +8.9
     - 34.3%
     - rtl, ir
