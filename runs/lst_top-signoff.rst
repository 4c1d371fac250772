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

Final run
---------

The layout widened the top's M6 and M7 straps to 0.544 um at a 2.7 um pitch
and rebuilt the top from the frozen RTL (final database 11:06, GDS 11:07,
working tree of commit 756de21, netlist of 10:35). The run started at 11:17
with ``--record``, after the bank and port runs of 11:00 and 11:09, which
both gave SIGNOFF PASS::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 29 pins over; worst u_completion.g_bank[1].u_queue
            .g_entry[7].u_gate.u_icg/ENA 0.4483 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.056908 ns (at most 0.05),
            u_completion.g_stop[2].u_output.skid_valid$_SDFF_PP0_/CLK at 0.4796,
            mean 0.4227; 8 of 809 port registers over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 11.03 % (at most 2), 77.2 mV at u_bank3 (449.988, 96.78)
            fail drop/VSS: 10.345 % (at most 2), 72.4 mV at u_bank3 (449.796, 96.778)
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    SIGNOFF FAIL lst_top (not signed off): 26 passed; failed: ir, clocks,
    electrical

The run took 44 minutes, most of them in DRC (2,654 s). The wider straps took the drop from 34.3% to 11.0%, still five times the
top's share of 2%. The slew and port-skew misses are new with this database:
the enables of the completion queues' clock gates and the stops' skid flops.
All three stand in signoff/pending with their figures, and the top is not
signed off.
