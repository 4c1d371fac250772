Tumbes-LST specification
========================

Tumbes-LST is the CXL.mem far-memory load-store tracker of the server
processor's memory complex. It takes loads, stores and prefetches from four
mesh stops, keeps one M2S transaction per 64-byte line in flight on one of the
socket's four x8 CXL ports, and returns a 64-bit completion header to every
requester once the S2M response for its line is back. Line data never passes
through the tracker, since it stays in the CXL controllers.

The block is built in ASAP7 for a 1.0 GHz core clock. It was first
estimated at about 111,000 placed cells, and it holds 48 SRAM macros in three
levels. The planned size after RTL freeze is the synthesized and placed cell
count of the release 1.1 run (runs/release-1.1.rst), with standard cells that
carry logic counted, and taps, filler and decap cells left out
(runs/cells.rst):

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contains
     - Cells, first estimate
     - Cells after RTL freeze, synthesized / placed
     - Macros
   * - ``lst_top``
     - the block itself
     - mesh ports, interleave decode, quota, bank hash, request and completion
       crossbars, channel registers, ring node, configuration, resets, spares
     - 13,000
     - 34,640 / 55,915
     - none
   * - ``lst_bank``
     - ``u_bank0`` to ``u_bank3``, all R0
     - line table, lookup pipeline, retry queue, waiter records, walk engine,
       ready queues
     - 20,000 each
     - 17,524 / 20,054 each
     - 8 ``fakeregfile_64x64``, 2 ``fakeram_256x64``
   * - ``lst_port``
     - ``u_port``
     - M2S header queues and credits, S2M header queues and routing to the
       banks
     - 18,000
     - 23,896 / 27,481
     - 8 ``fakeregfile_128x64``

The frozen design places 163,612 cells against the first 111,000, and three
things account for the difference:

* The top's stop entry pools took it from 18,200 to 34,640 synthesized
  cells. Each stop keeps a queue for every bank and CXL port, with retry
  completions, a hold register for each core and port and a slot kept for
  the oldest held request, so that a port out of credit stalls no other
  (Design review, DR-12 to DR-15). Placement then adds about 21,000 cells,
  mostly repair and hold buffers on the long wires between the west column
  and the channels, logic rebuilt by repair, and spare cells.
* The port unit's queue logic (credit counters, bypass, the paired S2M
  halves and the round-robin over banks) synthesizes to 23,896 cells, a
  third above its estimate.
* The way count moves only the banks, through their tag macros and tag
  compare. The banks are within their estimate at 8 ways, and no accepted
  way count brings the top or the port unit to theirs.

The cell ceilings of the sign-off limits are unchanged.

The ports, field formats and registers, and what a requester sees, are
fixed in :doc:`interface` and are not repeated here.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - core clock ``clk``
     - 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
   * - ring clock ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
   * - scan shift
     - 100 MHz
   * - clock uncertainty
     - 30 ps setup, 8 ps hold
   * - ``clk`` insertion delay and skew
     - 600 ps and 100 ps, flat over every register of the block
   * - mesh ports (north)
     - 500 ps input delay, 450 ps output delay
   * - CXL ports (south)
     - 400 ps input and output delay
   * - ring ports (west)
     - 4.5 ns input and output delay against ``ring_clk``
   * - throughput
     - 1,969 new lines per 1,000 cycles, for distinct lines however they
       spread over the banks
   * - request in to M2S Req out
     - 13 cycles at most without contention
   * - top outline
     - about 2.5:1, no channel wider than 12 um
   * - utilization
     - banks 52%, port unit 54%
   * - routing layers
     - partitions M1 to M5, top M1 to M7
   * - static IR drop
     - 3% per rail, at 4 mW per macro
   * - SLVT share
     - at most 32% of cells
   * - spares
     - 2% of cell area per level, every flop within 25 um of a spare cluster

Every port has a register next to its pin. Port delays are counted from the
mean clock arrival at the level's own registers, each taken midway between its
early and late arrival. For a partition these are its registers. For the top
they are the top's registers alone, without those inside the partitions,
because the top's sign-off and the chip see each partition through its timing
view. The flat timing check of all three levels takes the same top registers.
Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF.

Operation
---------

A request from a mesh stop is registered at the top, which decodes its CXL
port from the INTERLEAVE register, checks its core against the QUOTA register
and computes its bank from the line address ``L``. The top then places it in
the stop's entry pool, in the list for its bank and CXL port, or answers it
with a retry completion when its port has no free entry or its core is at
the quota. The request crossbar gives each bank one request a cycle,
round-robin over the stops, and the request crosses to the bank through a
channel register.

The bank keeps a table of the lines it has in flight. A load to a line that
is not in the table allocates an entry, writes a waiter record for the
requester and queues a MemRd header for its CXL port. The header goes to the
port unit, which queues it per port and sends it when the controller has
given a Req credit. When the DRS comes back, the port unit routes it to the
bank named in its tag. The bank frees the entry, and its walk engine reads the
line's waiter records one a cycle and sends a completion header for each. The
completion crossbar at the top returns it to the stop that sent the request.

A second load to the same line, arriving while the MemRd is outstanding,
joins the waiter list and sends nothing to CXL. A store to a line with no
entry allocates it in the WRITE state and sends a MemWr on RwD, carrying the
write-buffer index of its data in the controller. The NDR completes it.

For example, take a load to ``L = 0x12_3456_789A``. The folded bits of
``L[39:8] = 0x1234_5678`` give fold2 = 2 and fold6 = 59, so the bank is
``2 ^ 2 = 0`` and the set is ``L[7:2] ^ 59 = 38 ^ 59 = 29``. If way 3 of set
29 is the first free way, the MemRd carries the M2S tag
``{bank 0, set 29, way 3} = 0x1D3`` and the DRS with that tag goes straight
back to bank 0, set 29, way 3 without a search. Consecutive lines rotate over
the four banks, and a 4 KB stride still spreads over the sets, because both
the bank and the set fold in the upper address bits.

Throughput
~~~~~~~~~~

