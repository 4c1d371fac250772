Top-level testbench
===================

The testbench ``lst_tb`` drives the whole tracker, instance ``dut`` of
``lst_top``, through its pins only. Four mesh stop models send requests and take
completions, four CXL controller models take M2S headers and return responses,
and a ring model plays software and the other ring nodes. A reference model,
written from the interface document and not from the RTL, checks every
completion, every M2S header, every credit and every ring packet as it
appears. The partitions are tested where they stand, inside the top.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/lst_tb.sv``
     - clocks, resets, the design, the pin monitor, the ring model and the twelve runs
   * - ``tb/lst_ref_pkg.sv``
     - field formats, the line hash and interleave decode, the reference model, the shared controls of the models
   * - ``tb/lst_mesh_model.sv``
     - the four mesh stops
   * - ``tb/lst_cxl_model.sv``
     - the four CXL controllers
   * - ``tb/files.f``, ``tb/runs.txt``
     - the bench's own file list, and one line of plusargs for each run

Clocks and stimulus
-------------------

``clk`` runs at ``+period_ns`` (1.0 by default) and ``ring_clk`` at 10 ns with a
2.37 ns offset, so that ring edges fall between core edges and the crossings
see a real phase difference. Every input of the design changes 100 ps after the
clock edge of its domain. We do this because several input registers sit
behind clock gates, and a change in the same time step as the edge races the
gated clock in Verilator (we saw the port unit leave reset one edge late that
way).

All randomness comes from one generator in the package, seeded by ``+seed``,
so a run repeats exactly in every process and in both simulators. The random
bits on idle data buses come from a second generator, so that they leave the
traffic of a seed unchanged. Every run starts the same way: ``rst_n`` and
``ring_rst_n`` low (20 ``clk`` cycles after five ``ring_clk`` cycles), a wait
for ``STATUS.ready`` through the ring, a check that ``CONTROL`` still reads 0,
and then the run's own configuration of ``INTERLEAVE``, ``QUOTA``, ``RECORDS``
and ``CONTROL.enable``.

The models
----------

A mesh stop keeps a request on its port, unchanged, until it is taken. It gives
every request an id that none of its outstanding requests has, and every store a
write-buffer index that no outstanding store has, so that the reference model
can name each one. Loads and prefetches carry random ``wbuf`` bits and every
request carries random reserved bits, which the tracker must ignore, and the
data bus carries random bits while valid is low. A new request has bit 73
clear and random ticket bits. The stop lowers ``mesh_cpl_ready`` at random,
with the percentage each run sets.

The runs name any core, and the stop keeps only its low three bits, so that
core ``c`` always goes out on stop ``c[4:3]``. A stop sends every retried
request again, with its id, core, line, opcode and write-buffer index
unchanged, bit 73 set and the ticket of its retry completion. The delay
before the resend is drawn between ``resend_delay_min`` and
``resend_delay_max`` (2 and 20 cycles unless a run changes them), or taken
from a list that a run gives for one core's next retries. While both a resend
and a new request are waiting, the stop sends them in turns.

By default the stops follow the requester rule of the interface. A core sends
no new request to a CXL port while one of its requests to that port waits for
a resend, and the stop then sends the next request of another core, or of the
same core to another port, from the first 1,024 of its list; a request never
passes an older one of its core to its port. Of a core's retried requests to a
port, only the one retried first (the one with ticket next) is sent again.
The runs collide, hotset and core_reset, and the directed cases that need a
younger request to meet a held one, break the rule on purpose: they send new
requests of a held core and resend in any order, which the tracker must
survive. In every run a core keeps at most 63 requests to a port open,
retried ones included, and a store waits for a free write-buffer index.

A controller raises ``cxl_ctl_ready`` a set number of cycles after ``rst_n``
rises and grants its Req and RwD credits once ``cxl_lst_ready`` is high, never
before. Each run sets the grant, from 1 to the 127 allowed, so that both scarce
and full counters are seen. The controller returns a credit 2 to 4 cycles after
each header that it takes (40 in ``core_reset``). It answers each MemRd with a
DRS and each MemWr with an NDR after a random delay, picking at random among
the answers that are due, so responses leave out of order and an NDR and a DRS
often leave together on one port. Each response carries random tag bits 15:12
and reserved bits, and the error bit at the run's rate. The S2M data buses
carry random bits while their valid is low. A run can hold the responses of
chosen lines, stop the credits of a port, force pairs (an NDR only together
with a DRS while both kinds are outstanding), and send headers whose tags name
nothing in flight. The controllers take their transaction reset with
``rst_n``. For the last reset of ``core_reset`` they return one more credit
of each channel on every port in the reset's second and third cycles, the
last two in which ``cxl_lst_ready`` is still high, as a controller whose own
reset lags by two cycles would.

The ring model sends software's packets from a queue and, in the ring run, the
traffic of other nodes in 40% of the free cycles. A packet that comes back with
done clear is sent again. An access that is lost in a ring reset, or abandoned
in a core reset, is sent again after 200 ring cycles.

The reference model
-------------------

The model keeps, for every line, the requests accepted on the mesh and the M2S
transactions sent for it, and for every tag the transaction in flight. It does
not copy the bank's pipeline. It checks each event against what the interface
document allows at that moment, and leaves free what the document leaves free:
the order between stops and between banks, the order of merged loads, and
whether a prefetch finds an entry when that depends on timing.

On an M2S header it checks the opcode against the valid that carries it, that
``wbuf`` is 0 on a Req, the port against the interleave decode, the bank and
set in the tag against the line hash with a way below 8, that no transaction
with that tag is in flight, that the line has no other transaction in flight and
has an outstanding request of the right kind. A MemWr belongs to exactly one
outstanding store, the one with its ``wbuf``.

