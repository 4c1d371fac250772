lst_top: power by group
=======================

The figures below come from the power check of the top's whole sign-off run
on the final of 11:07 (workload ``test=workload,seed=1``, 16,402 ns at the
typical corner, 100% of the pins annotated). The check prices each hardened
partition with its own run's power, so the top's total is mostly the
partitions'.

.. list-table::
   :header-rows: 1

   * - Level
     - Total (mW)
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Leakage
   * - ``lst_bank``, one copy
     - 97.31
     - 2.07
     - 4.18
     - 1.29
     - 89.77
     - 1.31
   * - ``lst_port``
     - 86.86
     - 2.60
     - 6.26
     - 1.88
     - 76.12
     - 1.06
   * - ``lst_top``, with its partitions
     - 486.78
     - 2.56
     - 3.46
     - 4.67
     - 476.10
     - 0.09

At the top, the macro group is the four banks (389.2 mW, 80% of the total)
and the port unit (86.9 mW, 18%). Inside each partition the SRAM macros take
most of it: their Liberty clock energy (5.4 mW for a register file) and the
specification's 4 mW that sign-off adds to each, as :doc:`power` sets out
for every level. The top's own cells take 10.7 mW, 2.2% of the total.

Where the top's own 10.7 mW goes
--------------------------------

We split the top's own cells by kind, using the per-instance table of the
same run (``power/instances.tsv``). Clock tree cells are those named
``clkbuf`` and ``clkload``, hold buffers are the ``HB`` cells, port buffers
are the ``input`` and ``output`` cells, and the spares are the ``spare``
groups.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power (mW)
     - Share
   * - flops
     - 7,524
     - 3.36
     - 31%
   * - buffers and inverters outside the clock tree
     - 8,601
     - 3.26
     - 31%
   * - clock tree buffers
     - 629
     - 2.49
     - 23%
   * - hold buffers
     - 12,143
     - 0.64
     - 6%
   * - logic gates
     - 7,637
     - 0.53
     - 5%
   * - port buffers
     - 865
     - 0.25
     - 2%
   * - spare cells
     - 935
     - 0.10
     - 1%
   * - clock gates
     - 100
     - 0.07
     - 1%

Most of the buffers outside the clock tree (8,502 of them) are already in
the database after the first global placement. Its timing-driven passes
repair slew and load while the cells are still spread out, and the
placement keeps those buffers (the log reads ``Timing-driven: repair_design
delta area: 727.119 um^2 (+20.44%)``). The hold buffers are a third of the
top's cells, and 3,320 of them sit on scan links between flops of two
different clock leaves, where the leaves differ by more than the hold time.

Waste
-----

A flop whose clock runs every cycle costs 1.2 to 1.7 uW, while a flop
behind a closed clock gate costs 0.11 to 0.15 uW. Four groups of data
registers take a clock in every idle cycle:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Power (mW)
     - Why they are clocked when idle
   * - ``g_channel[*].u_channel.m2s_data``
     - 252
     - 0.41
     - no clock gate, loaded every cycle
   * - ``u_completion.g_bank[*].channel_data``
     - 204
     - 0.32
     - no clock gate, loaded every cycle
   * - ``u_request.g_bank[*].channel_data``
     - 308
     - 0.30
     - no clock gate, loaded every cycle
   * - ``u_completion.g_stop[*].u_output.head_data``
     - 196
     - 0.28
     - the gate of an empty head stays open so that it keeps loading zeros

Together they take 1.3 mW, an eighth of the top's own power and 0.3% of
the total. They are RTL and stand as found. The layout's own share of
the waste is the buffering above, which the relayout of the top takes on.

Not checked
-----------

These figures are for the frozen RTL. The relayout with the new top RTL
gets its figures from the next whole sign-off run of the top. The clock
power is the check's own split and counts the clock pins of the flops
under sequential power.
