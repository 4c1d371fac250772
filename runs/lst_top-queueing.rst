lst_top: stop and completion queue depths
=========================================

The workload run of the testbench (``+test=workload``) streams distinct sequential lines from all four
stops and prints ``FIGURE lines_per_kcycle`` over an 8,000-cycle window. At two lookups a line the four
banks top out at 2,000, and the sign-off goal is 1,969. With the first queue depths (three entries per
stop and bank, six completion slots per bank) the run read 1,948 to 2,017 over seeds 1 to 18, and ten
of them were under 1,985.

To find where the cycles went we counted, in a private copy of the testbench, what every bank's L0 did in
each cycle of the window: a lookup (busy), or else the first of these causes: a response waits for room in
the walk queue, lane heads are held by admission, the lanes are empty while the top holds a request for the
bank without a lane credit or with the request on its way (in flight), or the top holds none (empty). We
also counted the stops' input heads that wait for their core's quota and the port unit's S2M heads that
wait for a response slot or lose the bank's arbitration. The copy reaches into the design's hierarchy, so
it stays outside the repository, and the committed testbench is unchanged.

Cause and fix
-------------

The completion queue of each bank at the top filled during bursts of completions to one stop, and six slots
did not cover the credit loop of about six cycles. The bank's walk engine then stopped for completion
credit, its walk queue filled and L0 left responses in the response slots. The port unit's S2M queue heads
waited for those slots and held the other banks' responses behind them (25 words queued on average), lines
stayed in flight longer, cores met the quota of 32, and stops stalled until the banks ran out of new
requests.

Twelve completion slots per bank took most of that away. The stop queues went back from three entries to
two, because three did not raise the banks' busy share, and the 1,200 flops saved pay for the 1,224 of the
deeper completion queues. Each bank now gets 12 initial ``cpl_credit`` pulses. Both rows below already
include the bank's walk head queue of 8 entries instead of 4 (40 flops), which on its own had moved the
mean over seeds 1 to 24 from 1,977 to 1,984.

Idle cycles are per thousand bank cycles, quota waits per thousand stop cycles, S2M waits per thousand
port cycles; the figures are over seeds 1 to 18, RTL at the freeze.

.. list-table::
   :header-rows: 1

   * - Top
     - Mean (lowest)
     - L0 busy
     - Walk room
     - In flight
     - Empty
     - Quota waits
     - S2M waits, slot / arbitration
     - S2M queue
   * - stop queues 3, completion slots 6
     - 1,982.3 (1,948)
     - 99.16%
     - 2.30
     - 3.41
     - 2.47
     - 17.9
     - 179 / 198
     - 25 words
   * - stop queues 2, completion slots 12
     - 1,992.4 (1,982)
     - 99.65%
     - 0.64
     - 1.84
     - 0.93
     - 1.4
     - 51 / 152
     - 4 words

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
   * - before
     - 1948
     - 1978
     - 1989
     - 2004
     - 1994
     - 1996
     - 1956
     - 1995
     - 2017
     - 1972
     - 1982
     - 1954
     - 2011
     - 1970
     - 1980
     - 1981
     - 2000
     - 1955
   * - after
     - 1995
     - 1996
     - 1989
     - 1993
     - 1997
     - 1991
     - 1993
     - 1989
     - 1984
     - 2000
     - 1999
     - 1997
     - 1987
     - 1998
     - 1992
     - 1982
     - 1997
     - 1984

Tried and left out
------------------

All on seeds 1 to 9 with the same bank and port unit. A stop queue entry costs 1,200 flops over the sixteen
queues, a completion slot 204 flops over the four banks.

.. list-table::
   :header-rows: 1

   * - Change
     - Flops against the final top
     - Mean (lowest)
     - L0 busy
   * - stop queues 2, completion slots 6
     - -1,224
     - 1,979.3 (1,960)
     - 99.03%
   * - stop queues 4, completion slots 6
     - +1,176
     - 1,980.1 (1,961)
     - 98.86%
   * - stop queues 6, completion slots 6
     - +3,576
     - 1,977.1 (1,957)
     - 98.96%
   * - stop queues 3, completion slots 12
     - +1,200
     - 1,981.3 (1,956)
     - 99.40%
   * - stop queues 2, completion slots 8
     - -816
     - 1,989.0 (1,979)
     - 99.49%
   * - stop queues 2, completion slots 16
     - +816
     - 1,987.9 (1,978)
     - 99.45%

