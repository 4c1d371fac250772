Release 1.1: make signoff from a clean checkout
===============================================

Release 1.1 is commit a6a7082. We cloned it into an empty folder, gave it an
empty build folder, and ran one ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` on 22 December 2026 from 05:49 UTC, then ``make handoff``
in the same folder, on the machine of release 1.0. The run built every level
from synthesis to GDS, then the B0 stepping by its ECO scripts, judged A0
and B0 of every level one at a time with the whole sign-off run, and ran
``make checks`` and ``make checks-b0``. The lock check compared the
configurations with the locked limits in every run. ``runs/signoff.csv``
holds the recorded figures of the A0 runs of the rebuild below, which equal
the release run's. For its first quarter
hour the run shared the machine, at the lowest priority, with the CI trial
below.

A rebuild of commit ab591da, whose design and layout inputs are those of
a6a7082 (it adds run records only), on the replacement machine on the same
day from 14:04 UTC, repeated the A0 sign-off runs of all three levels with the
same verdicts and the same figures to the last digit (setup, hold, power
494.09 mW, the drop lines above), the B0 ECO gate counts (bank 26 and 5, top
27) and both flat timing results. Sign-off there was version 1.6d; the drop
rows were tried again with it and read the same. The crossing currents in
``doc/lst_top.crossings.csv`` come from that rebuild's analysis.

An earlier run of the same kind, of commit 5425929 from 03:32, is recorded
at the end. Its top failed the project's spare check, and commit a6a7082
mends that and nothing else.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - Run (UTC)
   * - ``lst_bank``
     - SIGNOFF PASS, 28 passed
     - +76.3 ps, +11.4 ps
     - 05:50 to 06:06
   * - ``lst_port``
     - SIGNOFF PASS, 28 passed
     - +108.2 ps, +9.0 ps
     - 06:07 to 06:21
   * - ``lst_top``
     - SIGNOFF OPEN, 28 passed, ir open
     - +26.9 ps, +8.4 ps
     - 06:25 to 07:01
   * - ``lst_bank_b0``
     - SIGNOFF PASS, 29 passed
     - -
     - 07:01 to 07:15
   * - ``lst_port_b0``
     - SIGNOFF PASS, 29 passed
     - -
     - 07:15 to 07:30
   * - ``lst_top_b0``
     - SIGNOFF OPEN, 29 passed, ir open
     - -
     - 07:32 to 08:07

``make handoff`` ended with exit 0 at 08:17:58. The build folder of the
release run was on a machine that has since been replaced, so the B0 runs'
slack figures, which this record had not yet copied, are lost with it; the
verdicts above are from the run's log as read at the time. The rebuild
below repeats the A0 runs.

The last line of each run::

   SIGNOFF PASS lst_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lst_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lst_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

(the A0 lines as the rebuild below printed them, equal to the release
run's; B0: PASS, PASS and OPEN with 29 passed each)

The release is not signed off. The partitions of both steppings pass, and
the top of each stepping leaves only the static IR drop open, under the
``tool:`` rows of ``signoff/pending``::

   fail drop/VDD: 8.1177 % (at most 2), 56.8 mV at u_bank3 (449.988, 96.78)
   fail drop/VSS: 4.5183 % (at most 2), 31.6 mV at u_port (62.772, 60.229)
   note: static, with ideal supplies: VDD at the 790 points of power.sources; VSS at the 711 points of power.sources

The check still hangs each partition's whole current on one row through its
centre. The project's analysis (``make ir-lst_top`` in ``make checks``, and
``make ir-lst_top_b0`` in ``make checks-b0``) read on the same finals::

   VDD  partition pins  1.345 % (at most 2.0), 9.4 mV, u_bank3 pin node at (484.2120, 34.5600)
   VDD  top cells       0.636 % (at most 2.0), 4.4 mV, clkbuf_5_2__f_clk at (216.8640, 115.2900)
   VDD  crossings       790, 705.8 mA in all, 0.89 mA mean, 3.89 mA at most at (7.744, 105.000)
   VSS  partition pins  1.367 % (at most 2.0), 9.6 mV, u_bank3 pin node at (484.0200, 45.0240)
   VSS  top cells       0.621 % (at most 2.0), 4.3 mV, clkbuf_6_1_0_clk at (133.7580, 174.4200)
   VSS  crossings       711, 705.8 mA in all, 0.99 mA mean, 4.54 mA at most at (7.360, 95.000)

(the A0 lines of the rebuild below, equal to the release run's; ``make
ir-lst_top_b0`` in the release run read the same percentages)

Project checks
--------------

``make checks`` passed 11 of 12 and ``make checks-b0`` 9 of 10. Both
failed flat timing, on hold at the fast corner in ``func`` and ``shift``::

   func fast: setup WNS 187.6 ps TNS 0.0 ps, hold WNS -1.9 ps TNS -9.0 ps
   FAIL func fast: hold WNS -1.9 ps
   (B0) func fast: setup WNS 186.5 ps TNS 0.0 ps, hold WNS -2.4 ps TNS -17.9 ps

The worst paths run from the CXL port 0 inputs through the top's input
buffer into the port unit's input flops, for example ``cxl_drs_data[2]`` to
``u_port/g_port[0].u_s2m.drs_header_in[2]``: launch clock 279.4 ps, input
buffers and one hold buffer 59.4 ps, capture clock 325.6 ps, uncertainty 8 ps
and hold time 7.1 ps. The five worst endpoints are all on port 0
(``drs_header_in[2]``, ``[7]``, ``[0]``, ``[12]`` and ``rwd_credit_in``).
The top's own sign-off reads hold +8.4 ps on the same final, since it sees
the port unit through its timing view, and flat timing in this kit reads hold
inside a partition a few picoseconds worse than the partition's view does.
Release 1.0 passed flat timing with +4.6 ps at this corner, and the first
run of 5425929 below with +6.2 ps; why the spare clusters' placement took
that margin was not looked into. The miss is open as ``flat_timing_hold`` in
``signoff/pending``. Mending it takes more hold margin on the port unit's
inputs or hold buffers on the top's CXL input nets, and so new layouts and a
new release run.

Every other check passed. Flat ``func`` at SS: setup WNS +3.4 ps (B0 +3.1
ps), hold +37.3 ps; ``clk`` on 43,083 flops, insertion 508.1 ps and skew
61.2 ps at SS (350.6 ps and 53.5 ps at FF); ``ring_clk`` on 142 flops, 109.0
ps and 3.7 ps. Spares at the top 2.31% in 143 clusters, farthest flop
11.2 um; SLVT 9.1%, 4.0% and 16.1%; scan chains 4, 4 and 24, the longest
4,004 flops, all shifting; request latency 12 cycles; the stepping layers
equal at every level; four-state runs pass on the RTL and on the routed
netlists of both steppings.

CI trial
--------

A CI trial of the same commit ran from 05:49 to 06:05 UTC: a fresh clone, an
empty HOME, ``CI=true`` and ``bash .ci/run``, beside the release run, which
ran at the lowest priority. Its summary::

   pass  design-lst_top         605 s
   pass  design-lst_port        325 s
   pass  place-lst_bank          19 s
   pass  lec-lst_bank-place       6 s
   pass  check-lst_bank           3 s
   pass  scan-lst_bank           10 s
   pass  early-lst_bank          36 s
   pass  bench                   28 s
   pass  four-state               5 s
   pass  early-lst_port          35 s
   pass  early-lst_top           96 s
   pass  design-lst_bank        605 s
   CI took 931 s
   12 passed, 0 failed

The first lane (the top's and the port unit's design checks) took 930 s and
the second 843 s, so the trial ran in 15 min 31 s against the 20 minutes
that CI aims at. The trial of release 1.0 took 29 min 56 s with the same
checks one after the other.

The first run of 5425929
------------------------

The run of commit 5425929 (03:32 to 05:49 UTC) built the same grid with the
spare clusters sized as before. Every sign-off verdict was the one above,
with the top at +15.8 ps setup and +10.8 ps hold (B0 +15.1 and +10.6 ps),
and the drop figures read the same. ``make checks`` failed one of 12 and
``make checks-b0`` one of 10, both on the top's spares::

   lst_top: spares 166.6 um2 of 8550.4 um2 cell area, 1.95% (at least 2%), 119 clusters
   FAIL lst_top: spare share 1.95% is below 2%

The clusters are sized at global placement for the cell area that the final
will have. The new grid's placement grew the top's cell area 1.36 times
from there (1.35 in release 1.0), past the 1.3 that the top's settings
allowed, and it also put the flops into fewer squares of the cluster grid
(118 clusters at a 19 um pitch, against 121 in release 1.0). Commit a6a7082
allows for 1.45 times, which gives 143 clusters at a 17 um pitch. The run
was stopped before its hand-off.
