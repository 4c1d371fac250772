Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit 9dd19a1. We cloned it into an empty folder, gave it an
empty build folder (no database, netlist or report of earlier runs), and ran
one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on 21 December
2026 from 20:12 UTC, on a machine that had been set up anew that day. The
run built every level from synthesis to GDS, then the B0 stepping by its ECO
scripts, judged A0 and B0 of every level one at a time with the whole
sign-off run, and ran ``make checks`` and ``make checks-b0``. ``make
handoff`` followed in the same folder. The lock check compared the
configurations with the locked limits in every run. The sign-off figures of
these runs are the ``runs/signoff.csv`` of the release.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Started (UTC)
     - Time
     - Verdict
     - Setup / hold
   * - ``signoff/lst_bank.toml``
     - 20:13
     - 12 min 40 s
     - SIGNOFF PASS, 28 passed
     - +76.3 / +11.4 ps
   * - ``signoff/lst_port.toml``
     - 20:27
     - 10 min 57 s
     - SIGNOFF PASS, 28 passed
     - +108.2 / +9.0 ps
   * - ``signoff/lst_top.toml``
     - 20:43
     - 28 min 57 s
     - SIGNOFF OPEN, 28 passed, ir open
     - +28.9 / +3.5 ps
   * - ``signoff/lst_bank_b0.toml``
     - 21:12
     - 11 min 1 s
     - SIGNOFF PASS, 29 passed
     - +76.3 / +11.4 ps
   * - ``signoff/lst_port_b0.toml``
     - 21:23
     - 10 min 29 s
     - SIGNOFF PASS, 29 passed
     - +108.2 / +9.0 ps
   * - ``signoff/lst_top_b0.toml``
     - 21:35
     - 30 min 1 s
     - SIGNOFF OPEN, 29 passed, ir open
     - +28.8 / +4.5 ps

The last line of each run::

   SIGNOFF PASS lst_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lst_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lst_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lst_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lst_port_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lst_top_b0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The release is not signed off. Five of the six runs pass, and the top of each
stepping leaves only the static IR drop open, under the ``tool:`` rows of
``signoff/pending``. The check still hangs each hardened partition's whole
current on one row through its centre::

   OPEN  ir           0 of 2 items passed, 917 s
        fail drop/VDD: 11.232 % (at most 2), 78.6 mV at u_bank3 (449.988, 96.78) [open: tool: ...]
        fail drop/VSS: 8.1049 % (at most 2), 56.7 mV at u_bank3 (449.796, 96.778) [open: tool: ...]

The B0 top reads the same (11.233% and 8.105%). Our stand-in, ``make
ir-lst_top`` in the same folder after the top's run (same solver and feed,
each partition's current along its M5 pins), read::

   VDD  drop      1.078 % (at most 2.0), 7.5 mV at load_u_port_VDD_0 at (62.9640, 10.0050), 450 sources
   VSS  drop      0.974 % (at most 2.0), 6.8 mV at load_u_bank3_VSS_0 at (449.7960, 16.5810), 405 sources

The same script on the B0 top, with the B0 partitions' views and power
(run by hand with its inputs pointed at ``build/b0`` and the B0 reports,
since ``make ir-lst_top`` reads A0 only), read the same 1.078% and 0.974%,
with the partitions at 476.48 mW against 476.45.

Repeatability
-------------

The layouts of this clean build equal those that the earlier whole runs
judged (finals of 14:20, 14:24 and 16:27, ``runs/closure-signoff.rst``).
Every timing, drop, area and cell figure that sign-off recorded is the same
to its last digit: bank setup 76.306 ps and hold 11.432 ps, port unit
108.171 and 9.007 ps, top 28.885 and 3.532 ps, placed cells 20,054, 27,481
and 53,707, and the top's drop 11.232%. The figures that differ come from
the bench of commit 29d4986, which is newer than the bench of those runs:
``bench_lines_per_kcycle`` reads 2,000 on seed 1 (1,989 before), and the
power, whose activity comes from the workload run, reads 97.46, 86.63 and
493.68 mW (97.57, 86.72 and 494.39 before). The layout thread counts are
fixed per level in ``flow/flow.mk``, which is what makes the rebuild repeat.

Bench and mutants
-----------------