On a completion it checks id, core, opcode (3 returns as 2), the decoded port,
``wbuf`` (the store's, else 0) and the reserved bits. A store's completion must
carry the tag and error bit of its own MemWr and follow its NDR. A load or a
filled prefetch must match a MemRd of its line with the same tag and error
bit, whose DRS was sent before the completion, and which had no completion
before the load was accepted. A filled prefetch also needs a MemRd sent after
it was accepted, since it allocated that read. Where several reads of a line
fit, the model takes the earliest one. A no-fill completion must be a prefetch
with tag 0 and error 0, and is allowed only if another request to its line was
outstanding at some point between the prefetch's acceptance and its
completion, or eight other lines of its set were. An entry exists only while
one of its requests is outstanding, so a no-fill outside those windows is a
fault.

Each presentation of a request on the mesh is a record of its own. A retry
completion takes its record off the line, since a retried request holds no
place in the line's order, and hands the request back to its stop. The retry
completion must carry the request's id, core, opcode, port and write-buffer
index, with nofill, error and tag 0, a cause of 0 to 2, and a ticket. A
request that was matched to a transaction must never be retried, and a stop's
retry completions must leave in the order of the requests' mesh accepts.

Order is checked between two requests to one line whenever the order is
known at the pins. Requests that one stop takes for a line reach the bank in
the order of acceptance. Across stops the interface leaves the order free, so
the model orders two requests only when the older one has visibly reached its
bank (its MemWr or its completion has left) before the mesh handed over the
younger one. The younger must then be served by a later transaction, or by the
same read when it is a load joining it. A store must not send its MemWr while
an older store to the line waits, and a load must not complete ahead of an
older store. Pairs of loads are compared only when each fits exactly one read.

Holds, quota and retry causes are checked once every outcome is known, at the
end of a run and before each core reset. For each hold (stop, core and CXL
port) the model replays the presentations in mesh order through the ticket
rules of the interface, and checks every retry's ticket and whether its cause
is hold, and that no request is taken while it should be held. The pins do
not show exactly when a request is decided, but they bound it: after the edge
that takes it, and before the stop takes its second next request, before its
own retry completion and before its MemWr or completion. A count and an entry
are bounded the same way. The model fails a request taken with its core at
QUOTA, a retry for quota with its core below QUOTA, a retry for space with its
core at QUOTA, and a retry for space with two entries free for its port, only
where every cycle of that window breaks the rule. At the end of a run nothing
may be outstanding or waiting for a resend, no line may have more MemRd than
loads and filled prefetches, and every controller must hold 64 NDR and 64 DRS
credits again.

Checks on every cycle
---------------------

Once ``rst_n`` has been low for 16 cycles, an assertion requires every control
output (``mesh_req_ready``, ``mesh_cpl_valid``, ``cxl_req_valid``,
``cxl_rwd_valid``, the S2M credits and ``cxl_lst_ready``) to be known, and
another requires ``ring_out_valid`` to be known once ``ring_rst_n`` has been low
for three ring cycles. These catch unknowns in the four-state simulator and
judge nothing before reset has acted, as gate-level runs from random states
need. The same outputs must be low from the third edge after ``rst_n`` falls
until 64 cycles after it rises, and ``mesh_req_ready`` must stay low while
``CONTROL.enable`` is known to be 0. A completion must stay on its port,
unchanged, until it is taken, and a valid header must not hold unknown bits.
``mesh_cpl_data`` of a stop, ``cxl_m2s_data`` of a port and ``ring_out_data``
must be 0 in every cycle in which their valid is low, except in the first three
edges after a reset falls.

The ring model checks every packet out against the one in. A packet for
another node, or with done set, must come out unchanged one ring cycle later. A
packet for the tracker with done clear must be taken when the node is idle and
the core domain has been out of reset for 300 ``clk`` cycles, and must be
passed on unchanged while the node is busy or the core domain is in reset. The
node's answer must carry the node, write bit, index and sequence of the access
it took (and a write's data unchanged) with done set, and may only appear in a
cycle in which no packet is passed on. ``ring_out_valid`` must be low in every
ring cycle of a ring reset. Packets that arrive in the first two ring cycles
after a ring reset ends are lost, so nothing may come out for them, and
software sends such an access again after its time-out.

Runs
----

Each run has one line in ``tb/runs.txt``. A watchdog ends a run with an error
at 60,000 ``clk`` cycles, and each wait for traffic to drain has its own limit.

.. list-table::
   :header-rows: 1
   :widths: 12 38 38 12

   * - Run
     - Drives
     - Checks, besides the reference model
     - Finding
   * - ``workload``
     - one uncontended load, then four stops streaming 40,000 distinct
       sequential lines each (70% loads, 20% stores, 8% prefetches, 2% opcode
       3), quota 32, responses after 40 to 120 cycles, 5% errors, completions
       taken 90% of cycles; what a stop has not sent when the window ends is
       dropped
     - ``FIGURE req_to_m2s_cycles`` from the load's mesh accept to its Req;
       ``FIGURE lines_per_kcycle``, M2S headers over 64,000 cycles after 2,500
       cycles of warm-up, with every stop still busy. The latency is held to
       its limit. This run gives the activity for power.
     - DR-2
   * - ``random``
     - as ``workload`` with random distinct lines, random cores, granule 2
     - ``FIGURE random_lines_per_kcycle`` over 4,000 cycles after 2,500
     - DR-3
   * - ``collide``
     - eight loads merging on one held line; load, store, load on one line;
       store, load and a prefetch on a held write; then 2,800 requests from all
       stops and cores over twelve lines in two sets and elsewhere, with gaps,
       10% errors and backpressure; then the protocol model cases below
     - one MemRd for the merged loads; the store waits for the DRS and the
       loads behind it for the NDR; the prefetch completes no-fill while the
       write is held; per-line order
     - DR-6
   * - ``fullset``
     - once in each bank: eight held lines of one set, a prefetch to a ninth
       line and one to a held line, then a load and a store to the ninth line;
       one way is freed while no stop takes completions, then all; the set
       filled again and four loads of one port sent to it; a load asleep in
       the full set while a store to another set waits for its read
     - both prefetches no-fill; no M2S for the ninth line while the set is
       full; ``BANK_LINES`` 8, ``BANK_RETRIES`` 2, ``CORE_COUNT`` of the waiting
       cores 1; the load gets the freed way within 500 cycles with completions
       blocked, and the store waits behind its read; ``BANK_RETRIES`` 4 for the
       four loads; the other set's store goes out on its DRS, not on the full
       set's release. Then twelve rounds over the banks: in a held full set,
       every port has one to three loads asleep and, to fill its four retry
       entries, stores waiting for reads in other sets; every store goes out
       on its own DRS. Then, in each bank, 40 held lines released as a burst
       of responses while twelve loads a port fill the lanes; and, with three
       port-2 loads asleep in the retry queue, a port-2 load and two port-1
       loads sent into bursts of 16 to 23 responses: the first sixteen new
       lines after the burst leave at least three on each port (round-robin
       over the lanes), and the port-2 load leaves before the second port-1
       load, since the response lookups in L1 and L2 are no new requests of
       its port. Then, in each bank, four loads of one port asleep in a full
       set fill the port's retry share, while a load to another held set and
       a load to the youngest sleeper's line wait in the lane; four responses
       wake the sleepers, and the second lane load must join the read of its
       line within 500 cycles while the other set stays held. Last, in each
       bank, two port-0 loads asleep in a held full set and a store waiting
       for a held read fill port 0's first three retry entries, and a
       prefetch to the store's line follows from the store's stop: it must
       wait in the fourth entry (``BANK_RETRIES`` 4) and complete no-fill
       only after the read's DRS
     - DR-4, DR-5
   * - ``records``
     - a store waiting for the only record, with a load to its line behind it
       (second-review case); ``RECORDS`` 2, 0, 300 and 128: loads merged on a
       held line of one bank and port, then a load to an empty set of the same
       port and a load for another port; then each port in turn without
       credit while stop 0 sends it 200 loads over the four banks, first
       from cores 0 to 3 and then from cores 4 to 7
     - the empty-set load waits only when the port's records are used up
       (``RECORDS`` 0 acts as 1, 300 as 256), and goes out when the held
       response frees records, not on a response to its own set; the other
       port is not held back; ``BANK_RETRIES`` counts the waiting loads; a
       port without credit holds the capacity that :doc:`specification`
       derives (section Bounds checked by the testbench), and all eight
       rounds hold the same number
     - DR-4, DR-12
   * - ``hotset``
     - 3,600 requests from all 32 cores over twelve lines of one set in each
       bank, two M2S credits a port
     - everything completes in order; ``BANK_RETRIES`` of every bank at most
       16; then the starvation case (section Retry cases)
     - DR-5, DR-14
   * - ``port_stall``
     - stop 0 streams lines of every port, stops 1 to 3 only lines of the other
       three; one port gets no M2S credit for 4,000 cycles; then the other way
       round, three ports without credit and stop 0 alone on the fourth
     - ``FIGURE stall_other_lines_per_kcycle``, completions of stops 1 to 3 over
       3,000 cycles of the stall, at least 750; the lone free port completes
       at least 500 lines in 1,000 cycles while the other three lanes of every
       bank are full; then everything completes; then the other ports' figure
       with and without a stall, a core held on one port and running on the
       others (section Retry cases), and two second-review cases (below)
     - DR-5, DR-12
   * - ``s2m_pairs``
     - 600 stores alone, then 600 loads alone, each with the M2S credits
       withheld for 400 cycles so that headers queue; 6,000 alternating loads
       and stores to random lines with forced NDR/DRS pairs; then four stops
       each on a 4 KB stride (granule 6)
     - at least 1,000 cycles with an NDR and a DRS on one port;
       ``FIGURE stride_lines_per_kcycle`` over 2,000 cycles
     - DR-1, DR-2
   * - ``badtag_quota``
     - 3,200 requests while 120 responses with tags that name nothing in flight
       are sent (a set that the traffic never uses, way 8 to 15, or a
       transaction of the other kind); then ``QUOTA`` 4 with twelve held loads
       of one core on stop 0; then ``QUOTA`` 0; then the quota and ticket
       cases (section Retry cases); at the end, stores of stop 0 to one port
       at a time, 24 for each gap of 3 to 9 cycles (plus 0 to 2), about the
       rate at which the port's single RwD credit drains them; then 160 loads
       to bank 2 from all stops while no stop takes completions for 1,500
       cycles; then 120 loads merged on one held line of bank 1 and port 3,
       whose walk stops for want of completion credit with most of the list
       to go, and a core reset of 45 cycles
     - the tags are dropped without effect and their credits return; stop 0
       has 4 requests taken and the other 8 are retried and sent again at
       least 40 times in 600 cycles, another core on stop 1 completes,
       ``CORE_COUNT`` reads 4; under ``QUOTA`` 0 every request is retried again
       and again, none goes out and ``CORE_COUNT`` reads 0. Then a store on
       each port waits with no RwD credit, which returns 0 to 10 cycles after
       its acceptance, and must leave at the later of its acceptance plus 12
       cycles and the credit's pulse plus 4 (:doc:`interface`, section M2S
       header); then a core reset while the stops
       take no completions, so that every walk engine waits for credit, after
       which nothing held before the reset may come out. Every store sent at
       the credit's rate must complete, including one that reaches the port in the
       cycle in which the RwD queue's last word is read, and every load to
       bank 2 must complete once the stops take completions again. Nothing of
       the long list may come out after the last reset, and new loads of bank
       1 and port 3 must complete
     - DR-5, DR-13
   * - ``core_reset``
     - twice: four held lines and random traffic, then ``rst_n`` low for 45 to 75
       cycles in mid-traffic; the controllers raise ``cxl_ctl_ready`` 4, 150,
       400 and 30 cycles after the reset and grant only 8 M2S credits, each
       returned 40 cycles late, so that a counter that kept credits over the
       reset overdraws; before each reset port 1 loses its credits for 300
       cycles, so that retries and holds are in flight, and stop 0 is left
       sending only resends, one of which waits on its port through the
       reset. Then the credit reset: a held read and a held write on each
       port, loads from every stop joining the held reads, which send no
       header, until every Req and RwD credit is back with the tracker, a
       reset with those loads still arriving and one more credit of each
       channel in its second and third cycles, and one credit a channel granted
       after it, with 24 new lines a port waiting for the first cycle of
       ready
     - outputs low through reset and clear; registers back at their reset
       values; at least 50 retries before the reset; a request presented
       before ``CONTROL.enable`` is taken in the first cycle of
       ``mesh_req_ready``, and on stop 0 it is the resend from before the
       reset; the first request of every stop after the reset is taken, not
       retried, and tickets start again from 0; the held lines go out again
       into a cleared table; no S2M credit before ``cxl_ctl_ready``. After
       the credit reset no header leaves without a credit, so no counter or
       credit input register kept one over the reset, and every new line
       goes out once on the credit granted in the first cycle of
       ``cxl_lst_ready`` and the returns that follow
     - DR-8, DR-9, DR-13
   * - ``ring_reset``
     - three times, in mid-traffic with port 2 out of credit: ``ring_rst_n``
       low for 4 to 6 ring cycles while a write is in flight, and a read sent
       in the first ring cycle after the reset ends
     - core traffic completes untouched, with at least 50 retries and resends
       across each ring reset; the registers keep their values;
       ``ring_out_valid`` low in reset; the read returns the right value
     - DR-9
   * - ``ring``
     - every register; unused indexes; all-ones writes; two writes and two
       reads back to back, four times; traffic under one, two and four ports
       (``INTERLEAVE`` 0x00, 0x15, 0x32, 0x27); ten held lines and 63 loads
       joining them; ``CONTROL.enable`` cleared; a read and a write while
       ``rst_n`` is low; other nodes' packets throughout
     - reset values; writable fields 0x1, 0x37, 0x3F, 0x1FF; unused indexes
       read 0 and ignore writes; the second packet comes back with done clear
       and both writes take effect; ``BANK_LINES`` of every bank (1 to 4 held
       lines) and ``CORE_COUNT`` of every core (loads joining them); no request
       taken while disabled; the read and the write come back with done clear
       while the core is in reset, then are carried out
     - DR-8, DR-9

Findings DR-7, DR-10 and DR-11 concern timing, pin layers and spare cells, and
are covered by the layout runs, not by this bench.

Protocol model cases
--------------------

The collision cases of the protocol models are replayed at the end of
``collide``. Cases 1, 3, 4 and 5 run once for every gap of 0 to 8 cycles
between the two requests that collide. Case 2 frees records one at a time, then
in bursts 0 to 8 cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - How the bench runs and checks it
   * - Order retry behind a woken retry
     - A load to a full set waits; one held line is released and, after the
       gap, a second load to the same line arrives from another stop. Exactly
       one MemRd for the line, and both loads complete while the other seven
       lines are still held.
   * - Record freed in the cycle of a record retry
     - Port 1 of one bank holds 128 records (one of them a store) and 24 more
       loads wait. Each of the first twelve releases must let exactly one
       waiting load out within 30 cycles of the released line's completion.
   * - Allocation right behind an allocation
     - A store and, after the gap, a load to two empty ways of one set, both
       held and then released in either order. Two different tags.
   * - Prefetch behind a retrying store
     - A load holds a line, a store from another stop waits, and after the gap
       a prefetch from a third stop follows. From a gap of 2, the prefetch must
       not complete before the DRS, and it completes no-fill while the NDR is
       held.
   * - Prefetch behind a retry still in L2
     - A store, a load and (after the gap, filled with unrelated loads) a
       prefetch to one line from stop 0; the NDR is held for 20 cycles. The
       prefetch completes no-fill and only after the NDR.

Second-review cases
-------------------

Each case of the design review's second round has a directed part in one run.

.. list-table::
   :header-rows: 1
   :widths: 28 12 45 15

   * - Case
     - Run
     - What the bench drives and checks
     - Result
   * - A younger request passes an older one to its line while the older one
       is on its way to the retry queue
     - ``records``
     - With ``RECORDS`` 1 and the record held, a store and (0 to 4 requests
       later, from the same stop) a load to one line; nothing goes out while
       the record is held, and the line's first transaction is the store's
       MemWr
     - pass
   * - A port without credit blocks the other ports at the mesh stops
     - ``port_stall``
     - Every stop sends the same 4,000 loads of all four ports through bank 0,
       first with every port running, then with port 0 without credit; the
       lines of ports 1 to 3 completed over 2,000 cycles are printed as
       ``FIGURE nostall_other_ports_lines_per_kcycle`` and
       ``FIGURE stall_other_ports_lines_per_kcycle``, and the second must be
       at least 90% of the first
     - 499 against 374 per kcycle (133%), pass
   * - Retries of a stalled port fill the retry queue and the records
     - ``port_stall``
     - Twenty stores from two stops to a held line of a stalled port; 200
       loads of the other ports to the same bank from the other two stops
       must all complete within 3,000 cycles
     - pass
   * - A woken retry allocates while its port's ready queue is full
     - ``port_stall``
     - A store waits behind a held read, its port loses its credits and 120
       loads back its queues up to the mesh, then the read's DRS wakes the
       store; after the credits return the store's MemWr goes out exactly
       once and everything completes
     - pass
   * - Initial credits lost when the tracker and a controller leave reset at
       different times
     - ``core_reset``
     - The four controllers raise ``cxl_ctl_ready`` 4, 150, 400 and 30 cycles
       after ``rst_n`` rises and grant M2S credits only after
       ``cxl_lst_ready``; every controller holds its 64 NDR and 64 DRS credits
       at the end, and the scarce M2S credits carry all traffic
     - pass
   * - The ring cannot hold off a write while the node is busy or the core
       is in reset
     - ``ring``
     - Two writes in consecutive ring cycles, four times: the second comes
       back with done clear, is sent again, and both values read back; a read
       and a write while ``rst_n`` is low come back with done clear until the
       reset ends, and the write then takes effect
     - pass

Retry cases
-----------

The retry design of the top came with its own review cases (DR-12 to DR-14)
and two counterexamples of the retry model (:doc:`protocol_model`). Each has a
directed part in one run, and the reference model checks tickets, causes and
order in every run.

.. list-table::
   :header-rows: 1
   :widths: 28 12 45 15

   * - Case
     - Run
     - What the bench drives and checks
     - Result
   * - One hold per core stops the core's other ports (DR-12)
     - ``port_stall``
     - Port 0 without credit and stop 0's port-0 entries full; core 6 sends a
       port-0 load, a port-0 store, 30 loads and stores to ports 1 to 3 and
       another port-0 load. The first is retried for space and the others of
       port 0 are held, while all 30 of the other ports complete within 800
       cycles. The stall figure above is the other half of this case.
     - pass
   * - A core at its quota with its port full, resending many times (DR-13)
     - ``badtag_quota``
     - Core 5 holds 16 lines at QUOTA 16 while port ``p`` is full at stop 0.
       Its port-``p`` load is retried for quota (at least 3 times in 300
       cycles, while the fillers' resends share the stop) with
       ``CORE_COUNT`` at 16, then for space once one completion lowers the
       count to 15, and is taken once the port moves. The core is retried
       20 times or more in all. After those space retries the core still
       keeps its unit of quota for port ``p``, so a store to another port is
       retried for quota at 15.
     - pass (5 quota retries in the window, 7 in the four-state simulator)
   * - An older store and a younger load of one core to one line, both
       retried (DR-13)
     - ``badtag_quota``
     - The store is retried for quota (core 5, another port, at 15 while the
       core keeps a unit for port ``p``) or for space (core 6, port ``p``),
       and the load right behind it is held. The load is
       sent again 3 cycles after its retry and the store 300 cycles after.
       The line's first transaction must be the store's MemWr.
     - pass
   * - A retried core starves while others keep its port full (DR-14)
     - ``hotset``
     - Five cores of stop 0 keep port ``p`` full, which gets one M2S credit
       every 20 cycles, and resend their oldest retried request within 10
       cycles, so that they take every entry that frees. Core 7 is retried
       for space and resends every 4, 40, 150 or 400 cycles. It must be taken
       within ``730 + 2 D`` cycles of its first retry (:doc:`specification`,
       section Bounds checked by the testbench).
     - pass: taken after 69, 133, 462 and 807 cycles (160, 85, 305 and 805 in the four-state simulator)
   * - A younger request passes a retried one of its core after the oldest
       is taken (retry model, first counterexample)
     - ``badtag_quota``
     - Stores A and B of core 7 to one line of a full port: A is retried for
       space and B is held. A is sent again after 20 cycles and B after 900.
       Once the port moves and A completes, store C follows, 0 or 40 cycles
       later. C must be held until B is taken, and the line's three MemWr
       must leave in the order A, B, C.
     - pass
   * - A core's younger requests to another port take every unit of quota
       that a completion frees (retry model, second counterexample)
     - ``badtag_quota``
     - At QUOTA 1 core 12 streams 40 loads to port 1, and its second load,
       to port 0, is the first to be retried for quota. Every retry of the
       core is sent again after 100 cycles. Once the port-0 load has been
       retried, only the port-1 load already in flight may complete before it
       is taken.
     - pass: taken after 102 cycles, one port-1 load completed meanwhile
   * - A core reset and a ring reset while retries are in flight
     - ``core_reset``, ``ring_reset``
     - As in the runs table: at least 50 retries before each core reset and
       across each ring reset, a resend taken in the first cycle of ready
       after a core reset as a new request, and the first request of every
       stop after a core reset taken
     - pass

Bad inputs
----------

Each check that the retry design added to the bench was seen to fail on a
broken copy. The sed scripts in ``tests/cases`` make those copies, and the
bench is built from them as in section Running it, with the broken file in
place of its original.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Bad input
     - What it breaks
     - What fails
   * - ``lst_top_hold_ignored.sed`` on ``rtl/lst_top_stop.v``
     - a request passes its core's hold
     - the ticket check in workload and port_stall ("taken while the hold
       was set")
   * - ``lst_top_quota_ignored.sed`` on ``rtl/lst_top_stop.v``
     - the quota no longer stops an accept
     - the quota window check in workload and port_stall ("accepted with its
       core at its quota"), and badtag_quota ("core at quota 4 got 12 lines
       out")
   * - ``lst_top_kept_slot_ignored.sed`` on ``rtl/lst_top_holds.v``
     - other cores take the entry kept for a held core
     - the starvation bound in hotset, for the resend delay of 400
   * - ``lst_top_lane_credit_short.sed`` on ``rtl/lst_top_request.v``
     - every lane credit that the crossbar uses drops its lowest bit
     - the port capacity check in records (fewer than 118 held)
   * - ``mesh_head_only.sed`` on ``tb/lst_mesh_model.sv``
     - a stop looks only at the head of its list, so one held core stops it
     - port_stall's figure under a stall (171 against 373, under 90%)
   * - ``lst_top_hold_space_stuck.sed`` on ``rtl/lst_top_holds.v`` and
       ``lst_top_hold_space_stuck_stop.sed`` on ``rtl/lst_top_stop.v``
     - hold 14 of stop 0 (core 3, port 2) always waits for space, so port
       2 keeps its slot for a core that sends nothing
     - the port capacity check in records ("port 2 without credit holds 119
       requests of cores 4 to 7, the first round 120")
   * - ``lst_port_rwd_pending_ignored.sed`` on ``rtl/lst_port_m2s.v`` and
       ``lst_port_rwd_pending_port.sed`` on ``rtl/lst_port.v``
     - on port 0, an RwD header takes the prefetch slots while the queue's
       last word is still being read
     - the drain after port 0's stores at the end of badtag_quota ("traffic
       did not drain in 5000 cycles, 1 requests outstanding" at cycle
       35,131)
   * - ``lst_port_response_credit_inverted.sed`` on
       ``rtl/lst_port_response.v`` and ``lst_port_response_credit_bank.sed``
       on ``rtl/lst_port.v``
     - bank 2's response arbiter counts its bank credits down on the wrong
       condition, so the bank can be sent more responses than it has slots
     - the drain after the loads to bank 2 at the end of badtag_quota, with
       54 requests outstanding (64 in the four-state simulator)
   * - ``lst_bank_woken_match.sed`` on ``rtl/lst_bank_retry.v``
     - a new request also matches every retry-queue entry whose lookup is in
       the pipeline, so when that entry leaves, the request waits for
       whatever takes its slot next
     - freed_slot at the end of fullset ("bank 0 port 2: second load waited
       for the held set", 1 of 2 loads complete after 500 cycles; all four
       banks in the four-state simulator)
   * - ``lst_bank_retry_compare_bit.sed`` on ``rtl/lst_bank_retry.v``
     - retry-queue entry 2 compares line bit 25 inverted, so a new request
       misses the port-0 request held there
     - third_slot_order at the end of fullset ("bank 0: prefetch passed the
       store in port 0's third retry slot"; all four banks in the four-state
       simulator)
   * - ``lst_bank_walk_reset_lost.sed`` on ``rtl/lst_bank_records.v``
     - the walk engine's inflight and pending flags lose their reset, so a
       walk goes on through a core reset
     - the long walk at the end of badtag_quota ("stop 2: completion for id
       1214, which is not outstanding", after the reset); in the four-state
       simulator the flags start unknown, and the first drain of the run
       fails at cycle 24,612
   * - ``lst_port_req_credit_held.sed`` on ``rtl/lst_port_m2s.v`` and
       ``lst_port_req_credit_held_port.sed`` on ``rtl/lst_port.v``
     - port 2's Req credit input register has no reset and holds through a
       core reset the pin's value of the reset's second cycle, which the
       counter adds in the first cycle after it
     - the credit reset at the end of core_reset ("controller: port 2 sent
       a Req without a credit" at cycle 11,247); the bench of release 2.0
       passes this copy

The hold and RwD rows were run in Verilator only, the response credit row and
the three bank rows in both simulators, and the compare-bit row on the A0 and
the B0 RTL. Each pair of scripts breaks one instance, as sign-off's mutant
does. The bank scripts change the bank module, so every bank is broken, and
the woken-match and walk-reset scripts also break every entry. The same RwD
change on all four ports is caught earlier, in the first drain of
badtag_quota. With the kept-slot
copy the core with a resend delay of 400 is still not taken after the 1,530
cycles that the looser starvation bound allows.

``make reset-credit-case`` runs core_reset on the credit register copy in the
four-state simulator and passes only when the run fails on port 2's credits.

The lone-port floor failed on an earlier state of the top RTL (200 and 397
lines per kcycle against 500) that is not kept. The other new checks (the
fields and order of retry completions, the cross-stop order and the quota
causes of retries) have no broken copy of their own.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
     - Target
   * - ``req_to_m2s_cycles``
     - ``workload``
     - cycles from an uncontended request's mesh accept to its Req at the CXL pin
     - at most 13
   * - ``lines_per_kcycle``
     - ``workload``
     - new lines (M2S headers) per 1,000 cycles in the steady window
     - at least 1,969
   * - ``random_lines_per_kcycle``
     - ``random``
     - the same with random lines
     - at least 1,969, the throughput target, which this run misses (section Results)
   * - ``stride_lines_per_kcycle``
     - ``s2m_pairs``
     - the same on a 4 KB stride
     - none
   * - ``stall_other_lines_per_kcycle``
     - ``port_stall``
     - completions of the three free stops while one port has no credit
     - at least 750, checked by the bench
   * - ``lone_port_lines_per_kcycle``
     - ``port_stall``
     - completions of the one port with credit while the other three have
       none, from stop 0 alone
     - at least 500, checked by the bench
   * - ``nostall_other_ports_lines_per_kcycle``
     - ``port_stall``
     - completions of ports 1 to 3 when every stop sends lines of all four
       ports through bank 0 and every port has credit
     - none, the reference for the next figure
   * - ``stall_other_ports_lines_per_kcycle``
     - ``port_stall``
     - the same with port 0 out of credit
     - at least 90% of the figure above, checked by the bench

The bench fails a run on ``req_to_m2s_cycles`` above 13, on
``stall_other_lines_per_kcycle`` below 750, on 500 for the lone free port,
and on ``stall_other_ports_lines_per_kcycle`` below 90% of its reference.
The two floors are derived in :doc:`specification`, section Bounds checked by
the testbench, together with the bench's wait limits (30 cycles for a record
retry, 500 for a released line, and the starvation bound). The throughput
figures are only printed, and sign-off judges ``lines_per_kcycle`` against
its goal. We measure it late and long because the first 1,500 cycles carry
no responses and run ahead, and some seeds run for tens of thousands of cycles
without an idle lookup slot while others lose half a percent. With streams of
40,000 lines a stop, seeds 1 to 8 give the figures below over the 64,000
cycles. The spread is the range over the mean, and neither simulator meets
the 0.5% that ``make workload-seeds`` asks for.

.. list-table::
   :header-rows: 1

   * - Seeds 1 to 8
     - Lowest
     - Mean
     - Highest
     - Spread
   * - Verilator
     - 1,987
     - 1,991.4
     - 2,000
     - 0.65%
   * - four-state simulator (``make workload-seeds``)
     - 1,986
     - 1,989.9
     - 1,998
     - 0.60%

With the earlier streams of 35,000 lines the four-state simulator gave 1,987
to 1,999 (0.60%) and Verilator agreed within 0.35% (run record lst_top: stop
and completion queue depths, section Stop pools with retry). Seeds 1 to 24
pass the workload run in both simulators, so no stop runs out of lines
before the window ends, which the run checks for every stop.

Running it
----------

The bench builds with Verilator exactly as sign-off builds it, from the
project's root::

   verilator --binary --timing -Wno-fatal -j 4 --top-module lst_tb -Mdir build/tb/obj \
       rtl/*.v models/*.v -f tb/files.f
   build/tb/obj/Vlst_tb +test=workload +seed=1 +period_ns=1.0

and each line of ``tb/runs.txt`` is one run. The same files also run in the
four-state simulator (tools/README.rst), which the project uses for the check
that no control output is unknown after reset.

Idle lookup slots
-----------------

``tb/lst_idle_tb.sv`` wraps the bench as ``lst_idle_tb`` and reads every
bank's L0 through hierarchical names, so sign-off does not run it. In each
cycle of the workload window it counts a lookup, or the first cause of an idle
slot: a response waiting for room in the walk queue, a lane head held by its
ready queue or by its retry-queue share, a request one cycle away in the
channel register, or empty lanes while the top holds a request for the bank,
with or without a lane credit, or none. ``make workload-seeds`` prints that
table for seeds 1 to 8 in the simulator and fails when a seed is under 1,969
lines per kcycle or the seeds spread over more than 0.5% of their mean.

The workload run takes ``+workload_lines`` (40,000 lines a stop by default)
and ``+workload_window`` (64,000 cycles by default), and ``WORKLOAD_ARGS``
passes them to ``make workload-seeds``. A longer window needs streams of at
least half a line a cycle for every stop, or the run fails because a stop ran
out of requests. With ``+idle_slice=16000`` the idle bench also prints the
figure and every bank's counts for each 16,000-cycle slice of the window.

Results
-------

On the top RTL of the retry design (commit dbd080c), which is the A0 RTL,
every run ends with ``BENCH PASS`` in Verilator and in the four-state
simulator, one run each at the seeds of ``tb/runs.txt``. Sign-off's bench
check passes with it (16 of 16 items). Run four at a time on the shared
machine, the twelve Verilator runs took 24 s together, the workload run (8 s)
and port_stall (5 s) the longest. Under heavier load an earlier state of the
bench took 35 s, close to the 40 s that sign-off allows. The two simulators
order the models' clock-edge work differently, so the random traffic and the
figures differ a little between them. On the B0 RTL, with the B0 patch of the
bench applied, every run also passes in both simulators.

.. list-table::
   :header-rows: 1

   * - Figure
     - Verilator
     - Four-state simulator
   * - ``req_to_m2s_cycles``
     - 12
     - 12
   * - ``lines_per_kcycle``
     - 2,000
     - 1,992
   * - ``random_lines_per_kcycle``
     - 1,946
     - 1,960
   * - ``stride_lines_per_kcycle``
     - 2,001
     - 1,994
   * - ``stall_other_lines_per_kcycle``
     - 1,242
     - 1,269
   * - ``lone_port_lines_per_kcycle``
     - 611
     - 624
   * - ``nostall_other_ports_lines_per_kcycle``
     - 374
     - 375
   * - ``stall_other_ports_lines_per_kcycle``
     - 499
     - 499

The requester rule matters to these figures. With a mesh that sends new
requests of a held core and port and resends in any order, the same RTL gave
1,680 lines per kcycle in the workload run and 200 on the lone port, and a
requester that stopped a whole core behind one held port let the other
ports' figure fall to nothing after about 3,000 cycles of a stall.

Sign-off's coverage check on the top with this bench and the retry RTL
passes at 99.1% of lines (839 of 847) and 99.3% of branches (399 of 402). The
lines not reached are in the completion queue's credit return and in the ring
node's paths for a core domain that is not running.

Sign-off's mutant check on the top with this bench and the A0 RTL catches
29 of the 30 mutants drawn over all modules (bar 26) and 18 of the 20 in
control logic (bar 14). Three survive:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no run catches it
   * - write clock of a port's S2M queue macro inverted
     - the word is written half a cycle early, which no read sees
   * - reset of a port's ``cxl_req_credit`` input register removed
     - the register takes the pin's value in the first cycle, and the
       controller holds the pin low in reset
   * - a port's RwD fetches always win the queue read over Req fetches
     - it changes only which channel's queued header is read first, and the
       interface states no order or share between Req and RwD of a port

A hold of stop 0 that always waits for space (hold 14, space wait stuck at
1) survived the bench before its last change, because the port capacity check
then sent from all eight cores at once and the holder's own requests took the
last entry. Now the records run catches it, in the mutant check above and on
the broken copy of section Bad inputs (119 requests held against 120). An
earlier run of the same check left two more survivors, a lane credit of the
top that loses its lowest bit and a port unit input buffer that owes one
credit too many. The port capacity check in records was added for them and
catches both.

Both partitions were counted again with this bench and the A0 RTL, and the
counts did not change.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``lst_bank``
     - 29
     - 18
   * - ``lst_port``
     - 30
     - 19

Three tasks were added for the partitions' survivors of the first sign-off:
``lane_turns`` (a response burst fills all four lanes, which must then be
served in turn), ``admission_turns`` (a port whose retry share has one free
slot is admitted right after a response burst) and ``credit_turns`` (a store
that waits for its RwD credit leaves three cycles after the credit's pulse,
counted as the interface counts cycles: a pulse in cycle n and the header's
valid in cycle n + 3).
They catch the lane arbiter's pointer bit, the port-2 admission count and the
port unit's path into the RwD prefetch slots.

Two more cases were written for later survivors. They catch broader
versions of those mutants, on the broken copies of section Bad inputs, but
not the single bits that sign-off draws. ``freed_slot`` (end of fullset)
covers a new request that matches a retry-queue entry in the pipeline. The
match is kept in the request's same-line bits, so when the woken entry leaves
and a load of another line takes its slot before the new request is queued,
the new request waits behind that unrelated line. The case lines up the woken
retry, the unrelated load and the second load in three consecutive L0
cycles, which depends on four responses reaching the bank in consecutive
cycles. ``long_walk_reset`` (end of badtag_quota) covers a walk engine whose
flags lose their reset. With the inflight and pending flags both unreset, the
engine follows its list through the reset, one record a cycle, and a list
longer than the reset sends completions of abandoned requests after it.

``third_slot_order`` (end of fullset) was added for a survivor of the B0
bank's mutant check, in which retry-queue entry 2 compares line bit 25
inverted. On the A0 RTL hotset catches the same mutant, where a load
completes ahead of an older store of its stop, but the B0 traffic of that
run never reaches that moment. Entry 2 is the third entry of port 0, so the
case first puts two port-0 loads to sleep in a full set. We use a prefetch
as the younger request because, with the store waiting behind a read, a load
or a store that misses the compare still finds the store-waiting flag and
retries, and the age order then keeps it behind the store. A prefetch that
misses it finds the read in flight and completes no-fill at once, ahead of
the store. The case catches the single bit on the broken copy of section Bad
inputs, in both simulators and on both steppings, and sign-off's check of
the B0 bank now catches it in fullset. That check then counts 29 of 30 over
all modules and 18 of 20 in control logic, as on A0, and its survivors are
the three bank mutants below.

Release 2.0's sign-off runs leave eight survivors, and the runs of this
bench with the credit reset leave the same eight (run record Mutant check
2.1). Each is explained below as changing nothing at the pins within the
rules of the interface, or only timing or power that the bench cannot see:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no run catches it
   * - bank: a new request matches retry-queue entry 15 while its lookup is
       in the pipeline
     - the request retries once more with cause order and does the same a
       few cycles and one lookup later, which no stated bound covers. The
       hazard of ``freed_slot`` cannot arise in entry 15, because a request
       takes the lowest free entry of its port, and the unrelated load could
       take entry 15 only while entries 12 to 14 are full, when it is not
       admitted.
   * - bank: a load ignores the store-waiting flag
     - the flag is set only by a store that then retries, and every younger
       request to the line meets that store in the retry queue or in L1 and
       L2 and retries with cause order, so no load ever finds the flag. In
       all twelve runs the M2S headers, completions and mesh accepts are the
       same, cycle for cycle, with and without the mutant (Verilator).
   * - bank: the walk engine's pending flag alone loses its reset
     - the stale flag issues one read into a walk whose inflight flag is held
       in reset, and then clears, so a reset of the four ``ring_clk`` cycles
       that the interface requires hides it
   * - port unit: RwD fetches always win the queue read over Req fetches
       (port 3)
     - both channels want the queue read in the same cycle only while one of
       them refills its prefetch slots, and a header then moves by a cycle.
       The interface states no order or share between Req and RwD of a port,
       and the four-cycle rule covers only a header that waits for nothing
       but its credit. In all twelve runs the M2S headers, completions and
       mesh accepts are the same with and without it (Verilator).
   * - port unit: the scan enable of port 3's S2M queue read gate stuck at 1
     - the gate stays open, so the macro's read clock runs in every cycle,
       and the macro, which honours its read enable, reads as before. Only
       power changes. The project's macro clock gate check fails on it
       (``make macro-gates-scan-case``): in the workload run that read
       clock rises 67,849 times against 30,560 enabled cycles, and the
       other 87 pins pass
   * - top: the clock of one pool entry's next-pointer gate inverted (stop 3,
       entry 3)
     - the gated registers capture at the falling edge. In a simulation
       without delays their inputs change only at rising edges and have
       settled by the falling edge, so they capture the same values, and only
       timing would tell
   * - top: port 2's Req credit input register in the port unit takes the
       pin's value in reset too
     - the register then holds a pulse of the port unit's last reset cycle,
       so the counter takes a credit that arrives in the fourth cycle after
       ``rst_n`` rises, where the A0 RTL counts from the fifth. Both cycles
       lie where ``cxl_lst_ready`` is low and the controller must send no
       credit (:doc:`interface`, section Credits and the ready signals). The
       credit reset of core_reset passes with it. With a controller that
       breaks the rule by a pulse in that fourth cycle, core_reset fails on
       port 2 with the mutant and passes without it.
   * - top: port 3's RwD preference in the port unit never cleared
     - after its first Req, port 3 sends the RwD header in every cycle in
       which both channels have one ready, where the A0 RTL takes turns. The
       pins show it in hotset, badtag_quota, port_stall and core_reset
       (first in hotset at cycle 914, a MemWr a cycle ahead of a MemRd), but
       the interface sets no order or share between the two channels of a
       port, and a header that meets the other channel is not held to the
       four cycles (:doc:`interface`, section M2S header)

The credit reset at the end of core_reset was added while we analysed the
credit register survivor. It does not catch that mutant, which no controller
within the interface can tell, but it catches the same register with its
reset line taken out (section Bad inputs), which release 2.0's bench passes.
It adds about 2,360 cycles to core_reset (10,046 to 12,397 in Verilator,
9,749 to 12,124 in the four-state simulator) and about 0.1 s in Verilator
(0.73 s to 0.84 s of CPU time, mean of five runs), and leaves sign-off's
figures and mutant counts at all three levels as they were.

Bank 2's response arbiter counting its bank credits down on the wrong
condition can send the bank more responses than it has slots. The workload
run on seed 1 caught it with streams of 35,000 lines, and no longer did with
40,000 (also with the unsent tail kept), so the catch depended on the
traffic. The loads to bank 2 at the end of badtag_quota now back its
responses up on purpose, and catch it in the mutant check above and on the
broken copy of section Bad inputs.

One port unit mutant that survived the bench before its last change, an RwD
header that goes to the prefetch slots while the queue's last word is still
being read on port 0, is now caught by badtag_quota on seed 9, in the mutant
check above and on the broken copy of section Bad inputs. It loses a store
that reaches the port in that cycle, and the stores at the end of the run,
sent at about the rate that the port's single RwD credit drains them, reach
that moment.

Limits of the bench
-------------------

The order between stops is free, so an overtaking between requests of two
stops is seen only where the older one had visibly reached its bank before
the younger was taken on the mesh. Pairs of merged loads are compared only
when their reads are unambiguous. The no-fill check is a necessary
condition: a prefetch that should have found an entry but allocated is caught
only through the second transaction it opens on the line. The quota and
space causes of a retry are checked only against the window of cycles that
the pins allow for its decision, and a pool entry is counted as held until
the request's completion, so a space retry is judged only when the stop
holds few requests. Which core has a kept slot is not visible at the pins,
and is judged only through the starvation bound and the port capacity check.

The starvation bound is loose. On the A0 RTL the largest measured wait is
807 cycles at ``D`` = 400, against 1,530 allowed, so a kept slot that works
but lets the core in late would pass.

The port capacity check finds a kept slot held for no reason only where the
holder is outside the round's four cores, and only on stop 0.

The RwD refill and the response backlog at the end of badtag_quota see a
lost store or response only through the drain that follows, so the failure is
a time-out after 5,000 cycles and does not name the request. The backlog
is built in bank 2 only. Both catch their mutants on seed 9, which is the
seed that sign-off runs, and were not tried on other seeds.

The workload figures of seeds 1 to 8 spread over 0.60% in the four-state
simulator and 0.65% in Verilator, above the 0.5% that ``make workload-seeds``
requires, so that target fails. Longer windows do not bring them together,
because some seeds hold a state without idle lookup slots for 100,000 cycles
and more while others lose about 0.5% where stops share a bank lane (run
record Workload figure over seeds and window lengths).

Data outputs while their valid is low, and ``scan_out``, are not checked.

The share between the Req and RwD channels of a port is not checked, because
the interface states none. A port that held its Req headers back for as long
as RwD headers kept coming would pass. What the tracker does with an M2S
credit while ``cxl_lst_ready`` is low is not tested, because the interface
leaves it undefined.