The four x8 CXL ports carry 126 GB/s, and this rate sets the clock.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - lines a second
     - 126 GB/s / 64 B
     - 1.969 G
   * - lines a cycle at 1.0 GHz
     - 1.969 G / 1.0 GHz
     - 1.969 (1,969 per 1,000 cycles)
   * - lookups a cycle needed
     - one request lookup and one response lookup a line
     - 3.94
   * - lookups a cycle available
     - four banks at one lookup a cycle
     - 4.0 (2.0 lines a cycle, 1.6% headroom)
   * - M2S headers a cycle on one CXL port
     - 1.969 / 4
     - 0.49, against 1 a cycle
   * - lines in flight at 8 ways
     - 4 banks x 64 sets x 8 ways
     - 2,048, which covers a round trip of 2,048 / 1.969 = 1,040 cycles

The target holds for distinct lines however they spread over the banks,
random lines among them, since the ports' 126 GB/s does not depend on the
addresses. The headroom of 1.6% counts distinct lines only, since every retry
and every woken retry takes a lookup of its own. Eight ways are planned and 4 to
12 are accepted (1,024 to 3,072 entries) with throughput unchanged. The waiter
records (512 a bank) still cap the lines in flight at 2,048, because each
allocating request holds one.

Note that the quota also limits the lines in flight. At the reset value of 16
the 32 cores can have 512 requests outstanding, which sustains 1.969 lines a
cycle only while the far memory answers within 512 / 1.969 = 260 cycles.
Software raises QUOTA for a slower memory (63 allows 2,016 requests).

Latency
~~~~~~~

A request that meets no contention reaches the M2S output in 12 cycles,
against the limit of 13.

.. list-table::
   :header-rows: 1

   * - Step
     - Level
     - Cycles
     - Total
   * - mesh input register, then decision: interleave decode, bank hash,
       hold, quota and pool checks
     - top
     - 2
     - 2
   * - entry pool, request crossbar, channel register
     - top
     - 1
     - 3
   * - bank input register and lane (bypassed when empty)
     - bank
     - 1
     - 4
   * - L0: pick, set index to the eight tag macros
     - bank
     - 1
     - 5
   * - L1: tag compare, merge-or-allocate pick, way update
     - bank
     - 1
     - 6
   * - L2: waiter record write, header into the port's ready queue
     - bank
     - 1
     - 7
   * - bank output register, channel register
     - bank, top
     - 2
     - 9
   * - port unit input register, bank arbitration, queue write or bypass
     - port
     - 2
     - 11
   * - M2S output register
     - port
     - 1
     - 12

Every crossing between partitions and channel registers runs on credits. A
registered ready would reach the sender three or more cycles late, so the
sender counts the receiver's free entries instead, as described in
:doc:`interface`, section Credits and the ready signals.

The bank
--------

Line table
~~~~~~~~~~

The table has 64 sets of 8 ways. Each way is one ``fakeregfile_64x64`` with
one word a set, so a lookup reads all eight macros at one set address and
writes at most one of them. An entry word holds valid, the state (READ or
WRITE), the store-waiting flag, the 32-bit tag ``L[39:8]``, the CXL port and
the 9-bit head of the line's waiter list. The rest of the 64 bits are spare.
The bank rebuilds ``L`` from the tag, the set and its own bank number when it
builds an M2S header.

The set is ``L[7:2] ^ fold6(L[39:8])``, which the bank computes itself. The
top computes the bank number, and both folds are given in :doc:`interface`,
section Request handling.

Lanes and the L0 pick
~~~~~~~~~~~~~~~~~~~~~

Requests wait in four lanes, one for each CXL port, of 4 entries each. The
top holds one credit for each lane entry, and ``req_credit[p]`` returns one
when lane ``p`` frees an entry.

The bank starts one lookup a cycle. L0 picks, in this order:

1. an S2M response from the bank's response queue,
2. the oldest woken retry that passes admission and has no older entry for the
   same line still asleep in the retry queue,
3. a new request from the lanes, round-robin over the lanes whose port passes
   admission.

A lookup for CXL port ``p`` is admitted when port ``p``'s ready queue has more
free slots than there are port-``p`` request lookups in L1 and L2, since each
of them may push one M2S header. A new request also needs more free slots in
port ``p``'s share of the retry queue than there are new port-``p`` requests in
L1 and L2, since each of them may enter the retry queue. A woken retry keeps
its own slot, so it needs none. A prefetch, new or woken, also needs a free
slot in the no-fill queue beyond those that the prefetches in L1 and L2 may
take. A response is picked only while the walk engine's head queue has a slot
beyond those that the responses in L1 and L2 may take.

Lookup outcomes
~~~~~~~~~~~~~~~

L1 compares the eight tags after the bypass and picks the hit way or the
first invalid way. A request lookup has one of these outcomes:

.. list-table::
   :header-rows: 1

   * - Request
     - Finds
     - Outcome
   * - load or prefetch
     - no entry, a free way, a record available
     - allocate READ, queue MemRd, write one waiter record as the list head
   * - load
     - READ, store waiting clear, a record available
     - join: the new record becomes the head and points at the old head
   * - load
     - READ with store waiting, or WRITE
     - retry, cause line
   * - store
     - no entry, a free way, a record available
     - allocate WRITE, queue MemWr on RwD, write one waiter record
   * - store
     - READ, store waiting clear
     - set store waiting, retry, cause line
   * - store
     - READ with store waiting, or WRITE
     - retry, cause line
   * - load or store
     - no entry, no free way
     - retry, cause set
   * - prefetch
     - any entry, or no entry and no free way
     - no-fill completion
   * - load that would join, or any request that would allocate
     - no record available for its port
     - retry, cause record

A record is available for port ``p`` when the free map has one and port ``p``
holds fewer records than the RECORDS register allows (reset 128), so one
stalled port never takes them all.

The store-waiting flag keeps a load that arrives after a store from joining
the read ahead of it, so that the load sees the store's data.

Same-line order
~~~~~~~~~~~~~~~

A request, new or woken, never overtakes an older request to the same line
that is retrying or queued for retry. L0 compares each new request's line
with every retry-queue entry and with the request lookups in L1 and L2 that
are retrying. On a match the new request retries with cause order and queues
behind the older one, whatever it would have found in the table. Prefetches
are compared too, so a prefetch never completes as a no-fill ahead of an
older request to its line.

