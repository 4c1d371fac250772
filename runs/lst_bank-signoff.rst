lst_bank: first whole sign-off runs
===================================

The routed bank went through sign-off three times before it passed. Each run
judged a copy of ``build/lst_bank`` (``make signoff-lst_bank
SIGNOFF_LAYOUT=...``), so that the layout could go on while it ran.

The first run, on the final database of 08:35 with the decks left out, passed
logic, layout and setup, and failed on the SRAM pins and the clock leaves::

    fail hold/func/FF: -0.029004 ns (at least 0), u_lookup.clearing$_SDFFE_PP1P_/QN
         to u_lookup.gen_way[7].u_tag.u_macro/wen_in; 19 of 12008 endpoints miss
    fail slew/func/SS: 12 pins over; worst hold4364/Y 0.3639 ns (at most 0.32)
    fail slew/func/TT: 141.37 ps (at most 60), spare_25_10_SDFHx1/CLK; 200 of 5703 pins over

The tag macros' clock pins hung on register leaves, which made those leaves
slow, and the hold buffers in front of the macros were the weakest size. The
layout gave each macro a clock buffer of its own and let hold repair use the
kit's hold cells.

The second run, on the final of 09:21 with the decks, could not read the
netlist at all. Six checks stopped with the same message::

    ERROR: Cannot add cell `\u_lookup.gen_way[0].u_tag.u_macro_clock' because a
    signal with the same name was already created

The new clock buffers had been given the names of their own output nets. The
layout renamed them (``<macro>_clock_buffer`` on the net ``<macro>_clock``),
and the third run, on the final of 09:32, passed every check.

.. list-table::
   :header-rows: 1

   * - Run (final database)
     - Setup (ps)
     - Hold (ps)
     - Checks failed
   * - 08:35, decks left out
     - +19.8
     - -29.0 (FF)
     - slack, electrical, clocks
   * - 09:21
     - not read
     - not read
     - equiv, rtl, structure, crossings, power, ir, gatesim, parasitics
   * - 09:32
     - +59.0
     - +3.3
     - none

The DRC deck ran on 36 of the die's 136 windows, and the 19,214 markers in the
nine rules that stock blocks also break were not judged. LVS traced the metal
to the cells' pins, since the kit has no device deck. Both took the SRAMs as
their LEF pins, because the kit has no layout for them. The SRAMs are judged by
their typical-only views, so the slack on their pins is an estimate.

Final run
---------

The final database of 10:40 (GDS 10:40) was built from the frozen RTL, in the
working tree of commit fe1e763, from the netlist of 08:51. The run started at
11:00 with ``--record`` and took 8.5 minutes::

    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1 of 18488 compare points rest on 20000
            random cycles (sts_retries[1])
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 136 windows
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS lst_bank: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS
     - +59.0 ps
   * - Hold slack, worst corner
     - +3.3 ps
   * - Power, workload at TT
     - 97.3 mW
   * - Static drop
     - 0.55% (limit 1%)
   * - Clock latency and skew
     - 207 ps, 18 ps
   * - Placed cells, utilization
     - 22,249, 54.3%

One compare point of the register check (``sts_retries[1]``) rests on random
cycles rather than a proof.