Deeper stop queues hold more requests that the quota already counts, and the quota waits grew with them
(41.6 and 83.4 per thousand stop cycles at four and six entries). In the partitions, 16 response slots per
bank instead of 8 (with 5-bit credit counters in the port unit) gave no gain once the completion queues were
deeper (busy 99.59% against 99.61% on seeds 1 to 9), so the interface keeps 8. Lanes of six entries in the
bank (648 flops) and returning a lane or response credit in the cycle of the take gave no gain either. The
port unit's input buffers do not limit the run: banks waited for a port-unit credit in at most 0.2% of
their pair cycles, and one more entry there would cost 1,008 flops.

Not reached or not checked
--------------------------

Seeds 9 and 18 read 1,984 and seed 16 reads 1,982, under 1,985. The remaining idle cycles are mostly the
request channel's latency when a bank's lanes run dry (in flight, 1.84 per thousand). The figure also moves
with the split between new and response lookups inside the window, by up to 1.5% either way with response
delays of 40 to 120 cycles, so one seed's figure says little about a change of a few lines per kcycle.
The random-line run (``+test=random``, seeds 2 to 5) went from 1,909 to 1,896 on average (lowest 1,885 and
1,878); it has no limit, and its idle cycles are the stops' head-of-line waits (empty, 35 per thousand).
All figures come from RTL simulation; the layout was not involved.

Stop pools with retry: idle lookup slots and the workload's length
------------------------------------------------------------------

The stop pools with retry completions (commit dbd080c) replaced the per-bank stop queues above, so we
measured the workload again. To see where the lookup slots go, ``tb/lst_idle_tb.sv`` wraps the bench
and reads every bank's L0 through hierarchical names. Sign-off's bench must not reach into the design,
so the wrapper stays out of ``tb/files.f`` and runs only from ``make workload-seeds``. In each cycle of
the window it counts a lookup (new, response or woken retry) or the first cause that applies:

.. list-table::
   :header-rows: 1

   * - Cause
     - Meaning
   * - burst
     - a response waits for room in the walk queue
   * - ready
     - a lane head is held back by its port's ready queue (port-unit credit)
   * - share
     - a lane head is held back by its port's retry-queue share or the no-fill queue
   * - onway
     - the lanes are empty and a request sits in the channel register in front of the bank
   * - arbit
     - the lanes are empty while a stop pool holds a request for the bank whose lane has a credit
   * - credit
     - the same, with no lane credit left
   * - empty
     - the top holds nothing for the bank

A request counts as held in a pool from two cycles after its mesh acceptance until the cycle before it
reaches the bank's pins. One that comes back as a retry completion never counts.

On the first bench for the new top every core of the workload sends all its lines to one CXL port
(core ``8 * stop + index % 8`` and port ``L[1:0]``). After one space retry the core's hold retries
every later request to that port until the resend is taken, and the mesh model kept sending them.
Those hold retries took the stop's one decision a cycle and its retry register, so ready fell and the
banks ran dry. Per thousand bank cycles, 8,000-cycle window, the four-state simulator:

.. list-table::
   :header-rows: 1

   * - Seed
     - Lines per kcycle
     - L0 busy
     - onway
     - arbit
     - empty
   * - 1
     - 1,793
     - 89.68%
     - 45.1
     - 24.7
     - 33.4
   * - 2
     - 1,758
     - 88.00%
     - 55.3
     - 31.3
     - 33.4
   * - 3
     - 1,737
     - 86.91%
     - 57.0
     - 35.2
     - 38.7
   * - 4
     - 1,766
     - 88.27%
     - 49.3
     - 29.5
     - 38.6

The other causes stayed under 0.1 per thousand. In the window of seed 1 each stop sent 1,052 to 3,498
hold retries against 0 to 76 space retries. The cause was the requester, not the tracker. The
interface asks a core to hold back new requests to a port while one of its requests there waits for a
resend, and the mesh model now does so, taking the next new request of another core meanwhile.

With that rule the runs still disagreed by 1.1% over eight seeds, and longer windows helped only
slowly. Up to 48,000 cycles some seeds ran whole windows without one idle slot (seed 5 read 2,000)
while the others lost 0.5 to 0.8% of their slots. At 64,000 cycles every seed lost some, and the eight
agree within 0.35% in Verilator. The run now streams 35,000 lines a stop and measures 64,000 cycles
after the same 2,500 of warm-up.

.. list-table::
   :header-rows: 1

   * - Window (cycles)
     - Lowest
     - Mean
     - Highest
     - Spread
   * - 8,000
     - 1,975
     - 1,986.2
     - 1,997
     - 1.11%
   * - 32,000
     - 1,982
     - 1,988.1
     - 2,000
     - 0.91%
   * - 48,000
     - 1,985
     - 1,990.4
     - 2,000
     - 0.75%
   * - 64,000
     - 1,983
     - 1,986.9
     - 1,990
     - 0.35%

