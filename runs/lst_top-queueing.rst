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
