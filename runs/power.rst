Power by group
==============

Release 2.0: gated macro clocks
-------------------------------

Release 2.0 gates every macro clock pin by its own enable (the
specification, section Macro clock gates). The figures of this section come
from the whole sign-off runs of release 2.0 (runs/release-2.0.rst), on the
workload of seed 1, against those of release 1.2 (runs/release-1.2.rst).
Enable duty and toggle rate are those of the project's gate check on the
release 2.0 netlists (``make macro-gates``, 67,850 cycles from reset release).
The macros' Liberty power comes from sign-off's per-instance table
(``power/instances.tsv``), summed by ``scripts/macro_power.py``, per macro,
leakage included and the specification's 4 mW a macro left out. The macros
have a typical view only, so these are estimates.

.. list-table::
   :header-rows: 1

   * - Macro class
     - Macros
     - Enable duty
     - Toggle rate
     - Liberty mW a macro, 1.2
     - Liberty mW a macro, 2.0
   * - tag, read clock
     - 32
     - 0.9767
     - 0.9767
     - 5.516 (both pins)
     - 3.112 (both pins)
   * - tag, write clock
     - 32
     - 0.1231 (way 0 0.599, way 1 0.302, way 2 0.074, way 3 0.007, ways 4 to 7 0.001)
     - 0.1231
     -
     -
   * - record
     - 8
     - 0.4883
     - 0.4883
     - 2.831
     - 1.461
   * - M2S queue, read and write
     - 4
     - 0 and 0
     - 0 and 0
     - 5.509
     - 0.129
   * - S2M queue, read and write
     - 4
     - 0.4503 and 0.4503
     - 0.4503 and 0.4503
     - 5.521
     - 2.573

In release 1.2 every pin toggled in every cycle (toggle rate 1.0000 on all 88
pins of the release 1.2 netlists), so the Liberty power was 2.69 mW a pin plus
the macro's leakage. Now each pin's rate equals its enable's duty, and the
power follows it: a tag macro at a read duty of 0.977 and a mean write duty
of 0.123 gives 2.69 x (0.977 + 0.123) + 0.129 = 3.09 mW against the table's
3.112 mW.

The saving is smaller than the plan's estimate (23.1 mW of macro Liberty
power a bank, 8.5 mW in the port unit) because two duties are higher than the
plan assumed. The tag macros are read in 97.7% of cycles, not 85%: the read
enable is the L0 pick's valid, which is also high for woken retries and for
responses, not only for new lines. The S2M queues are written and read in
45.0% of cycles, not 39%. The tag writes are below the plan (way 0 at 60%
against 53%, but ways 2 to 7 lower), and the record RAMs are at 48.8%
against 42%.

.. list-table::
   :header-rows: 1

   * - Level (mW)
     - Release 1.2
     - Release 2.0
   * - ``lst_bank``, whole run
     - 97.459
     - 75.227
   * - of which macros, Liberty and 4 mW each
     - 89.794
     - 67.815
   * - ``lst_port``, whole run
     - 86.631
     - 53.424
   * - of which macros, Liberty and 4 mW each
     - 76.121
     - 42.806
   * - ``lst_top``, whole run: the block
     - 493.94
     - 371.51
   * - of which the partitions (four banks and the port unit)
     - 476.47
     - 354.33
   * - of which the top's own cells
     - 17.47
     - 17.18

The block comes to 371.51 mW against the target of 375 mW, 122.4 mW less
than release 1.2, where the plan estimated 135.7 mW. The difference is the
duty above: 22.2 mW a bank against the estimated 25.3 mW, and 33.2 mW in the
port unit against 34.5 mW. The 192 mW of the specification's 4 mW a macro
stays in both figures.

Release 1.x
-----------

The sections below are those of the release 1.x runs, before the gates.

The figures come from the power reports of the whole sign-off runs of each
level on the finals of 10:40 (bank), 10:42 (port unit) and 11:07 (top). Each
run simulates the workload (seed 1, 16,402 ns at 1.0 GHz) on the final netlist
and computes power at the typical corner with the extracted parasitics. The
sign-off figures give the total per group, and we split them further by the
cell classes of :doc:`cells`, from the per-instance table of the same runs
(``power/instances.tsv``) and the run's list of clock and sequential
instances. The macros have a typical view only and no enable conditions on
their clock energy, so the macro figures here are estimates.