The L1 and L2 compare closes a hazard that the queue compare alone misses. A
store to line X retries in L1 for want of a record while a load to X sits in
L0. The store is not in the queue yet, and the record that frees a cycle later
would let the load allocate ahead of it. :doc:`protocol_model` shows the
same hazard with a prefetch that completes as a no-fill ahead of an older
load.

Retry queue and wake-ups
~~~~~~~~~~~~~~~~~~~~~~~~

The retry queue has 16 entries, in arrival order, each with its cause and an
awake flag. Four entries are reserved for each CXL port, so a stalled port can
fill only its own four. A woken retry keeps its entry while it is in the
pipeline and gives it up when its lookup ends in anything but another
retry.

.. list-table::
   :header-rows: 1

   * - Cause
     - Wakes on
   * - line, set
     - a response lookup to its set
   * - record
     - a waiter record freed by the walk engine, of any port
   * - order
     - no older entry for its line left in the queue

A request enters the retry queue at L2, and a response lookup wakes in its
L1 cycle. That wake-up also reaches a retry of cause line or set that enters
the queue in the same cycle. Without this a request that retries while a
response to its set is one stage behind it would sleep past the only event
that can wake it. In the same way, a request that retries for want of a
record in the cycle in which a record is freed enters the queue awake. A
woken retry takes its lookup again and, if it retries once more, goes back to
sleep in its own slot with the new cause.

The record wake-up goes to every port, not only to the port that freed the
record. RECORDS may be set up to 256, so two ports can hold all 512 records
while a third holds none, and a retry of that third port would never see a
record of its own port freed.

Response lookup
~~~~~~~~~~~~~~~

An S2M response carries the M2S tag ``{bank, set, way}``, so the port unit
sends it to its bank and the bank reads the entry directly. A DRS that finds a
READ entry, or an NDR that finds a WRITE entry, hands the entry's list head
and the response's error bit to the walk engine and clears the entry in the
same write. A response that finds no valid entry, or an entry in the other
state, is dropped and has no other effect in A0.

Bypass
~~~~~~

The tag macro returns the old word for a read in the cycle in which the same
set is written. A lookup that reads set ``s`` in L0 while the lookup ahead of
it writes set ``s`` in L1 would therefore see stale ways. L1 takes the way
just written from a one-entry bypass register when the sets match.

Waiter records and walk engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A waiter record holds the next pointer with an end marker, the mesh stop, the
core, the request id, the opcode and the write-buffer index of a store.
Records 0 to 255 sit in one ``fakeram_256x64`` and 256 to 511 in the other.
The allocator takes free records from a 512-bit map in flops and prefers the
macro that the walk engine is not reading. The record macros are
single-port, so when the only free record is in the macro being read, the L2
write takes the macro and the walk engine waits a cycle.

The walk engine takes list heads from an eight-entry head queue, reads one
record a cycle, sends one completion header, frees the record and follows the
next pointer to the end marker. Lists grow at the head, so merged loads
complete in the reverse of their arrival order, which :doc:`interface` leaves
free. Prefetch no-fill completions are made at L2 and wait in a four-entry
no-fill queue. They share the completion output with the walk engine and go
first. The output runs on ``cpl_credit`` from the top.

Ready queues
~~~~~~~~~~~~

M2S headers wait in four ready queues, one for each CXL port, of 4 entries
each. The bank sends one header a cycle to the port unit, round-robin over
the ports that have a port-unit credit (``m2s_credit[p]``). A port out of
credit therefore holds only its own ready queue and its own lane.

Critical loop
~~~~~~~~~~~~~

The path from the tag macro outputs through the bypass mux, the tag compare,
the merge-or-allocate pick and the way update back to the macro write pins
and the bypass register must close in one cycle, because the next lookup to
the set must see its result. The tag macro has only a typical view, so
sign-off derates it by 10%. Each way's write enable also opens that macro's
write clock gate (section Macro clock gates). The gate sees its clock earlier
than the macro does, by its own delay, so the loop ends at the gate's enable.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 1000
   * - setup uncertainty
     - -30
   * - macro clock to output, 218 typical with 10% derate
     - -240
   * - setup at the write clock gate's enable, ICGx5 in LVT at SS
     - -53
   * - the gate's clock ahead of the macro's, by the gate's own delay
     - -60
   * - clock derate
     - about -10
   * - logic and wire, derated
     - 607
   * - logic and wire before their 5% derate (607 / 1.05)
     - 578
   * - slack kept for the B0 allocate change
     - -120
   * - A0 logic and wire, derated
     - 487
   * - A0 logic and wire before derate (487 / 1.05)
     - 464

A0 keeps at least 120 ps of sign-off setup slack on every endpoint that the
allocate term reaches (the way write enables, the entry write data, the bypass
register and the M2S issue). The B0 count of free ways takes about 20 gates in
six levels and arrives 100 to 250 ps after the hit vector, so less slack would
force a resize that the ECO does not allow. Synthesis keeps the eight
post-bypass valid nets (``l1_way_valid``) and the allocate net
(``l1_allocate``) by name, so that the ECO can find them.

Synthesis and layout hold the reserve with a maximum delay on those
endpoints, at least 120 ps short of the period, in a constraint file of their
own. Sign-off does not read it, so it times the full period and reports the
slack that is kept. A trial of the count on the routed A0 bank checks the
reserve before RTL freeze, and its run record gives the slack before and
after.

The port unit
-------------

Each CXL port has one ``fakeregfile_128x64`` for M2S Req and RwD headers and
one for S2M NDR and DRS headers. Headers from each bank wait in a four-entry
input buffer of the port, which returns ``bankK_m2s_credit[p]`` to bank K for
every header that leaves it. A round-robin arbiter moves one header a cycle
from the four buffers into the port's path. A header goes straight to the
output register when nothing of its channel is queued and the controller has
given a credit for that channel, and otherwise into the queue. The M2S macro
holds the Req queue in words 0 to 63 and the RwD queue in words 64 to 127, so
RwD headers keep moving while Req headers wait for credit.

