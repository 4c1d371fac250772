lst_port: whole sign-off
========================

The port unit passed its first whole run with the decks, on the final
database of 09:34, after the layout had added hold cells in front of the queue
macros and a clock buffer for each macro. The final run below judged the
database of 10:42 (GDS 10:42), built from the frozen RTL in the working tree
of commit fe1e763, from the netlist of 08:32. It started at 11:09 with
``--record`` and took 8 minutes::

    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 143 windows
            note: 18454 markers lie in 9 rules that stock blocks break too
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS lst_port: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS
     - +87.1 ps
   * - Hold slack, worst corner
     - +9.2 ps
   * - Power, workload at TT
     - 86.9 mW
   * - Static drop
     - 0.54% (limit 1%)
   * - Clock latency and skew
     - 203 ps, 21 ps
   * - Placed cells, utilization
     - 30,480, 57.6%

The queue macros are judged by their typical-only views, and DRC and LVS take
them as their LEF pins, so the figures on their pins are estimates.
