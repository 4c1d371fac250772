lst_top: power by group
=======================

The power of every level by group, and where the top's 0.49 W goes, stand
in :doc:`power`. In short, the top's whole sign-off run on the final of
11:07 read 486.8 mW, of which 476.1 mW are its partitions counted as macros
(four banks at 97.3 mW and the port unit at 86.9 mW), and nearly all of that
is the SRAM macros' Liberty clock energy and the specification's 4 mW that
sign-off adds to each macro. The top's own cells took 10.7 mW, 2.2% of the
total. This record takes those 10.7 mW apart, and follows them into the
relayout with the stop entry pools.

The figures come from the per-instance table (``power/instances.tsv``) of
two power checks on the workload (``test=workload,seed=1``, typical corner):
the whole run on the final of 11:07 (16,402 ns), and ``signoff run --only
power`` on the final of 15:14 (15,757 ns). We class the top's own cells by
master and name: clock tree cells are named ``clkbuf`` or ``clkload``, hold
buffers are the ``HB`` cells, port buffers are named ``input`` or
``output``, and spares are the ``spare`` groups.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count, 11:07
     - mW, 11:07
     - Count, 15:14
     - mW, 15:14
   * - flops
     - 7,524
     - 3.36
     - 12,014
     - 4.95
   * - buffers and inverters outside the clock tree
     - 8,601
     - 3.26
     - 12,359
     - 4.72
   * - clock tree buffers
     - 629
     - 2.49
     - 1,167
     - 4.03
   * - logic gates
     - 7,637
     - 0.53
     - 19,590
     - 1.48
   * - hold buffers
     - 12,143
     - 0.64
     - 5,909
     - 0.44
   * - port buffers
     - 865
     - 0.25
     - 1,102
     - 0.38
   * - clock gates
     - 100
     - 0.07
     - 308
     - 0.18
   * - spare cells
     - 935
     - 0.10
     - 1,341
     - 0.14
   * - total
     - 38,472
     - 10.68
     - 53,823
     - 16.32

The check's own groups for the top's cells at 15:14 are 4.20 mW clock,
5.09 mW sequential, 7.03 mW combinational and 0.19 mW leakage.

Waste
-----

Two kinds of waste showed in the 11:07 report. The first is buffering. Of
the buffers outside the clock tree, 8,502 were already in the database after
the first global placement, whose timing passes repair slew and load while
the cells are still spread out (``Timing-driven: repair_design delta area:
727.119 um^2 (+20.44%)``). And a third of the top's cells were hold
buffers, 3,320 of them on scan links between two clock leaves. The relayout
keeps no buffers from the first global placement and stitches the top's
chains by clock leaf, so the new top has half the hold buffers of the old
one with 60% more flops, and 44% more buffers for 90% more synthesized
cells.

The second is clock into idle registers. A flop whose clock runs every cycle
cost 1.2 to 1.7 uW in the 11:07 run, and one behind a closed gate 0.11 to
0.15 uW. The channel registers took a clock in every cycle. The new top RTL
puts the completion and M2S channel registers behind gates on their
partition's valid, and the completion heads now load their zeros once when
they empty:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - mW, 11:07
     - mW, 15:14
   * - ``g_channel[*].u_channel.m2s_data``
     - 252
     - 0.41
     - 0.22
   * - ``u_completion.g_bank[*].channel_data``
     - 204
     - 0.32
     - 0.17
   * - ``u_request.g_bank[*].channel_data``
     - 308
     - 0.30
     - 0.28
   * - ``u_completion.g_stop[*].u_output.head_data``
     - 196, then 232
     - 0.28
     - 0.29

The request channel registers were gated on their send already, which the
workload asserts about every other cycle. The completion heads move in most
cycles of the workload, so closing their gate when idle saves little there.

Not checked
-----------

The 15:14 run counted the partitions at 0 mW, because their last whole runs
were on their layouts before the rebuild of 14:20, so its total (16.3 mW) is
the top's own cells alone. The whole run on the final of 16:27, after the
partitions' new runs, read 494.4 mW: 477.0 mW of partitions and 17.4 mW of
the top's own cells (clock 4.34, sequential 5.38, combinational 7.67 and
leakage 0.19 mW) on its 71,911 ns workload. The two runs' workloads differ in length, since
the bench changed with the RTL, so the per-flop figures compare and the
totals only roughly.