S2M headers are 32 bits, so an NDR and a DRS that arrive on one port in the
same cycle are written as one 64-bit word, with a valid bit for each half in
flops. The read side passes one header a cycle to the banks and returns one
S2M credit of the header's kind to the controller for each one. Each bank
takes one response a cycle, round-robin over the four ports. Responses never
wait for the request path, so a port out of M2S credit never blocks a
response.

The top
-------

The top registers each mesh request, decides in the next cycle whether to
accept or retry it, and keeps the accepted ones in the stop's entry pool until
the request crossbar sends them to their banks. A stop never lowers its ready
because one CXL port or one core cannot take more, since the mesh has one
ready a stop and a stalled port would otherwise stop every port's requests.
A request that cannot be taken is answered with a retry completion instead,
and its core sends it again. The rules that a requester and the testbench see
are in :doc:`interface`, section Acceptance and retry, and are not repeated
here.

Decision stage
~~~~~~~~~~~~~~

The stop's input register holds two requests (a head and a skid entry),
because the mesh ready is a register. In the cycle after a request reaches the
head we decode its CXL port from INTERLEAVE, hash its bank, and check, in one
stage, its hold, its core's count against QUOTA and the free entries of its
port. The same stage writes the outcome: the pool entry and list link of an
accepted request with the count update, or the retry completion with the
ticket and hold update. All three causes are decided from the state that the
stage is about to change, so a retry never touches the count and every request
that the count holds has been accepted.

A core belongs to the stop ``core[4:3]``, so each stop keeps counts and holds
for eight cores only. That keeps the hold table at 32 entries a stop instead of
128, and it takes the cross-stop compare out of the quota check: no two
decisions in one cycle can touch one count.

Entry pool and lists
~~~~~~~~~~~~~~~~~~~~

Each stop has 12 pool entries of 73 bits (line, opcode, core, id and
write-buffer index) and 16 linked lists over them, one for each bank and CXL
port. A list has a head, a tail and a valid bit, and each entry has a 4-bit
next pointer. A free map picks the lowest free entry for the next accepted
request. Each entry's data and its next pointer sit behind clock gates that
open only when they are written, so an idle pool draws no clock power beyond
the gates.

Each CXL port counts the entries its requests hold, and a port may take one
of its 2 kept entries or one of the 4 shared ones. A port out of credit can
therefore fill at most 6 entries of a stop, and the other ports keep 2 each.

Request crossbar
~~~~~~~~~~~~~~~~

A stop reads at most one entry a cycle. Four read ports on a 12-entry pool
would cost four 12-to-1 multiplexers of 73 bits a stop, about 13,000 cells
over the four stops, for a rate that the stop cannot feed, since it takes at
most one request a cycle from the mesh. In each cycle a stop offers one list
whose lane in its bank has a credit. A two-bit phase counts the cycles, and
stop ``s`` looks for a bank from bank ``phase + s`` upwards, so the four stops
start from four different banks and a bank with work at every stop gets one
offer without a collision. Within the bank the stop takes its ports
round-robin. Each bank takes one of the offers for it, starting from the stop
whose turn it is, into its channel register, and a stop whose offer is not
taken offers again in the next cycle. Lane credits are counted at the top for
each bank and port, as before.

Completion crossbar and retry completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The completion crossbar gives each stop one completion a cycle, round-robin
over the banks, from a twelve-entry queue for each bank that the bank fills on
credits. Each stop also has one retry register, filled by its decision stage,
which uses the stop's two-entry output buffer only in cycles that no bank
completion wants. A stop that runs at full rate accepts half a request a cycle
and may retry as many, so retries that took turns with the banks would take
the output from the completions that lower the quota and keep the walk
engines going. Only a decision that retries waits for the retry register, so
a busy output slows a stop's retries but not its accepts, and the stop's ready
falls only when the mesh stops taking completions. The quota count falls one
cycle after a bank completion leaves on the mesh, never for a retry
completion. Pipeline registers for the far banks sit in the channels, since
the top cannot place cells over a partition.

The completion queue depth was set by a queueing run of the workloads. With
six entries, a burst of completions to one stop stopped the walk engines for
want of credit, the response lookups then waited for walk-queue room, and the
quota soon held the stops back, so the queue was doubled.

Pool sizes
~~~~~~~~~~

We size the kept entries from the round trip of a retry. We assume a mesh
round trip of 20 cycles from the completion pins back to the request pins,
which with the top's own cycles (input register, decision, retry register and
output buffer) makes about 24 cycles from one decision to the decision of the
resend. A kept slot can stand idle for that whole time. Meanwhile the port's
other kept entry must carry the port's share of the stop. That share is
2 / (4 x 4) = 0.125 requests a cycle in normal traffic and 2 / (4 x 3) = 0.17
while one port is stalled, and an entry is held 1 to 5 cycles between its
decision and the crossbar's send, so one working entry carries up to
0.2 requests a cycle. With a single kept entry a port would be shut for the
whole round trip after every retry, one request in 24 cycles against the 4
that it needs, so each port keeps two.

The four shared entries let one port take up to six when a stop's traffic
bunches on it, for example with random lines. The queueing run of the entry
pools (run records, "lst_top: stop entry pools, retries and the crossbar")
set the total. Eight entries a stop fell far under the throughput target, ten
fell under it on two seeds of eighteen, and twelve held it, with 1,975 to
1,999 lines per kcycle in the workload run and a mesh that resends after 20
cycles. Because a stop now retries what it cannot take instead of lowering its
ready, a saturated workload retries about one request for every two that it
accepts, and the pool must bridge the round trip of those retries.

Area
~~~~

A stop's own state is 1,925 flops, counted in the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops a stop
   * - pool data, 12 x 73
     - 876
   * - next pointers, list heads, tails and valids, free map, port and
       shared counts, port round-robin
     - 242
   * - holds, 32 x (set, two 6-bit tickets, two space bits)
     - 480
   * - kept slots, with their round-robin
     - 48
   * - counts and kept units of quota, 8 cores
     - 72
   * - retry register, valid and 43 bits
     - 44
   * - input register (2 x 80 bits) and ready
     - 163

