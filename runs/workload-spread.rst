Workload figure over seeds and window lengths
=============================================

``make workload-seeds`` asks eight seeds of the workload run to agree within
0.5% of their mean, and at the default window (64,000 cycles, 40,000 lines a
stop) seeds 1 to 8 spread over 0.60% in the four-state simulator and 0.65% in
Verilator. We ran the seeds at two and four times the window to see whether
the spread is noise of a short window or a property of each seed. These runs
were made on 21 December 2026 on the RTL and bench of commit 9dd19a1, with
the window and the stream length given as ``+workload_window`` and
``+workload_lines`` (``WORKLOAD_ARGS`` of ``make workload-seeds``), which
were added after that commit with unchanged defaults. All runs ended with
``BENCH PASS``, so no stop ran out of lines.

Figures
-------

Lines per 1,000 cycles. Four-state is ``make workload-seeds`` (one thread a
run); Verilator is the build of ``doc/testbench.rst``, section Running it.

.. list-table::
   :header-rows: 1

   * - Simulator, seeds
     - 64k cycles, 40k lines
     - 128k cycles, 80k lines
     - 256k cycles, 160k lines
   * - four-state, 1 to 8
     - 1992 1986 1998 1989 1990 1990 1987 1987 (0.60%)
     - 1991 1989 1987 1990 1987 1988 1990 1989 (0.20%)
     - 1989 1989 1988 1983 1986 1987 1985 1984 (0.30%)
   * - four-state, 9 to 16
     - 1984 to 1990 (0.30%)
     - 1984 to 1999 (0.75%)
     - 1984 to 1997 (0.65%)
   * - four-state, 17 to 24
     - 1984 to 1999 (0.75%)
     - 1984 to 2000 (0.80%)
     - not run
   * - Verilator, 1 to 8
     - 2000 1987 1987 1994 1988 1989 1998 1988 (0.65%)
     - 1988 1986 1987 1986 1991 1984 1986 2000 (0.80%)
     - not run
   * - Verilator, 9 to 16
     - 1987 to 2000 (0.65%)
     - 1985 to 2000 (0.75%)
     - not run

A longer window does not bring the seeds together. Slices of the window
(``+idle_slice=16000`` on the idle bench, four-state) show why: a seed either
holds a steady state with almost no idle lookup slot, or runs at 1,980 to
1,992 all along.

.. list-table::
   :header-rows: 1

   * - Run
     - Figure of each slice
   * - seed 3, 64k, 16k slices
     - 1998.4 1999.6 1997.9 1998.6
   * - seed 2, 64k, 16k slices
     - 1985.1 1984.5 1994.5 1981.9
   * - seed 16, 128k, 16k slices
     - 1998.9 1998.2 2000.4 1998.4 1999.2 1998.9 2000.3 1999.2
   * - seed 3, 256k, 32k slices
     - 2000.1 1999.4 2000.1 1980.2 1976.5 1981.4 1981.9 1987.2

Seeds without idle slots held that state for 64,000 to more than 256,000
cycles, and two of them (3 and 12) left it after 96,000 to 128,000 cycles.
No seed was seen to enter it late. A set of eight seeds therefore passes the
0.5% rule only if it holds none of those seeds, and its spread then comes from
the noise of the others, which a longer window shrinks (free-running seeds
alone read 1,983 to 1,993 at 64k and 1,983 to 1,989 at 256k).

Cause
-----

The seeds that lose most (seeds 9, 10 and 24 at 64k, 14 and 17 at 128k, each
1,984) lose their slots to ``onway`` (the bank's lanes are empty while a
request is one cycle away in the channel register), 5.3 to 5.7 slots a
thousand bank cycles, and to ``arbit`` at 1.9 to 2.1. Every other cause is
0.26 or less.

With the workload's interleave (0x20) the port is ``L[1:0]`` and the bank
is ``L[1:0] ^ fold2(L[39:8])``, so within a 256-line block all of one
stop's requests to a bank use one lane. Each stop streams from a random base,
and how many stops share a lane follows from their folds. By our reading of
the RTL, a lane credit returns to the stop six cycles after the bank takes
its request, so a lane with four credits gives about two thirds of a lookup a
cycle. That is enough on average, and not in a stretch of new lines when
several stops share one lane. A probe copy of the idle bench (not kept in the
repository) counted idle slots by how the four stops' folds fell at each
moment, over 24 seeds at 64k: 61 a thousand bank cycles with all four stops
on one lane, 11.6 with three on one, 1.6 with two pairs or two on one, and 0.2
with four different lanes. Seeds without idle slots keep their stops at fixed
offsets with the lanes balanced (seed 16 keeps stops 1 and 3 about 250 to
320 lines ahead of stops 0 and 2). The same seed gives different stream bases
in the two simulators, which is why their figures for one seed differ.

Outcome
-------

The spread is a property of the workload's lane sharing in the design, not
of the window, so ``workload_seed_spread`` stays open in
``signoff/pending``. Every seed run here is above 1,969. Removing the loss
needs more lane credits or a shorter credit return in the bank and the top,
which changes the frozen RTL. Choosing stream bases that avoid shared lanes
would hide the loss, so the bench keeps random bases. The six-cycle credit
return was read from the RTL and not traced cycle by cycle.
