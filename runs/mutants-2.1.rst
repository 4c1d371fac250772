Mutant check 2.1: the port unit survivors of the top
=====================================================

Release 2.0's mutant check of the top left two survivors in the port unit
without a reason, and the port unit's own check left one that had not been
run through the macro clock gate check. This record covers the bench change
made for them and the sign-off runs that judged it, all on 23 December 2026
from commit f2dd2c9 onwards, on A0 unless B0 is named.

The two survivors
-----------------

Mutant 91 (``rtl/lst_port_m2s.v:281``) makes port 2's ``req_credit_in``
load ``cxl_req_credit[2]`` in reset too. The port unit leaves reset four
edges after ``rst_n`` rises (two in the top's synchronizer, one at the top's
partition register and one at the port unit's pin), so with the mutant a
credit pulse in the fourth cycle after the release reaches the counter, where
the A0 RTL counts pulses from the fifth cycle on. ``cxl_lst_ready`` is low in
both cycles, and the interface forbids M2S credits then. To show that this
is the only way to see it, a scratch copy of the controller model (not kept)
sent an extra Req credit on every port in cycle k after each release of
``core_reset``, with the mutant build of release 2.0's check, the new bench
and the mutant check's start from all ones:

.. list-table::
   :header-rows: 1

   * - Extra pulse
     - A0 RTL
     - Mutant 91
   * - k = 2 or 3 (sampled at the port unit's last two reset edges)
     - pass
     - k = 2 pass, k = 3 fails: "port 2 sent a Req without a credit" at
       cycle 3,983
   * - k = 4 or 5 (after the port unit's reset)
     - fails at cycle 3,983
     - fails at cycle 3,983

So no controller that keeps to the interface can tell the mutant, and the
interface now says so in section Credits and the ready signals: what the
tracker does with an M2S credit while ``cxl_lst_ready`` is low is not
defined, and a credit after ``rst_n`` falls but before ``cxl_lst_ready``
falls is lost in the reset.

Mutant 97 (``rtl/lst_port_m2s.v:316``) never clears port 3's ``prefer_rwd``,
so after its first MemRd the port sends the RwD header in every cycle in
which both channels have one ready, where the A0 RTL takes turns. We ran the
twelve runs of release 2.0's bench with a print of every M2S header and
completion, on the same mutant build, with and without it (both from all
ones, as the mutant check starts). Collide, fullset, random, records, ring,
ring_reset, s2m_pairs and workload are the same cycle for cycle. Hotset,
badtag_quota, port_stall and core_reset differ, first in hotset at cycle
914::

    A0:      M2S 914 3 0 000802f48767b03b      (MemRd)
             M2S 915 3 1 59a0b5609947b2d3      (MemWr)
    mutant:  M2S 914 3 1 59a0b5609947b2d3
             M2S 915 3 0 000802f48767b03b

and every run still passes. The interface already left the order between a
port's Req and RwD headers free. It now also says that the two channels have
no share, and that a header that meets one of the other channel is not held
to the four cycles after its credit (section M2S header). A port that held
back its Req headers for as long as RwD headers kept coming would therefore
pass as well. That is listed under the bench's limits, and bounding it is a
question for the interface, not for the bench.

The credit reset
----------------

The requirement to test each reset alone in mid-traffic, with an access in
the first cycle after it, had no case with credits held across the core
reset: in ``core_reset`` the scarce credits are mostly in use when the reset
comes, and the controllers send nothing after ``rst_n`` falls. A third reset
now ends that run. A held read and a held write go out on each port, loads
from all four stops keep joining the held reads and send no header, and the
reset comes once every port's 8 Req and 8 RwD credits are back with the
tracker, with loads still arriving. The controllers return one more credit
of each channel in the reset's second and third cycles, the last two in
which ``cxl_lst_ready`` is still high, and after the reset grant one credit
a channel. Every stop presents its first request in the first cycle of
ready, and 24 new lines a port follow. A counter or credit input register
that kept anything over the reset sends a header without a credit at once.

The new part runs after the run's two earlier rounds, which are unchanged,
and lengthens the run from 10,046 to 12,397 cycles in Verilator (9,749 to
12,124 in the four-state simulator, where commit e6160f2 pairs the wrong two
figures). Besides the twelve runs, which all pass on A0 and B0 in both
simulators, the new case was tried on:

.. list-table::
   :header-rows: 1

   * - Design
     - core_reset, seed 10
   * - port 2's Req credit input register without its reset line, so that
       it keeps the pin's value of the reset's second cycle
       (``tests/cases/lst_port_req_credit_held*.sed``, four-state simulator,
       ``make reset-credit-case``; the same from zeros)
     - fails, "controller: port 2 sent a Req without a credit" at cycle
       11,247; release 2.0's bench passes it, and so ``make
       reset-credit-case`` fails on that bench ("the run passed with a
       credit register held through reset")
   * - port 1's RwD credit counter without its reset (four-state simulator
       from zeros, not kept)
     - fails at cycle 3,820 in the first round, as release 2.0's bench does;
       from the usual four-state start the unknown counter fails every run
       at power-up
   * - mutant 91 (sign-off's mutant check)
     - passes, as above

The held register stays unknown through the power-up reset without reaching
the counter, so the four-state start does not hide the case.

The scan-enable survivor of the port unit
-----------------------------------------

``make macro-gates-scan-case`` builds the RTL with the scan enable of port
3's S2M queue read gate held at 1 (``tests/cases/lst_s2m_read_gate_scan_stuck*.sed``)
and runs the macro clock gate check on it. The check fails on that pin alone::

    S2M queue read   lst_tb.dut.u_port.g_port[3].u_s2m.u_queue.u_macro.rclk   67850   30560   67849  0.4504  1.0000 +0.54958 FAIL above duty
    FAIL macro-gates: 1 finding over 88 pins read, tolerance 0.0001

and the other 87 pins pass. The rule passes only on that outcome. Given a
pin name that is not the broken one, it fails ("the check did not fail on
port 3's S2M queue read clock"). The check ran on the RTL, not on a netlist.

Sign-off runs
-------------

Each level ran, one after the other, as::

    signoff run -j 4 signoff/LEVEL.toml --only bench,mutants --out /var/cache/tumbes-lst/tb21-runs/LEVEL

from 07:19 UTC, at commit 71745cc (the bench of e6160f2), with sign-off's own
draw (no ``--seed``) and the bench's seeds 1 to 12 of ``tb/runs.txt``.
Commit 4996371 then changed one comment of the bench, and ``make bench`` and
``make b0-bench`` passed again on it at 08:17 (23 s each).

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - All modules, release 2.0
     - All modules, now
     - Control logic, release 2.0
     - Control logic, now
     - Survivors now
   * - ``lst_top``
     - pass, 16 of 16
     - 29 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
     - 15, 91, 97
   * - ``lst_port``
     - pass, 15 of 15
     - 29 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20
     - 6, 100
   * - ``lst_bank``
     - pass, 15 of 15
     - 29 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
     - 19, 100, 102

The bars are 26 of 30 and 14 of 20. The draw did not move at any level, so
the same mutants were judged, and the bench's figures are those of release
2.0. Only the run that first caught a mutant changed for a few, since the
runs go four at a time.

The top took 17.5 minutes (bench 324 s and mutants 1,047 s, side by side),
the port unit 10.4 (525 s and 624 s) and the bank 11.2 (508 s and 673 s), on
four cores of the shared machine. Release 2.0's runs gave 617 s and 2,045 s
at the top with other cores and load, so the two do not compare. For the
bench's own time we ran the twelve runs one after the other with the bench
builds of release 2.0's check and of this one. They took 24.3 and 25.4 s
before and 24.1 and 29.1 s after, which is within the machine's noise, and
core_reset alone took 0.73 s of CPU time before and 0.84 s after (mean of
five each). ``make bench`` in the four-state simulator took 29 s before and
29 and 30 s after. The change therefore adds about 0.1 s to each pass of
the runs, which CI makes in its bench step and in the bench, coverage and
mutant checks of each level, so well under a minute to its 20 in all.

Bench change
------------

``git diff --stat f2dd2c9 -- tb eco/b0_tb.patch``::

    tb/lst_cxl_model.sv | 12 ++++++++
    tb/lst_ref_pkg.sv   |  1 +
    tb/lst_tb.sv        | 82 ++++++++++++++++++++++++++++++++++++++++++++++++++++-
    3 files changed, 94 insertions(+), 1 deletion(-)

The controller model returns credits in the reset's second and third cycles
when ``reset_credit_returns`` is set, the package holds that control, and
``lst_tb.sv`` has the task ``reset_credits`` at the end of ``core_reset``.
The one line taken out is the comment above ``run_core_reset``. No existing
run, check, bound or seed changed. The B0 patch of the bench is unchanged
and still applies, as before with offsets and one hunk at fuzz 2.

Not done
--------

Neither survivor of the top has a killing test, and both stay survivors in
the figures above. The held-register copy ran in the four-state simulator
only, and the scan-enable case on the RTL only. B0 was judged by ``make
b0-bench`` (all twelve runs pass in the four-state simulator) and by
sign-off's bench check alone (``signoff run -j 4 signoff/lst_top_b0.toml
--only bench``, 08:08 to 08:12, 16 of 16 items, figures as on A0). The B0
mutant checks were not run, nor were coverage, gate-level runs or CI as a
whole, and the two new make rules are not among CI's steps, like the other
cases of the own checks.

The scratch runs were Verilator builds of the mutant netlist of release 2.0's
check of the top, with the bench copies named above. A first such build also
took the unmutated ``rtl/lst_top.v``, so it ran no mutant at all, and its
results were thrown away. The figures here come from builds that take the
check's own renamed copy of that file instead. Such a build fails hotset on
mutant 0 exactly as the check's own build does ("traffic did not drain in
40000 cycles, 980 requests outstanding" at cycle 43,282).