A partition's macro group holds two parts. One is the Liberty power of the
macros, nearly all of it the energy of their clock pins. The other is the
specification's 4 mW for each macro, which sign-off adds to each instance from
the locked ``[power]`` table. At the top the partitions count as macros, each
with the total of its sign-off run.

Bank
----

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock tree and clock gates
     - 364
     - 0.714
     - 1.341
     - 0.014
     - 2.068
   * - sequential
     - 5,711
     - 4.075
     - 0.102
     - 0.002
     - 4.179
   * - combinational
     - 16,174
     - 0.275
     - 1.010
     - 0.008
     - 1.293
   * - macros, Liberty
     - 10
     - 48.454
     - 0.027
     - 1.289
     - 49.770
   * - macros, 4 mW each
     - 10
     -
     -
     -
     - 40.000
   * - total
     -
     - 53.517
     - 2.480
     - 1.313
     - 97.310

Of the combinational 1.293 mW, the synthesized gates take 0.501 mW and the
1,612 repair buffers 0.666 mW. The port buffers take 0.074 mW and the hold
buffers 0.031 mW. The 332 tree buffers carry 2.056 mW of the clock group.

Port unit
---------

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock tree and clock gates
     - 639
     - 0.786
     - 1.798
     - 0.018
     - 2.602
   * - sequential
     - 8,240
     - 5.840
     - 0.416
     - 0.003
     - 6.259
   * - combinational
     - 21,601
     - 0.403
     - 1.477
     - 0.003
     - 1.882
   * - macros, Liberty
     - 8
     - 43.079
     - 0.005
     - 1.031
     - 44.116
   * - macros, 4 mW each
     - 8
     -
     -
     -
     - 32.000
   * - total
     -
     - 50.108
     - 3.695
     - 1.055
     - 86.858

The combinational group splits into 0.909 mW of synthesized gates, 0.538 mW
of repair buffers, 0.260 mW of port buffers and 0.172 mW of hold buffers.

Top
---

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock tree and clock gates
     - 729
     - 1.137
     - 1.390
     - 0.028
     - 2.555
   * - sequential
     - 7,609
     - 3.166
     - 0.287
     - 0.002
     - 3.455
   * - combinational
     - 30,134
     - 1.684
     - 2.933
     - 0.055
     - 4.673
   * - partitions (4 banks and the port unit)
     - 5
     -
     -
     -
     - 476.097
   * - total
     -
     -
     -
     -
     - 486.781

In the top's own combinational group the 9,386 repair buffers take 3.245 mW,
against 0.771 mW for the synthesized gates, 0.315 mW for the port buffers and
0.269 mW for the hold buffers.

The top's final of 15:14
~~~~~~~~~~~~~~~~~~~~~~~~

The top built from its new RTL went through sign-off's power check in a run
of its layout checks at 15:23 (``--only``), on the workload of seed 1 with the
partitions' finals of 14:20 and 14:24 inside. Its own cells draw 15.64 mW,
against 10.68 mW at the final of 11:07.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock tree and clock gates
     - 1,475
     - 1.841
     - 2.232
     - 0.054
     - 4.127
   * - sequential
     - 12,137
     - 4.629
     - 0.262
     - 0.004
     - 4.894
   * - combinational
     - 40,211
     - 2.282
     - 4.206
     - 0.131
     - 6.619
   * - total of the top's own cells
     -
     - 8.751
     - 6.700
     - 0.189
     - 15.640

The 8,985 repair buffers take 4.041 mW of the combinational group, the logic
rebuilt by repair 0.716 mW and the synthesized gates 1.191 mW. The flops went
from 7,524 to 12,014 with the stop pools, which accounts for most of the
growth in the clock and sequential groups.

In that run the partitions count at 0 mW. Sign-off takes a hardened block's
power from the block's own whole run, and those runs are on the partitions'
GDS from before the rebuild, so the run's total of 15.6 mW and its IR drop
leave the partitions out. With the partitions at the power of their ``--only``
runs (97.37 mW a bank, 86.70 mW for the port unit), the block comes to
491.8 mW.

