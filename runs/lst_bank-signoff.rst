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
