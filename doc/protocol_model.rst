Protocol models
===============

The bank serializes loads, stores and prefetches per line, merges loads into waiter lists and replays requests from its retry queue. Its rules can fail on a single line hit by two requests a few cycles apart, so we check them with small Murphi models before the RTL is written. The message model ``model/lst_protocol.m`` checks the rules as messages between cores, bank and memory. The pipeline model ``model/lst_pipeline.m`` checks the same rules as the bank applies them, cycle by cycle, where L1 decides on words that L0 read a cycle earlier. The top's stops retry requests that they cannot take, and the retry model ``model/lst_retry.m`` checks that rule and its resends.

All three are run by ``make model``, which is not part of CI. ``make model-selftest`` runs two deliberately broken copies and passes only if the checker rejects each for its own rule. The copy of the pipeline model made by ``tests/cases/lst_pipeline_no_retry_compare.sed`` drops the L0 compare of new requests against the retry queue and must fail with an order violation. The copy of the retry model made by ``tests/cases/lst_retry_no_kept_slot.sed`` lets other cores take the entry that a port keeps for a held request and must fail with a held request retried for space.

Message model
-------------

Two cores send four requests in all, each a load, store or prefetch to line X or Y, into one lane. The table is one set with one way, so a second line fills the set. There are two waiter records, a retry queue of two, a walk queue of two and one CXL port. M2S and S2M messages are held per M2S tag and delivered in any order, and memory keeps a version number per line that every store raises by one.

Each lookup is one atomic step. The bank takes an S2M response, the oldest woken retry that no older asleep entry for its line blocks, or a new request while the retry queue has a free slot, in any order. The walk engine completes one waiter a step and frees its record. Any message that the receiving state does not expect stops the check with an error: a response that finds no entry or an entry in the other state, a second response for one tag, or an entry reused while its tag is still in flight.

Pipeline model
--------------

This model has one set with two ways, lines X and Y on CXL ports 0 and 1, four requests, lanes of two entries, three waiter records with at most two per port, a retry queue of two entries per port, ready queues of two headers per port, a walk queue of two and a no-fill completion queue of one. The rule ``clock`` moves every stage by one cycle. The ports, the device and the top act between cycles: a request arrives when its lane has room, a port unit returns its M2S credit at any time, the device answers any header in flight, and the top returns the completion credit.

L0 reads the set from the tag macros before L1 writes it, so a lookup that follows a write by one cycle holds the old word. L1 replaces that way with the one-entry bypass register, compares, decides, writes the macro and loads the bypass register. L2 writes the waiter record, pushes the M2S header, the no-fill completion or the walk item, or puts the request into the retry queue. L0 admits lookups with the counts given in the specification's section on the bank, and it compares a new request's line with the retry queue and with the retrying lookups in L1 and L2.

Retry model
-----------

A stop decides every request that arrives. It either accepts the request into its entry pool or retries it, and the requester must send a retried request again. The rules are in the interface's section Acceptance and retry. We check them in a model of their own rather than in the message model, because they act before a request reaches its bank and meet the bank only through the order of the stop's lists and the completion that lowers a core's count. The bank is therefore an in-order sink here, and adding the stop to the message model would multiply that model's 1.5 million states by the stop's.

The model has two cores at one stop, each with two request ids, and two CXL ports with one line and one bank each. The pool keeps one entry for each port and has no shared entry, so a port holds one accepted request at most, and QUOTA is 1. This is the smallest size at which a retried request, its resend and a younger request of the same core meet while the other core keeps the port's entry taken. QUOTA 2 would need three ids, since with two a core at its quota has no request left to retry. Tickets count modulo 3, one more than a core's ids, just as 6-bit tickets allow 63 requests of a core to a port.

A core sends a new request to either line while it has a free id, and resends a retried request at any time after its retry completion arrives. The cores do not keep the interface's rule against new requests to a port while one of their requests there waits for a resend, so the checks also cover a requester that breaks it. The stop decides an arriving request in one step, checking hold, quota and space in that order. The bank takes the head of a port's list at any time, which frees the entry, and completes the request later, which lowers the count. The completion reaches the requester in that same step, since a requester may wait as long as it likes before it uses the id again. A hold waits for space from the second space retry of its next ticket. The kept slot of a port then goes to a waiting core at the end of the first decision that starts without an owner, or at any time between decisions, so at most one decision runs in the gap, as in the interface. With two cores, the round-robin reduces to "the other core first".

A message that its receiver does not expect stops the check with an error: a request whose id the stop still holds, a resend with a ticket that no hold has issued, and a retry completion or a completion for a request that awaits no answer.