Before any RTL we estimated 1,812 flops a stop against 816 at the freeze
(per-bank queues of two 75-bit entries), and about 28,000 cells and
4,800 um2 for the top. Synthesis of the RTL at the slow corner gave more,
mostly in the multiplexers of the pool read and the hold table:

.. list-table::
   :header-rows: 1

   * - Top
     - Cells
     - Flops
     - Area (um2)
   * - at the freeze
     - 18,229
     - 7,524
     - 3,058
   * - with the entry pools
     - 34,640
     - 12,014
     - 5,391

The count is within the locked limit of 1.5 x 26,000 cells. At the freeze the
top's own cells took 4,688 um2 when placed, in the west column of about
121 x 84 um above the port unit and in the channels, and at the same growth
the new top needs about 8,300 um2. The top's final of 15:14 UTC on this RTL
kept the freeze outline of 492.0 x 193.6 um, with 8,487 um2 of standard cells
at 80.2% utilization of the core, so the pools fit without the 2% that the
die-area goal allows. The sign-off command's slack check on that final gave
+8.1 ps of setup and +5.4 ps of hold slack (run records, "lst_top: relayout
with the stop entry pools").

Timing
~~~~~~

At SS a level of logic costs 20 to 25 ps. The decision stage starts from the
input head register. The port decode (a shift by the granule and a select)
runs beside the hold and space checks, which are made for all four ports at
once and selected by the decoded port last, and beside both quota compares
(at QUOTA and at QUOTA - 1). The accept then fans out to 12 entry gates, 16
lists, the counts and the hold table. The pool read path runs from the lane
credits through the offer, the head pointer select, the 12-to-1 entry
multiplexer and the bank's choice of stop to the channel register.

Three structures keep these paths short. The input register's clock gates
open whenever new data may load, and the load itself is a plain enable behind
them, because it depends on the decision, which arrives too late for a gate's
enable. The shared pool entries in use are counted in a register of their
own, so that the free flags of a port come from registers through a few
levels only. The lane credit counters keep their nonzero flags in registers
too, and the send of a cycle only selects between values made ahead of it,
because it closes a loop through every stop's offer and the bank's pick.

The top is synthesized at the high effort, since the normal effort left
these paths up to 9 ps short in the layout estimate. At the high effort the
worst path of the top's own logic in that estimate has 3.2 ps of slack, from
the input head register through the decision into a list head. The worst
path of the netlist is the port unit's ``cxl_rwd_valid`` outputs at -16.2 ps,
a wire from the partition's pin to the top's pin whose estimate grows with
the top's area. None of this includes the placement, which decides.

The ring node decodes ring packets for the tracker (node 6'h15). It writes a
configuration register, or reads one, through a request and acknowledge
handshake into the core domain, with two-flop synchronizers on both sides.
The packet and register formats are in :doc:`interface`, sections
Configuration ring and Registers.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns
     - everything but the ring node
   * - ``ring_clk``
     - 10.0 ns, asynchronous to ``clk``
     - the ring node, and in B0 the synchronizer of the no-entry flag

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks timed at
   * - func
     - 0
     - their own periods
   * - shift
     - 1 while shifting, free in the constraints
     - 10 ns, both

The partitions have ``clk`` only. The constraints are in ps and fF. Func
holds ``scan_en`` at 0 by case analysis. Shift holds no port constant, so
that ``scan_en`` is timed, rising and falling, to every scan flop and clock
gate that it reaches, within its input budget of 2 ns at the top and 600 ps
at a partition pin. The layout repairs hold in shift on the routed database
as a stage of its own, since the earlier stages repair in func, where
``scan_en`` is constant.

Both resets are active low and asynchronous at the pins. Each goes through a
two-flop reset synchronizer in its own domain. Every other flop has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The top
sends each partition a registered ``rst_n``, which the partition registers
again at its pin, so the partitions enter and leave reset two cycles after
the top.

A core-domain reset alone resets the top's core logic, the banks and the port
unit, together with the CXL controllers' CXL.mem transaction reset. Requests
in flight are abandoned and no response to an old transaction arrives
afterwards. The tag macros keep their contents through a reset, so after
release each bank writes zero into sets 0 to 63 of all eight tag macros, one
set a cycle, and then raises ``sts_ready``. Until then it takes no request and
returns no lane credit and no response slot. The waiter records need no
clear, because a record is always written before it is read.

The port unit starts its M2S credit counters from zero and raises
``cxl_lst_ready`` once every bank has cleared. It grants its S2M credits when,
in addition, the controller's ``cxl_ctl_ready`` is high. The configuration
registers reset too, and CONTROL.enable keeps the mesh ports closed until
software programs the tracker again.

The ring node keeps running through a core reset. It abandons an access that
is in its handshake when the core domain enters reset, and passes that packet,
and any packet for it that arrives during the reset, on with done clear. The
node sees the core reset through a synchronizer, which is why ``rst_n`` has a
minimum width in ``ring_clk`` cycles.

A ring-domain reset alone resets the ring node and its side of the handshake.
An access in flight is lost, although a write may already have reached its
register. Packets that arrive during the reset, or just after it, are lost or
passed on with done clear
(:doc:`interface`, section Resets). The core domain and its traffic are
untouched.

The port-visible behaviour of both resets is given in :doc:`interface`,
section Resets.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro clock pin has a clock gate of its own in the SRAM wrapper, because
the macros draw nearly all of their power at their clock pins in every cycle
that the pin toggles, whether they are accessed or not. The gate opens on
exactly the enable of its port:

.. list-table::
   :header-rows: 1

   * - Macro
     - Pin
     - Gate enable
   * - tag macro (``lst_tag_ram``)
     - ``rclk``
     - read enable, a lookup in L0
   * - tag macro
     - ``wclk``
     - write enable, the way update in L1 or the table clear
   * - record macro (``lst_record_ram``)
     - ``clk``
     - chip enable, an L2 write or a walk read
   * - port queue macros (``lst_queue_ram``)
     - ``rclk``, ``wclk``
     - read enable, write enable

The macros' models honour their enables, and every read data word is used
only in the cycle after its read, while the macro holds it. A gated clock
therefore changes no stored word and no read value, and nothing at the ports
changes. The tag macros' write enable includes the 64-cycle table clear after
a core reset, so the clear writes every set as before. The gate is
``lst_clock_gate`` with its macro variant (ICGx5 in LVT, 58 ps into a macro
pin at SS with a 72 ps slew), placed beside the pin. An ICGx1 would need about
200 ps and give a 400 ps slew there.

In shift, ``scan_en`` opens every gate, so the macros are clocked in every
cycle and their enables follow whatever the chains hold. Their contents are
therefore undefined after shift. A core reset is needed before functional
use, and its table clear and the rule that a record is written before it is
read make that safe. A ring-domain reset does not reach the macros.

Each wrapper checks in simulation that its gate is open in every cycle in
which its macro's enable is high. The project's gate check compares the
toggle rate of each macro clock pin in the workload run on the routed
netlists with the duty of its enable.

Floorplan
---------

Areas
~~~~~

The sizes below are estimates from the planned cell counts. The
first synthesis replaces them, the run records give the figures of each
netlist, and the outline joins the limits at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Level
     - Std-cell area
     - Macro area
     - Utilization
     - Core area
   * - bank
     - 3,500 um2
     - 3,277 um2
     - 52%
     - 13,000 um2
   * - port unit
     - 2,830 um2
     - 2,247 um2
     - 54%
     - 9,400 um2
   * - top logic
     - 2,500 um2
     -
     - about 35%
     - 7,500 um2

The bank's cell area counts 25% of its 20,000 cells as scan flops at 0.36 um2
(``SDFHx1``). Its macro area is eight tag macros of 8.36 x 28.0 um and two
record macros of 16.72 x 42.0 um, 1,873 + 1,404 = 3,277 um2. The port unit's
is eight macros of 8.36 x 33.6 um. The core area is the sum of cell and macro
area over the utilization, for example (3,500 + 3,277) / 0.52 = 13,030 um2 for
the bank.

Outlines
~~~~~~~~

The floorplan scripts size each partition from its synthesized netlist. The
cell area, with the growth from swapping flops for scan flops, is multiplied
by 1.05 for tap cells and repair buffers, the macro area is added, and the sum
is divided by the target utilization. One side of each partition is fixed by
its macros and the other follows from that area:

* The bank's height is 163.08 um, set by its macro column (see below), and
  its width follows. With the estimated areas this is
  (3,500 x 1.05 + 3,277) / (0.52 x 163.08) = 82 um.
* The port unit's width is four slots of 29.8 um, one a CXL port, each
  holding two 8.36 um macros with their 2 um halos and a 9 um wiring strip
  between them, 119.2 um in all. Its height follows, 81 um with the estimated
  areas.

Die and channels
~~~~~~~~~~~~~~~~

The four banks stand side by side in the east. The west column is as wide as
the port unit and holds the port unit in the south-west corner, under the
top's own logic. A 12 um channel separates the port unit from bank 0 and each
bank from the next, and a 12 um channel runs along the north edge and
another along the south edge. Each partition has a 1.08 um margin around its
core, and the top 2.16 um.

The die width is therefore the port unit's width plus four times a channel
and a bank, and its height is a bank plus two channels. With the estimated
areas that gives about 510 x 194 um, or 2.6:1. Each micron of bank width
adds four microns to the die, so the bank decides the aspect ratio. The die
stays at 2.5:1 while a bank's core is at most about 75 um wide, which is a
placed cell area (with scan growth) of at most about 2,970 um2 at 52%.

Requests enter on the north edge above the top's logic, where the stops'
input stages are fenced in a band along the edge so that each stop's valid
reaches all of its head registers within the west column, run east along the
north channel and drop into each bank's north edge. M2S headers leave each
bank's south edge, run west along the south channel to the port unit's east
edge and leave on the south edge below it. S2M headers take the south channel
the other way, and completions return along the north channel.

A partition's input arrives 600 ps after the clock and its output must leave
by 400 ps. Every crossing goes through a register of the top, so the top has
about 600 ps for wire and buffers on each side of it.

Inside the partitions
~~~~~~~~~~~~~~~~~~~~~

In a bank the tag macros form two columns of four along the west and east
edges, mirrored so that their pins face the centre. A record macro closes each
column at the north end, near the walk engine and the completion pins. A
column is 4 x 28 + 42 = 154 um tall, which with a band of rows between the tag
and record macros sets the bank's height of 163 um. The
loop logic sits in the centre between the eight tag macros. Macros keep 2 um
halos on their pin sides and sit flush with the core edge elsewhere.

The port unit places its eight macros along its north edge as four pairs,
one pair for each CXL port above that port's pins. The M2S queue sits on the
west side of the slot and the S2M queue on the east side, with their pins
facing the strip between them. The bank pins are on the east edge below the
macros.

Pins on north and south edges of a partition are on M5 and pins on east and
west edges on M4, since M5 is vertical and M4 horizontal in ASAP7. Every
partition port is registered inside the partition next to its pin.

Clock tree
----------

The clock enters at the south-west corner with the ring clock, while the banks
fill the east, so most of the insertion cap is wire. The top's tree runs a
trunk east along the south channel to each bank's clock pin in the middle of
its south edge, and north through the west column. With the estimated areas
bank ``b``'s clock pin is about 178 + 96b um from the west edge, so the trunk
to bank 3 is about 470 um long. The trunk runs on M6 and M7 with a
double-width, double-space rule, and the router keeps it there: the clock
layers of the top are M6 and M7, which reach every clock net that drives no
register. The tree builder is given those layers before it builds, since it
plans the trunk's delay on the layers that it will be routed on, and the
top's leaves span at most 40 um.

Insertion delay must stay under 600 ps and skew under 100 ps over every
register of ``clk``, counted flat across the levels. The banks' own trees
therefore have to match each other, and the trunk balances the near banks to
the farthest one. The 88 macro clock pins behind their gates count as sinks
too.

Inside a partition each macro clock gate hangs two buffer stages above the
nearest register leaf, since the gate drives its macro pin in about the time
of two tree buffers (58 ps at SS). The macro pins then arrive with the flops
of their leaf.

The tree builder balances on placement estimates of the wires. With the
trunk left free to use M4 and M5, the top's registers came 30 to 80 ps later
on the global routes than estimated, and the partitions, whose registers the
tree builder sees through their timing views, 26 to 50 ps ahead of the top's
own registers. With the trunk held to M6 and M7 the routed arrivals of the
top's registers fall within 29 ps of each other (5th to 95th percentile).
The route stage still trims the partitions' clock pins on the global routes:
each partition's views carry the mean latency of its own registers, and
buffers go ahead of a partition's clock pin until its mean arrival meets that
of the top's registers. The top's own branches are left as the tree built
them.

Power
-----

Each macro is counted at 4 mW, which is 40 mW a bank, 32 mW for the port unit
and 192 mW over the 48 macros. Static IR drop is checked at the typical
corner. Drops in the partition grid and in the top grid add, so the 3% limit
is shared out: 1.0% inside each partition and 2.0% at the top. At 0.7 V this
is 7 mV and 14 mV.

The partitions use M1 to M5: M1 and M2 rails, and M5 straps that join the
macros' M4 pins. The top uses M1 to M7 and reaches the partitions from its M6
and M7 straps. The top's supply sources are points on its M7 straps on a 50 um
grid.

Spares
------

A flow step places spare clusters after global placement. A cluster contains
one each of NAND2, NOR2, AOI22, OAI22, AO22, XOR2 and MAJ, two inverters and a
scan flop, with its inputs tied low by a tie cell, about 1.4 um2 in all. ASAP7
has no mux cell, so AO22 takes its place. Each cluster's flop is clocked like
the flops around it, so the clusters near the ring node carry ``ring_clk``
flops. All spare flops are on scan chains.

The clusters add up to 2% of each level's cell area. With the planned areas
that is about 70 um2, or 50 clusters, in a bank, 57 um2 (40 clusters) in the
port unit and 50 um2 (36 clusters) at the top. The clusters sit on a square
grid, one at the middle of the flops of every square that holds any. A point
at the centre of a 35 um square is within 35 / 1.414 = 24.7 um of all of it,
so the distance alone would allow about that pitch. The area allows a finer
grid, and the flow narrows the pitch until every flop is within 25 um of its
cluster and the clusters fill their share. At the top the flops, and so
the clusters, follow the channel registers along the channels.

The bank also keeps a dedicated group for the B0 allocate change within 10 um
of the merge-or-allocate logic: 8 NAND2, 6 NOR2, 4 AOI22, 4 OAI22 and
inverters, in the fastest threshold voltage that the SLVT limit allows.

Model checking
--------------

Two small Murphi models check the bank's rules for ownership, data, order and
deadlock (``make model``). One works at the level of messages, the other runs
the lookup pipeline cycle by cycle with the bypass and the admission counts.
Their sizes, run figures and what they leave out are in :doc:`protocol_model`.

The models found two wake-ups missing from the first rules, both now part of
the rules above. An order retry that woke only on its older entry's events
could be left asleep once that entry had allocated, so it now wakes as soon as
no older entry for its line is left. A record retry could miss a record's free
by one cycle, so it now enters awake in that case. They also showed that the
bypass register, the retry-queue compare and the compare with the retrying
lookups in L1 and L2 are each needed, since a copy without any one of them
fails.

The models also fixed points that the first rules left open: the wake-up in
the response's L1 cycle, a woken retry's slot, the compare for prefetches, the
walk-queue admission of responses and the no-fill queue's admission and
priority. The bank section above states each of them.

Bounds checked by the testbench
-------------------------------

A few testbench checks wait a bounded time for something the rules promise,
or hold a throughput to a floor. This section derives each bound from the
pipeline and queue sizes above, so that a check fails on a fault and not on
ordinary queueing. The runs and the response delays they use are in
:doc:`testbench`.

Wake-up of a record retry
~~~~~~~~~~~~~~~~~~~~~~~~~

When the walk engine frees a record, a load waiting for a record of that
port must go out as a MemRd within 30 cycles of the completion that freed it.
The completion leaves the mesh pin at least three cycles after the free (bank
output register, channel register, completion queue and stop output), so the
bound counts from a point that is already late.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - wake-up, and L0 pick of the oldest woken retry (no response waits)
     - 1
   * - L0 to the M2S output register (rows L0 to M2S of the latency table)
     - 8
   * - bank arbitration in the port unit, three other banks ahead
     - 3
   * - wait for a Req credit, returned 2 to 4 cycles after each header
     - 4
   * - total from the free
     - 16

The check allows 30, about twice the total, because three more woken retries
of the port may take L0 first and fail again.

Waits for a released line
~~~~~~~~~~~~~~~~~~~~~~~~~

A directed test that releases a held response, or frees a way, waits at most
500 cycles for the M2S header or the completion that must follow. The
longest path has the controller's response delay (at most 120 cycles in the
runs that use this bound), the S2M queue and response lookup (about 10), the
walk engine and completion path (about 10), a retry at the stop with its
resend (up to 20 cycles of resend delay and about 10 for the decision and
retry completion) and a request lookup to the M2S pin (16 as above), about
190 cycles in all. The bound of 500 leaves room for the queueing that the
directed traffic itself causes.

Starvation with the kept slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core retried for space must be taken in bounded time while other cores keep
its port full, whatever its own resend delay ``D``. Take ``k`` other cores of
the stop whose holds wait for space and resend within ``R`` cycles, a port
that frees a stop entry at most every ``F`` cycles, and ``L`` cycles for the
decision, the retry completion and the stop's other resends ahead of this one
on the mesh. A hold waits for space only from the second space retry of its
next ticket, counting the retry that sets the hold, so the core's own resend
comes once before its hold joins the round-robin of the kept slot and once
while it holds the slot, which is the ``2 D`` of the bound. Each owner then keeps the slot for one freed
entry and its own resend, so the core is taken within

``(k + 1) (F + L) + k R + 2 D + L`` cycles.

In the starvation test the port gets one credit every 20 cycles. An entry of
the stop frees only when the bank that the port unit serves next has a request
of the stop waiting in its lane, so ``F`` is four credits, 80 cycles, plus
10 cycles of pipeline, 90 in all. With ``k`` = 5 cores resending within
``R`` = 10 cycles and ``L`` = 20, the bound is ``6 x 110 + 5 x 10 + 2 D + 20``
= ``730 + 2 D`` cycles, which is the bound that the testbench checks.
A request counts as taken once 20 cycles pass after its mesh accept without a
retry completion, since the retry completion of a decision leaves within a
few cycles when the stop's bank completions are sparse and every completion
is taken at once.

Capacity of a port without credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port that gets no M2S credit keeps taking requests until every queue on its
way is full. From one stop, with lines spread over the four banks, that is
the Req queue of 64, four entries in each bank's lane, ready queue and port
unit input buffer (48), and the 6 pool entries that one port may take at a
stop, 118 in all. The retry RTL holds 120 in the records run, two more in
pipeline registers that these queue sizes leave out. The testbench fills each
port twice, from cores 0 to 3 of the stop and then from cores 4 to 7, and
requires at least 118 and the same count in every round. A lane or buffer with
a slot too few or too many shows there, and so does a slot kept for a core
that sends nothing, because the other cores then need two free entries.

Throughput with stalled ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port_stall run holds three figures to floors. Two floors are half of what
the traffic can carry, so that they catch a port or a lane that is held back
by another one without depending on the exact arbitration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Capacity
     - Floor
   * - completions of stops 1 to 3, which avoid the stalled port, while stop 0
       sends lines of every port
     - four banks make 2.0 lines a cycle and stop 0 takes a quarter, so
       1,500 per 1,000 cycles
     - 750
   * - completions of the one free port while stop 0 alone sends to it and
       the other three ports are stalled
     - one header a cycle on the port and one request a cycle from the stop,
       so 1,000 per 1,000 cycles
     - 500
   * - completions of ports 1 to 3 with port 0 stalled, when every stop sends
       lines of all four ports through bank 0
     - the same workload without the stall
     - 90% of it

Quota does not limit any of these. Eight cores of a stop at QUOTA 16 keep 128
requests in flight, and with responses after 20 to 80 cycles and about 25
cycles of pipeline a line takes about 75 cycles, so a stop could carry 1.7
lines a cycle.

Stepping B0
-----------

B0 is A0 with two changes, made from A0's spare cells by one script per level
on the routed A0 database. Each change uses at most 30 spare gates at each
level, and no cell is added, moved or resized, so B0 keeps A0's outline, pins,
placement and clock tree, and differs only in metal and via layers. Apart
from the two changes below, B0 behaves exactly as A0 in every mode and reset.
The B0 RTL is the A0 RTL with a patch for the bank and one for the top, and
each routed B0 netlist is proved equivalent to it.

Prefetch allocation
~~~~~~~~~~~~~~~~~~~

A prefetch no longer takes a set's last two free ways. It allocates only when
at least three of the eight ways are free after the bypass, and completes
with nofill otherwise, as it does in A0 when no way is free. For example, a
prefetch to a new line in a set that holds six lines completes with nofill in
B0 and allocates in A0, and the same prefetch to a set of five lines
allocates in both. The two free ways stay for loads and stores, which are
unchanged. A prefetch that finds its line in flight still completes with
nofill, whatever the set holds. As in A0, a prefetch that could allocate but
finds its port's waiter records used up waits for a record, and is then
decided again by the rule above.

The count of free ways goes into the allocate term of the critical loop.
L1 takes it from the eight post-bypass valid bits and blocks a prefetch when
six or more ways are valid. This is what the 120 ps reserve of the critical
loop is kept for.

No-entry flag
~~~~~~~~~~~~~

A response that A0 drops now also sets a sticky flag. A response is dropped
when its way holds no valid entry, or an entry of the other kind (a DRS for a
write, an NDR for a read). Such a response changes nothing else in B0
either. The flag path is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - What it holds
   * - flag flop in each bank, next to the lookup pipeline
     - ``clk``
     - set in the cycle after the dropped response leaves L2, driven on the
       bank's ``spare_out[0]``
   * - top register
     - ``clk``
     - the OR of the four banks' ``spare_out[0]``, one cycle later
   * - two synchronizer flops near the ring node
     - ``ring_clk``
     - the top register after two ``ring_clk`` edges
   * - STATUS bit 1
     - ``ring_clk``
     - the synchronized flag, ORed into bit 1 of the read data when a read of
       STATUS (index 0x04) takes its data

A STATUS read therefore shows a dropped response once the flag has passed the
synchronizer, which takes less than three ``ring_clk`` cycles after the
response leaves L2. The bit reads 0 in A0, and the other bits of STATUS are
the same in both steppings.

Only a core-domain reset clears the flag. The bank's flag flop clears on the
bank's own synchronous reset, a few ``clk`` cycles after ``rst_n`` falls,
and the top register and the synchronizer follow within two ``ring_clk``
cycles. Since ``rst_n`` is held low for at least four ``ring_clk`` cycles,
the flag is clear at both ends before the core domain leaves reset. Reading
STATUS leaves it set, and writes to STATUS are ignored as in A0. The
synchronizer flops have no reset of their own, because they follow the top
register whatever the ring domain does.

What a ring read of STATUS returns during a reset:

.. list-table::
   :header-rows: 1

   * - When the packet reaches the node
     - What the ring returns
   * - during a core-domain reset
     - the packet passed on unchanged with done clear, as in A0, and the flag
       is being cleared
   * - after a core-domain reset, before a new dropped response
     - done set and bit 1 clear
   * - during a ring-domain reset, or sampled at the first two ``ring_clk``
       rising edges after it
     - nothing: the packet is lost, as in A0
   * - sampled at the third or fourth ``ring_clk`` rising edge after a
       ring-domain reset
     - the packet passed on unchanged with done clear, as in A0
   * - later, after a ring-domain reset alone
     - done set, and bit 1 as before the reset, since the flag lives in the
       core domain and the ring reset does not touch it