What is left at 64,000 cycles is the top's supply. Per thousand bank cycles, Verilator:

.. list-table::
   :header-rows: 1

   * - Seed
     - Lines per kcycle
     - L0 busy
     - burst
     - ready
     - onway
     - arbit
     - empty
   * - 1
     - 1,988
     - 99.45%
     - 0.14
     - 0.05
     - 3.96
     - 1.30
     - 0.05
   * - 2
     - 1,989
     - 99.46%
     - 0.11
     - 0.02
     - 3.59
     - 1.43
     - 0.25
   * - 3
     - 1,988
     - 99.43%
     - 0.07
     - 0.05
     - 3.93
     - 1.41
     - 0.21
   * - 4
     - 1,984
     - 99.25%
     - 0.27
     - 0.06
     - 5.27
     - 1.80
     - 0.14
   * - 5
     - 1,983
     - 99.15%
     - 0.29
     - 0.07
     - 5.89
     - 2.00
     - 0.20
   * - 6
     - 1,990
     - 99.54%
     - 0.07
     - 0.03
     - 3.33
     - 1.07
     - 0.12
   * - 7
     - 1,984
     - 99.19%
     - 0.26
     - 0.10
     - 5.36
     - 2.16
     - 0.18
   * - 8
     - 1,989
     - 99.46%
     - 0.10
     - 0.03
     - 3.86
     - 1.29
     - 0.13

Share and credit were 0 in every seed. The banks and the port unit cost less than 0.4 slots per
thousand, so no change was made there. Most idle slots are onway, where a bank has emptied its
sixteen lane entries and the crossbar refills them one a cycle, or arbit, where the stop that holds
the bank's next request offers another bank (one offer a stop a cycle). On a copy of the RTL, pools of
16 entries gave a mean of 1,992.8 against 1,988.1 at 32,000 cycles and kept the spread at 0.65%, and
12 entries with three kept a port and none shared lost more (1,980.8), so we propose no pool change.

Figures by seed
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - per-bank stop queues, 8,000 cycles, Verilator
     - 1,995
     - 1,996
     - 1,989
     - 1,993
     - 1,997
     - 1,991
     - 1,993
     - 1,989
   * - stop pools, resends that do not hold back, 8,000 cycles, four-state simulator
     - 1,793
     - 1,758
     - 1,737
     - 1,766
     - 
     - 
     - 
     - 
   * - stop pools, hold-back, 8,000 cycles, Verilator
     - 1,997
     - 1,982
     - 1,989
     - 1,975
     - 1,988
     - 1,980
     - 1,990
     - 1,989
   * - stop pools, hold-back, 64,000 cycles, Verilator
     - 1,988
     - 1,989
     - 1,988
     - 1,984
     - 1,983
     - 1,990
     - 1,984
     - 1,989
   * - the same, four-state simulator (``make workload-seeds``)
     - 1,992
     - 1,989
     - 1,988
     - 1,999
     - 1,991
     - 1,988
     - 1,987
     - 1,987

The first row is the committed run on the frozen top. Over seeds 1 to 32 it read 1,952 to 2,016
(mean 1,991.9) in Verilator and 1,978 to 2,000 (mean 1,992.4) in the four-state simulator. The third
and fourth rows stream 7,750 and 34,750 lines a stop through a copy of the bench with the window as a
plusarg. The plain bench's seed 1, which sign-off reads, gives 1,989 at 64,000 cycles.

Not reached or not checked
--------------------------

The two simulators do not give the same figures for a seed, so the seeds are not the same runs in
both. In the four-state simulator seed 4 ran the whole 64,000 cycles without an idle slot (1,999), so
``make workload-seeds`` reads a spread of 0.60% and fails on its 0.5% rule, while every seed there is
within 0.45% of the mean and above 1,969. We did not find why some runs lock into a pattern without
idle slots. On seed 15 of the four-state simulator stop 0 ran out of its 35,000 lines at cycle 67,506,
before the window ended, so that seed fails: a stop can take more than its quarter of the lines, and
the stream needs more margin than half a line a cycle. The bench had been frozen for the sign-off runs
by then, so the margin was not changed, and seeds 1 to 8 and 16 to 18 are not affected. The workload run now takes 11.4 s of CPU in Verilator, and the twelve runs 32.3 s, on
the loaded machine. The random-line run was not measured again. The idle causes of the per-bank stop
queues in the section above came from a different private monitor, so the two sets of columns are not
the same split. All figures come from RTL simulation.