Rumur checks invariants and "can always reach" liveness, but not fairness, so we cannot ask it directly whether a request that is resent for ever is accepted. We check the steps that starvation needs instead. A held request is never retried for space after an entry has been kept free for it, and a waiting hold is never passed over twice for the kept slot, so once its hold waits, a held request gets the next entry that its port frees after at most one turn of each other core. The request that made its core keep a unit of quota is never retried for quota after a completion of that core, so it gets the next unit. Since the bank always drains and completes, every held request is accepted once its requester resends.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - How the retry model checks it
   * - Ownership
     - The stop holds a request at most once, and each sending gets exactly one answer (a retry completion or a completion).
   * - Order
     - No request is accepted while an older request of its core to its line waits to be resent.
   * - Kept slot
     - A held request is never retried for space after an entry was kept free for it, and no waiting hold is passed over twice.
   * - Quota
     - In every state a core's count equals its accepted requests that have not completed, so a retry never changes it and it is zero when the stop is idle. The request that set the core's quota keep is never retried for quota after the count has fallen.
   * - Tickets
     - A set hold has one ticket for each waiting request, every waiting request carries one, and the counter never wraps onto a waiting ticket.
   * - Deadlock
     - A state with no enabled rule is an error, and from every state the stop can return to idle, with no request out, every count zero and every hold clear.

Properties
----------

The two bank models check the following.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - How it is checked
   * - Ownership
     - No two valid ways hold one line, and no M2S tag has two headers or two responses in flight.
   * - Data
     - A load completes with the version of the last store to its line that arrived before it.
   * - Order
     - When a request allocates, joins a list or completes as no-fill, no older request to its line is still in a lane or in the retry queue.
   * - Deadlock
     - The message model proves that a state with every request complete can be reached from every state (a liveness property, so it also catches livelock). The pipeline model flags a state in which no transition changes anything while a request is pending. It checks no livelock, but each wake-up needs a response or a freed record, and there are only finitely many.
   * - Overflow
     - Pipeline model only: a push into a full ready queue, retry share, walk queue or no-fill queue is an error. A lost M2S header shows as a deadlock.

Results
-------

The first rows are the figures of one ``make model`` and one ``make model-selftest`` run with two verifier threads. The other rows are runs of a changed copy, made once and not part of ``make model``. The bank models' changed copies ran with four threads, and those of the retry model with two.

.. list-table::
   :header-rows: 1
   :widths: 40 18 12 30

   * - Model and size
     - States
     - Time
     - Result
   * - Message model, 1 way, 2 lines
     - 1,455,829
     - 32 s
     - no error
   * - Pipeline model, 2 ways, 2 lines
     - 24,789,268
     - 148 s
     - no error
   * - Retry model, 2 cores, 2 ports, 1 kept entry a port
     - 2,049,941
     - 113 s
     - no error
   * - Broken pipeline copy without the retry-queue compare
     - 13,333
     - 0 s
     - order violation, as intended
   * - Broken retry copy, kept entry open to other cores
     - 7,767
     - 0 s
     - held request retried for space, as intended
   * - Message model, 2 ways, 2 lines
     - 2,297,617
     - 46 s
     - no error
   * - Message model, 2 ways, 3 lines
     - 14,511,781
     - 382 s
     - no error, too slow for ``make model``
   * - Pipeline model, 1 way, 2 lines, ready queues of one
     - 6,109,486
     - 20 s
     - no error
   * - Pipeline model, 2 ways, 3 lines
     - 135,356,352
     - 476 s
     - no error, too slow for ``make model``
   * - Pipeline model without the bypass register
     - 3,907
     - 0 s
     - two M2S headers for one tag
   * - Pipeline model, 3 lines, without the L1 and L2 compare
     - 34,475
     - 0 s
     - order violation
   * - Retry model with the plan's hold (one id, cleared on its acceptance), first version of the model
     - 7,131
     - 0 s
     - younger request accepted ahead of an older retried one
   * - Retry model, hold cleared on the first acceptance of its ticket next
     - 134
     - 0 s
     - waiting request left without a hold
   * - Retry model without the quota keep
     - 798
     - 0 s
     - held request retried for quota after its core's count fell
   * - Retry model, quota keep given up on a retry for space
     - 7,812
     - 0 s
     - held request retried for quota after its core's count fell
   * - Retry model, a retry lowers the count
     - 7
     - 0 s
     - count differs from the accepted requests
   * - Retry model, a retry for space keeps its counted unit (quota counted a stage before space)
     - 3
     - 0 s
     - count differs from the accepted requests
   * - Retry model, 2 tickets for 2 ids
     - 18
     - 0 s
     - ticket counter wraps onto a waiting request
   * - Retry model, kept slot given up on a retry for space
     - 2,049,941
     - 125 s
     - no error
   * - Retry model, kept slot to the lowest waiting core
     - 2,049,941
     - 121 s
     - no error
   * - Retry model, hold waits from the first space retry
     - 939,899
     - 56 s
     - no error
   * - Retry model with one shared pool entry
     - 47,277
     - 2 s
     - no error
   * - Retry model, 3 cores with 1 id each, 1 port, round-robin by core number
     - 1,412
     - 0 s
     - no error
   * - The same, kept slot to the lowest waiting core
     - 1,434
     - 0 s
     - waiting hold passed over by both other cores