Every run's bench check passed (15 items at the partitions, 16 at the top),
and so did the bench on the routed netlists (gatesim). Coverage was 100% of
lines and branches in the partitions and 99.1% and 99.3% at the top. The
mutant check passed its bars at every level and left these survivors:

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - ``lst_bank``
     - 29 of 30
     - 18 of 20
     - 19 (retry-queue compare ignores an entry in flight), 100 (a load
       joins a line that holds a waiting store), 102 (port 0's ready queue
       not cleared by reset)
   * - ``lst_port``
     - 30 of 30
     - 19 of 20
     - 100 (RwD fetch always wins over Req)
   * - ``lst_top``
     - 29 of 30
     - 18 of 20
     - 26 (write clock of one S2M queue macro inverted), 91 (port 2's Req
       credit count not cleared by reset), 97 (the RwD preference of port 3
       never cleared)
   * - ``lst_bank_b0``
     - 28 of 30
     - 18 of 20
     - 19, 25 (one payload bit of the retry-queue compare inverted), 100,
       102
   * - ``lst_port_b0``
     - 30 of 30
     - 19 of 20
     - 100
   * - ``lst_top_b0``
     - 29 of 30
     - 18 of 20
     - 26, 91, 97, as A0

Project checks
--------------

``make checks`` passed 11 of 11 on the A0 finals and ``make checks-b0``
9 of 9 on the B0 finals. The figures:

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
   * - four-state run of the RTL, request latency
     - BENCH PASS, 12 cycles
     - BENCH PASS, 12 cycles
   * - SLVT share (bank, port unit, top)
     - 9.1%, 4.0%, 16.9%
     - the same
   * - spares, farthest flop
     - 2.17%, 2.06%, 2.01%; 7.9, 8.2, 12.7 um
     - the same
   * - scan shift
     - 4, 4 and 24 chains, longest 1,427, 2,059 and 3,997
     - the same
   * - four-state run of the routed netlists
     - BENCH PASS
     - BENCH PASS
   * - flat timing, ``func``
     - setup +13.7 ps (SS), hold +4.6 ps (FF)
     - setup +13.4 ps (SS), hold +0.3 ps (FF)
   * - flat timing, ``shift``
     - setup +778.2 ps (SS), hold +4.6 ps (FF)
     - setup +45.2 ps (SS), hold +0.3 ps (FF)
   * - ``clk`` insertion and skew (SS, 43,061 flops)
     - 516.8 ps, 64.5 ps
     - 518.9 ps, 66.5 ps
   * - cell classes
     - placed 20,054, 27,481, 53,707, none unclassified
     - not repeated (no cell added, removed or moved)
   * - stepping layers
     - 33 layers and the placement equal at every level
     - (one check reads both)

B0's flat hold of +0.3 ps at FF, from a completion head register of stop 2
to the output ``mesh_cpl_data[163]``, is the narrowest margin of the
release. The flat run of A0 reads +4.6 ps, and the B0 top's own sign-off run
+4.5 ps. The spare gates of the changes, from
``make b0-gates`` in the same run::

   lst_bank prefetch: 26 spare gates, limit 30 (AOI22x1 4, INVx1 4, NAND2x1 8, NOR2x1 6, OAI22x1 4)
   lst_bank flag: 5 spare gates, limit 30 (AOI22x1 1, INVx1 2, NAND2x1 1, SDFHx1 1)
   lst_top flag: 27 spare gates, limit 30 (AOI22x1 1, INVx1 5, MAJx2 9, NAND2x1 5, NOR2x1 4, SDFHx1 3)

Hand-off
--------

``make handoff`` took 2 min 42 s after the sign-off (22:12:30 to 22:15:12)
and wrote 69 files (1.5 GB) under ``build/handoff``: for A0 and B0 and each
level the GDS, the routed netlist, the LEF, Liberty at the slow, typical and
fast corners, SPEF under each corner's name (one extraction, since the kit
has one rule file) and the SDC of ``func`` and ``shift``, and the stepping
layer reports. The top's views as a block were written one corner a session.
The layout pictures of ``runs/img`` equal, pixel for pixel, those drawn from
this build's finals.

Not run here: a CI run of this commit (see the README for the CI trial).