The top's whole sign-off run of 16:53, on its final of 16:27 and the frozen
testbench, counts the partitions at their own whole runs (97.57 and
86.72 mW). The top's own cells draw 17.38 mW there (clock 4.34, sequential
5.38 and combinational 7.67 mW, of which 4.74 mW in repair buffers), and the
block comes to 494.4 mW (the IR check's 0.494 W).

Where the top's 0.49 W goes
---------------------------

These shares are those of the first pass (total 486.8 mW). With the rebuilt
partitions and the top's final of 15:14 (491.8 mW) the top's own cells go from
2.2% to 3.2%, and every other share moves by half a point or less.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Share
   * - internal power of the 48 macros, nearly all on their clock pins (Liberty)
     - 236.9
     - 48.7%
   * - the specification's 4 mW for each of the 48 macros
     - 192.0
     - 39.4%
   * - macro leakage and input switching
     - 6.3
     - 1.3%
   * - standard cells of the four banks
     - 30.2
     - 6.2%
   * - standard cells of the port unit
     - 10.7
     - 2.2%
   * - standard cells of the top
     - 10.7
     - 2.2%

So 89% of the block's power is the macros, and the standard cells of all
three levels add up to 51.6 mW. Of those, the clock trees take 13.4 mW, the
flops 26.4 mW and the combinational cells 11.7 mW.

Note that the macro group counts each macro twice over. Its Liberty gives
1.345 per clock-pin transition, which at 1.0 GHz is 5.38 mW for a register
file with two clock pins and 2.69 mW for the record RAM, and sign-off then adds
the specification's 4 mW on top. The static IR drop of each level is computed
with that sum, about 9 mW a register file.

Waste in the reports
--------------------

The largest item is the macro clock pins, which toggle in each cycle whether
or not the macro is read or written. In the workload the tag macros are read
in 85% of cycles, but way 0 is written in 53% of them, way 1 in 26% and ways 4
to 7 in under 1%. The record RAMs are enabled in 42% of cycles. The port unit's
four M2S queue macros are never accessed, since each header takes the bypass
while the queue is empty, and its S2M queues are read and written in 39% of
cycles. With each clock pin gated by its enable, the same enable duty
gives 23.1 mW instead of 48.4 mW in a bank and 8.5 mW instead of 43.0 mW in the
port unit, 136 mW less for the block. That is a change to the SRAM wrappers in
the frozen RTL of the bank and the port unit, and it was not made. A real
memory's clock energy depends on its enables far more than this Liberty says,
so part of the saving may not be there on silicon.

The repair buffers draw more than the synthesized gates in the bank (0.666
against 0.501 mW), and at the top they take 70% of the combinational power.
Most of them come from the timing-driven global placement, and the partitions
were rebuilt without those, with shared ties and scan chains restitched by
clock leaf (:doc:`cells`). The figures below come from ``signoff run --only
power,ir`` on copies whose DEFs are byte for byte the rebuilt finals of 14:20
and 14:24, on the same workload.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Bank, first
     - Bank, now
     - Port unit, first
     - Port unit, now
   * - clock tree and clock gates
     - 2.068
     - 2.069
     - 2.602
     - 2.579
   * - sequential
     - 4.179
     - 4.206
     - 6.259
     - 6.264
   * - combinational
     - 1.293
     - 1.300
     - 1.882
     - 1.743
   * - of which repair buffers
     - 0.666
     - 0.573
     - 0.538
     - 0.433
   * - macros, Liberty and 4 mW each
     - 89.770
     - 89.790
     - 76.116
     - 76.115
   * - total
     - 97.310
     - 97.365
     - 86.858
     - 86.701
   * - static IR drop
     - 0.554%
     - 0.554%
     - 0.541%
     - 0.543%

The whole sign-off runs of the rebuilt levels, on the frozen testbench whose
workload differs a little, read 97.57 mW for the bank and 86.72 mW for the
port unit, with IR drops of 0.554% and 0.543%.

The 2,195 cells that left the bank were not a power cost worth naming, since
the synthesized gates were sized up in their place (0.501 to 0.581 mW). The
port unit saved 0.16 mW. With the top's own cells at 10.7 mW of 486.8 mW, the
cell count is not what sets the block's power.