What the models found
---------------------

Each finding below is a test case in ``tests/cases/protocol_cases.rst``.

**An order retry could sleep forever** (message model). Suppose an order retry wakes on the events that would wake the older entry for its line. A prefetch to X takes the only way, and a load to Y retries for want of a way. The DRS for X wakes the load to Y. A second load to Y now arrives, finds the first one in the retry queue and retries with cause order, asleep. The first load to Y is picked, allocates and leaves the queue. No entry is left for the second load to follow, and no other request is pending that would cause a response or a freed record, so it never wakes. The rule is now that an order retry wakes as soon as no older entry for its line remains in the retry queue. Rule L0-2 still keeps it behind any older entry.

**A record retry could miss its wake-up** (pipeline model). Port 0 holds two records (a prefetch to X and a load that joined it) and a store to Y on port 1 holds the third. In the cycle that the walk engine completes the store and frees its record, a load to Y is in L1. L1 read the record map before the free, finds no record and retries. The entry reaches the retry queue one cycle later, after the wake-up has passed. Port 1 now holds no record, so no later free wakes it. At the bank's own sizes the port at its limit still holds 127 other records whose frees wake the entry later, so there the race only delays it, but the model's three records for two ports of two show that it deadlocks as soon as the limits add up to more than the pool. We fixed it the same way as the response case. A lookup that retries for want of a record, in the cycle that a record of its port is freed, enters the queue awake.

**The bypass is needed, and sufficient at one entry.** A store to X allocates way 0 in L1 while a load to Y reads the set in L0. Without the bypass the load sees way 0 free in L1 and allocates it as well, overwriting the store's entry, so two M2S headers carry one tag. With the bypass register both models pass.

**The compare with L1 and L2 is needed.** Lines X and Z both belong to port 0. A store to Z allocates WRITE, and a load to Z right behind it retries with cause line. While the load is in L2, not yet in the retry queue, a prefetch to Z is picked in L0. If L0 compared only with the retry queue, the prefetch would find the WRITE entry and complete as no-fill ahead of the older load. The two-line model cannot show this, because its lines sit on different ports and the same line never has three requests this close, so we found it with a three-line copy.

**The retry-queue compare is needed.** A load to X allocates, and a store to X sets store waiting and retries. Without the compare, a prefetch to X that arrives next finds the READ entry and completes as no-fill ahead of the older store. This is the broken copy that ``make model-selftest`` runs.

Each retry-model finding below is a directed case of the testbench (:doc:`testbench`, section Retry cases).

**A younger request could pass a retried one of its own core** (retry model). The first version of the model followed the plan, with one hold per core and port that named the oldest retried request by its id and cleared when that request was resent and accepted. Core 1 fills port 0's entry. Core 0 sends A to line X on port 0, which is retried for space and sets the hold, and then B to X, which is retried because of the hold. A is resent and accepted, which clears the hold, and completes. Core 0 now sends C to X, which finds no hold and a free entry and is accepted, ahead of B. The requester cannot prevent this, since it may not have B's retry completion yet and never learns when a resend is accepted. The stop cannot either, because once A is in it knows neither that B exists nor its id. Tickets fix it. A hold counts the retries of its core and port (issued) and the acceptances (next), every retry completion carries the request's ticket, and the resend must return it, so only the oldest waiting request of that core and port can be accepted.

**A core could starve its own held request** (retry model, with tickets). Core 1 has one request accepted on port 0 at QUOTA 1, and its next request to port 0 is retried for quota and held. A completion lowers the count to 0, and core 1's next new request, to port 1 where it has no hold, takes the free unit before the held request is resent. The resend is retried for quota again, and this can repeat for ever although the requester always resends. The fix is the quota keep. The first quota retry of a core's request makes the core keep one unit for that request's port, and the core's requests to other ports then need a count below QUOTA - 1.

**The quota keep must survive a retry for space.** If the keep were given up when its request is retried for space, the same starvation comes back. The held request, now without the keep, is retried for quota and gives up the kept slot, the core's other port takes the unit, the next freed entry is kept for it again, and its resend is again retried for quota. The changed copy fails with the same message as the case above.

