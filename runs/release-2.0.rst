Release 2.0: make signoff from a clean checkout
===============================================

Release 2.0 gates every SRAM macro clock pin by its own enable. We cloned
commit 56e63ff into an empty folder with an empty build folder on 23 December
2026 and started ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` at
03:05 UTC. At 03:13, while the bank's first sign-off run was going, a
coverage run on a scratch copy showed that the wrappers' coverage exclusions
named a text that matches no coverage point, which fails the coverage check.
We stopped the run, fixed the exclusions (821bb06), fast-forwarded the clone
and started the same command again at 03:13:49 in the same folder. Synthesis
and the layouts built so far were kept, since every stage is rebuilt only
when the content of its inputs changes and 821bb06 changed only sign-off
configurations. Two pending rows were added while the run went on, each
before the runs that read it (10fd81d before the B0 port unit's run, a5d5f26
before the B0 top's), and the clone was fast-forwarded to them; neither
changes a build input, and before the B0 checks it was moved on to 2e0d9e5,
which changes only the top's drop analysis (section Project checks). The run built every level from synthesis to GDS, then
B0 by its ECO scripts, judged A0 and B0 of every level one at a time with the
whole sign-off run, and ran ``make checks`` and ``make checks-b0``. Each
level's figures were copied here as its run ended.

What changed since release 1.2 (commit 33b0d56):

* RTL: a clock gate (``lst_clock_gate`` with ``MACRO = 1``, an ICGx5 in LVT)
  in every SRAM wrapper on each macro clock pin, opened by that port's own
  enable or by ``scan_en`` in shift, with an assertion in simulation that the
  gate is open whenever the macro is enabled; ``scan_en`` reaches
  ``lst_bank_lookup``, ``lst_bank_records`` and ``lst_port_s2m``. The B0 bank
  patch was renewed for the moved lines. The testbench is unchanged, and
  ``signoff lock`` passes in every run.
* Layout: each gate is placed beside its macro pin and hangs two buffer
  stages above its register leaf; the bank has a routed slew closure; the
  top's route stage trims the partitions' clock pins on the global routes;
  the top's closure looks at slews a second time after rerouting
  (runs/gated-clocks-layout.rst).
* Checks: ``make macro-gates`` (toggle rate against enable duty at each of
  the 88 macro clock pins), the flat check and the spare check with the macro
  pins as sinks, and ``make gate-assertion-case``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - Power
     - Run ended (UTC)
   * - ``lst_bank``
     - SIGNOFF PASS, 28 passed
     - +97.7 ps, +10.5 ps
     - 75.23 mW
     - 03:24
   * - ``lst_port``
     - SIGNOFF FAIL, 27 passed, routing failed
     - +105.2 ps, +10.6 ps
     - 53.42 mW
     - 03:37
   * - ``lst_top``
     - SIGNOFF FAIL, 26 passed, clocks and levels failed, ir open
     - +14.9 ps, +4.2 ps
     - 371.51 mW (block)
     - 04:19
   * - ``lst_bank_b0``
     - SIGNOFF PASS, 29 passed
     - +97.7 ps, +10.5 ps
     - 75.23 mW
     - 04:32
   * - ``lst_port_b0``
     - SIGNOFF OPEN, 28 passed, routing open
     - +105.2 ps, +10.6 ps
     - 53.42 mW
     - 04:45
   * - ``lst_top_b0``
     - SIGNOFF OPEN, 27 passed, ir, clocks and levels open
     - +15.1 ps, +4.3 ps
     - 371.53 mW (block)
     - 05:21

The last line of each run::

   SIGNOFF PASS lst_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lst_port (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lst_top (not signed off): 26 passed; failed: clocks, levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lst_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lst_port_b0 (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lst_top_b0 (not signed off): 27 passed; open: ir, clocks, levels; not applicable: antenna, rebuilt, faults, record

The bank
--------

Every check passes. Coverage reads 100% of lines and branches with the
wrappers' assertions excluded by reason, mutants 29 of 30 and 18 of 20 in
control logic with the survivors of release 1.2 (19, 100 and 102), IR drop
0.49%, clock skew 30.3 ps and latency 197.3 ps, clock slew at the sinks
33.6 ps.

The port unit
-------------

One spot is left by the router, and the routing check fails on it::

   fail rules/Corner_Spacing/M4: ... VDD and net9728 at 98.819 88.116 um
   fail rules/Lef58SpacingEndOfLine/M4: 1 ... VDD and net9728 at 98.819 88.116 um
   fail rules/Metal_Spacing/M4: 2 ... VDD and net9728 at 98.819 88.116 um, inst:g_port[3].u_m2s.u_queue.u_macro and net9728 at 98.792 88.092 um

``net9728`` runs from a slew buffer to ``wdata_in[53]`` of port 3's M2S queue
macro, and the route stage ended with these four violations (DRT-0199). On a
scratch copy, ripping up that net and routing it again left two violations
there, and ripping up every net within 3 um of it left three. Release 1.2's
port unit routed clean. The rows ``lst_port*:routing:...`` in
``signoff/pending`` list it (added after the A0 run, before B0's). Every
other check passes: setup +105.2 ps, hold +10.6 ps, IR drop 0.20%, mutants
29 of 30 and 19 of 20, the survivors 6 (a read gate's scan enable stuck at 1,
a gate held open) and 100 (as before).

The top
-------

Setup +14.9 ps and hold +4.2 ps at sign-off, power 371.51 mW for the block
(target 375 mW, release 1.2 494.09 mW in its record), static drop open under
the ``tool:`` rows as before (6.27% VDD at the centre row of ``u_bank3``,
3.40% VSS). Two checks fail:

* ``clocks``: the port register skew reads 51.7 ps against 50 ps::

     fail port_skew/func/SS/clk: 0.051729 ns (at most 0.05), u_request.g_stop[1].u_stop.u_input.skid_data[9]$_DFF_P_/CLK at 0.5294, mean 0.4776; 8 of 901 port registers over

  The eight are input skid registers of mesh stop 1 behind their clock gate.
  The trial top (runs/gated-clocks-layout.rst, trial G) ran only the slack
  and electrical checks, so this was first seen here. The row
  ``lst_top*:clocks:port_skew/func/SS/clk`` lists it (added before B0's run).
* ``levels``: it reads the port unit's run as failed.

Mutants 29 of 30 and 18 of 20 in control, the survivors 15 (one pool entry's
gate clock inverted), 91 and 97 (as before); coverage 99.06% of lines and
99.26% of branches; 51,392 placed cells at 79.9% utilization.

B0
--

``make b0`` derived B0 again by its scripts from these A0 finals. The gate
counts (``make b0-gates``): the bank's prefetch change 26 spare gates, its
flag 5, the top's flag 28, against 30 each; 10 other cells of the bank and 3
of the top are rewired. ``make b0-timing`` on this build leaves the allocate
endpoints 248.9 ps of setup slack on A0 and 189.9 ps on B0 at SS (reserve
120 ps), against 220.7 and 134.3 ps in release 1.2. The B0 bank passes every
check with its placement, clock tree, pins and base layers frozen against
A0, and its mutant survivors are A0's. The B0 port unit is A0's database, so
its one routing spot reads as on A0; its run came after the rows were added,
so it reads open where A0's failed.

The B0 top's electrical check passes: the flag crossing, whose spare
``INVx1`` drove a spare ``MAJx2`` at 352 ps in release 1.2, finds its spares
nearer on this layout, and its slew rows are gone. The B0 top reads the A0
top's port register skew (51.7 ps, open), the drop rows (6.27% and 3.40%)
and its levels check open on the B0 port unit's open run; setup +15.1 ps,
hold +4.3 ps, power 371.53 mW, and A0's mutant survivors.

Project checks
--------------

``make checks`` passed 13 of 14 on A0 and ``make checks-b0`` 11 of 12 on B0.

* Flat timing: A0 setup +7.0 ps at SS and hold +6.2 ps at FF in func, shift
  setup +783.4 ps; ``clk`` insertion 553.2 ps and skew 92.2 ps over 43,078
  flops and the 88 macro pins (macro midpoints 425.6 to 508.9 ps). B0 setup
  +6.6 ps, hold +6.2 ps, insertion 552.5 ps, skew 92.2 ps.
* Macro gates: on both steppings all 88 pins toggle at their enable's duty
  within 0.0001 (runs/power.rst gives the duties).
* View comparison: on A0 the top's own paths agree within 0.024 ps and every
  partition pin within 1.29 ps. On B0 it fails at one pin, the flag's
  crossing out of ``u_bank1`` (``spare_out[0]``), 3.25 ps pessimistic
  (``b0_boundary_timing``, open as before).
* SLVT 8.1%, 5.4% and 14.8%; spares 2.17%, 2.12% and 2.31% with the farthest
  flop 7.8, 7.6 and 11.9 um and every macro gate within 3.6 um of its pin;
  4, 4 and 24 scan chains shift; the layer comparison of the steppings
  passes at every level; four-state runs on the RTL and the netlists pass;
  12 cycles from request to M2S Req.
* The top's drop analysis (``make ir-lst_top``) did not run in ``make
  checks``: it stopped because the port unit's sign-off run had not passed.
  It takes only that run's power figure and drop currents, so it now asks
  that those two checks passed (2e0d9e5, seen failing on a copy of the run
  whose power check was marked failed). Run in the same folder after the
  release run, it reads 1.005% (VDD) and 0.976% (VSS) at the partitions' pin
  nodes and 0.569% and 0.615% at the top's cells against 2%, with 530.7 mA a
  net over 790 and 711 crossings. ``make checks-b0`` ran it for B0 with
  2e0d9e5 already pulled (the clone was fast-forwarded before its B0 step):
  the same figures.

``make handoff`` in the same folder exited 0. The layout pictures in
``runs/img/`` come from this build.

Not done: no CI trial was timed; the mutants at the top's survivors 91 and
97 were not analysed; the port unit's routing spot and the top's port
register skew were not mended, since each needs a new layout.
