Tumbes-LST specification
========================

Tumbes-LST is the CXL.mem far-memory load-store tracker of the server
processor's memory complex. It takes loads, stores and prefetches from four
mesh stops, keeps one M2S transaction per 64-byte line in flight on one of the
socket's four x8 CXL ports, and returns a 64-bit completion header to every
requester once the S2M response for its line is back. Line data never passes
through the tracker, since it stays in the CXL controllers.

The block is built in ASAP7 for a 1.0 GHz core clock. It holds about 111,000
placed cells and 48 SRAM macros in three levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contains
     - Cells (estimate)
     - Macros
   * - ``lst_top``
     - the block itself
     - mesh ports, interleave decode, quota, bank hash, request and completion
       crossbars, channel registers, ring node, configuration, resets, spares
     - 13,000
     - none
   * - ``lst_bank``
     - ``u_bank0`` to ``u_bank3``, all R0
     - line table, lookup pipeline, retry queue, waiter records, walk engine,
       ready queues
     - 20,000 each
     - 8 ``fakeregfile_64x64``, 2 ``fakeram_256x64``
   * - ``lst_port``
     - ``u_port``
     - M2S header queues and credits, S2M header queues and routing to the
       banks
     - 18,000
     - 8 ``fakeregfile_128x64``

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
     - 1,969 new lines per 1,000 cycles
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
mean clock arrival at the registers. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF.

Operation
---------

A request from a mesh stop is registered at the top, which decodes its CXL
port from the INTERLEAVE register, checks its core against the QUOTA register
and computes its bank from the line address ``L``. The top then places it in
the stop's queue for that bank. The request crossbar gives each bank one
request a cycle, round-robin over the stops, and the request crosses to the
bank through a channel register.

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

The headroom of 1.6% holds only for distinct lines, since every retry and
every woken retry takes a lookup of its own. Eight ways are planned and 4 to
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
   * - mesh input register, interleave decode, quota check, bank hash
     - top
     - 2
     - 2
   * - stop queue for the bank, request crossbar, channel register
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
sign-off derates it by 10%.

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
   * - setup at the macro write pins
     - -50
   * - clock derate
     - about -10
   * - logic and wire, derated
     - 670
   * - logic and wire before their 5% derate (670 / 1.05)
     - 638
   * - slack kept for the B0 allocate change
     - -120
   * - A0 logic and wire, derated
     - 550
   * - A0 logic and wire before derate (550 / 1.05)
     - 524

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

The top registers each mesh request, decodes its CXL port, checks the core's
quota and hashes its bank. The mesh ready is a register, so a stop's input
register holds two requests (a head and a skid entry), and a request whose
core is at its quota waits there. The count, and the requests accepted beyond
the quota, are given in :doc:`interface`, section Request handling.

Each stop keeps a two-entry queue for each bank, so a request for a busy bank
does not hold the stop's requests for the others. The request crossbar gives
each bank one request a cycle, round-robin over the stops, and sends it only
while the bank's lane for its CXL port has a credit.

The completion crossbar gives each stop one completion a cycle, round-robin
over the banks, from a twelve-entry queue for each bank that the bank fills
on credits. Pipeline registers for the far banks sit in the channels, since
the top cannot place cells over a partition.

Both depths were set by a queueing run of the workloads. Deeper stop queues
gained nothing. With six completion entries, a burst of completions to one
stop stopped the walk engines for want of credit, the response lookups then
waited for walk-queue room, and the quota soon held the stops back, so the
completion queue was doubled instead.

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
     - 1
     - 10 ns, both

The partitions have ``clk`` only. The constraints are in ps and fF.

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
register. Packets that arrive during the reset, or just after it, are lost too
(:doc:`interface`, section Resets). The core domain and its traffic are
untouched.

The port-visible behaviour of both resets is given in :doc:`interface`,
section Resets.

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

Requests enter on the north edge above the top's logic, run east along the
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
double-width, double-space rule.

Insertion delay must stay under 600 ps and skew under 100 ps over every
register of ``clk``, counted flat across the levels. The banks' own trees
therefore have to match each other, and the trunk balances the near banks to
the farthest one.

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

Stepping B0
-----------

A0 ships without the two changes below, and B0 adds both. Each is a script on
the routed A0 database that uses at most 30 of A0's spare gates and adds,
moves or resizes no cell. The B0 netlist is proved equivalent to A0's RTL with
the change applied, and a GDS comparison shows the device and
local-interconnect layers unchanged.

Prefetch allocation
~~~~~~~~~~~~~~~~~~~

A prefetch may no longer take a set's last two free ways. It allocates only
when three or more of the eight ways are free after the bypass, and completes
as a no-fill otherwise. Loads and stores are unchanged. The change puts a
three-of-eight count into the allocate term of the critical loop, which is
what the 120 ps reserve is for.

No-entry flag
~~~~~~~~~~~~~

A response that finds no valid entry sets a sticky spare flop in the bank,
which a core-domain reset clears. The bank drives it on ``spare_out[0]``. The
top registers the OR of the four banks, synchronizes it with two ``ring_clk``
spare flops near the ring node, and the ring node puts it into bit 1 of the
read data of STATUS, which reads 0 in A0. A response that finds an entry in
the other state is still dropped without trace.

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

Known limitation
----------------

A stop's queue for a bank is shared by the four CXL ports. When one port runs
out of credit, its requests back up into its lane in each bank and then into
the stops' queues. A queue whose head is for the stalled port holds the
requests behind it for other ports, and once it is full the stop's input
register and mesh ready stop too. Every stop that sends to the stalled port
therefore stalls, while stops that avoid it keep running, since the request
crossbar passes over a head without lane credit. Responses still flow, so the
stall ends when the controller returns credits.

A fix needs a per-port stop signal on the mesh port, which the mesh does not
have. The port_stall run in :doc:`testbench` stalls one port and measures
both sides of this: the throughput of the stops that avoid it, and the lines
of the other ports that still complete when every stop sends to all four.