**The kept slot is needed** (retry model, DR-14). If the other cores could take an entry with one free instead of two while a core has the port's kept slot, core 0's held request finds the entry taken each time it is resent after core 1's request leaves, and is retried for space without end. This is the broken copy that ``make model-selftest`` runs.

What had to be decided
----------------------

The rules left these points open. The models use the choices below, and the bank RTL must follow them.

- A request enters the retry queue at L2. The wake-up from a response lookup happens in that lookup's L1 cycle and includes the entry that enters from L2 in the same cycle.
- A woken retry keeps its slot while it is in L0 to L2. If it retries again it goes back to sleep in that slot with its new cause, and it leaves the queue at L2 when it succeeds.
- The L0 compare applies to prefetches as well, so a prefetch never completes ahead of an older request to its line.
- L0 takes an S2M response only when the walk queue has a free slot for it and for every response lookup in L1 and L2.
- Prefetch no-fill completions wait in a one-entry queue. A prefetch (new or woken) is admitted only when that queue has more free slots than there are prefetch lookups in L1 and L2. The no-fill queue has priority over the walk engine at the completion output.
- In the model a freed record wakes only the record retries of its own port. That is safe only while the per-port limits add up to no more than the pool (4 ports of 128 records make 512), so that when no record is free every port holds its limit and will free one. RECORDS may be set up to 256, so the bank wakes the record retries of every port instead. A wake-up that finds no record only sends the entry to sleep again, so the wider rule keeps every property that the model checks.

The retry model needed these decisions, which the interface's section Acceptance and retry now states.

- A hold is two ticket counters rather than the id of one request, and a request keeps its ticket through every later retry. With 6-bit counters a core may have at most 63 requests to one port sent and not completed. The changed copy with two tickets for two ids shows the counter wrapping onto a waiting request.
- A hold waits for space, and can take the kept slot, only from the second space retry of its next ticket, and a quota retry starts that count again. The first retry leaves a freed entry to whoever comes first, so the starvation checks hold from the second retry on.
- A hold's own retry comes first. A request that is not the resend with ticket next is retried for hold even when its core is below its quota and its port has room.
- The kept slot belongs to a port, not to a bank list, because the pool counts free entries per port. The stop therefore needs no record of which bank a held request's line hashes to.
- A core keeps at most one unit of quota, for the port of its first quota retry, and releases it only when a request to that port is accepted. While a core waits with a kept unit, its other ports run with one unit less, and at QUOTA 1 they stop until the held request is in.
- Every decision is one step in arrival order and sees the outcome of the one before it. The model has no cycles, so the RTL must keep the decisions of one stop strictly in order, which the single decision stage does.

What the models leave out
-------------------------

Both models have one set, so the set hash and the per-set match of the wake-ups are not exercised. The message model with two ways and three lines, which has both a full set and reordering, ran once in 382 s without error but is over the five-minute limit, so ``make model`` runs one way and two lines. The pipeline model has two ways and two lines, so it never fills the set and never retries with cause "set". A copy with one way covers that case and ran once without error (see the results above). A copy with three lines, two of them on port 0, also ran once without error. It brings three requests to one line close together on one port, which is where the L1 and L2 compare matters, but it needs 476 s and 9.6 GB. The ready queues hold two headers because with one, admission never lets two lookups of one port sit in L0 and L1 together, and the same-line hazards of the pipeline would not be reached. The bank models also leave out the table clear after reset, the split of the waiter records over two single-port macros and its conflict between the L2 write and the walk engine's read, the header formats, the port unit's own queues, and the B0 stepping's prefetch rule.

The retry model has one stop, two cores, one bank for each port and no shared pool entry. A copy with one shared entry passes (see the results above). A copy with three ids and QUOTA 2 had reached 82 million states without error, with 13 million more still queued, when its 60-minute limit stopped it, so it is not a result. With two cores it cannot show the round-robin over a stop's eight cores, and the copy that hands the kept slot to the lowest waiting core passes as well. A copy with three cores of one id each on one port, which numbers the cores and hands the slot round-robin, passes, and its lowest-first version fails, but it has no same-core order and no quota keep, and eight cores are not checked. The copy that gives up the kept slot on a retry for space also passes, because the round-robin then hands it straight back within one turn, and so does the copy that keeps the slot from the first space retry, which the interface rejects for idle entries, not for a fault. The model leaves out cycle timing (the count's fall one edge after the completion, an entry freed in the decision's own cycle, the retry register and mesh ready), cores that use another stop, resets and a change of INTERLEAVE. These are covered by the testbench's directed runs. The model treats a resend that carries a ticket while no hold is set as an error, where the stop treats it as new, because without a reset it cannot happen.
