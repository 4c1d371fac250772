Protocol models of the bank
===========================

The bank serializes loads, stores and prefetches per line, merges loads into waiter lists and replays requests from its retry queue. Its rules can fail on a single line hit by two requests a few cycles apart, so we check them with two small Murphi models before the bank RTL is written. The message model ``model/lst_protocol.m`` checks the rules as messages between cores, bank and memory. The pipeline model ``model/lst_pipeline.m`` checks the same rules as the bank applies them, cycle by cycle, where L1 decides on words that L0 read a cycle earlier.

Both are run by ``make model``, which is not part of CI. ``make model-selftest`` runs a deliberately broken copy of the pipeline model (made by ``tests/cases/lst_pipeline_no_retry_compare.sed``, which removes the L0 compare of new requests against the retry queue) and passes only if the checker rejects it with an order violation.

Message model
-------------

Two cores send four requests in all, each a load, store or prefetch to line X or Y, into one lane. The table is one set with one way, so a second line fills the set. There are two waiter records, a retry queue of two, a walk queue of two and one CXL port. M2S and S2M messages are held per M2S tag and delivered in any order, and memory keeps a version number per line that every store raises by one.

Each lookup is one atomic step. The bank takes an S2M response, the oldest woken retry that no older asleep entry for its line blocks, or a new request while the retry queue has a free slot, in any order. The walk engine completes one waiter a step and frees its record. Any message that the receiving state does not expect stops the check with an error: a response that finds no entry or an entry in the other state, a second response for one tag, or an entry reused while its tag is still in flight.

Pipeline model
--------------

This model has one set with two ways, lines X and Y on CXL ports 0 and 1, four requests, lanes of two entries, three waiter records with at most two per port, a retry queue of two entries per port, ready queues of two headers per port, a walk queue of two and a no-fill completion queue of one. The rule ``clock`` moves every stage by one cycle. The ports, the device and the top act between cycles: a request arrives when its lane has room, a port unit returns its M2S credit at any time, the device answers any header in flight, and the top returns the completion credit.

L0 reads the set from the tag macros before L1 writes it, so a lookup that follows a write by one cycle holds the old word. L1 replaces that way with the one-entry bypass register, compares, decides, writes the macro and loads the bypass register. L2 writes the waiter record, pushes the M2S header, the no-fill completion or the walk item, or puts the request into the retry queue. L0 admits lookups with the counts given in the specification's section on the bank, and it compares a new request's line with the retry queue and with the retrying lookups in L1 and L2.

Properties
----------

Both models check the following.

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

These are the figures of one ``make model`` run with four verifier threads. The other rows are runs of a changed copy, made once and not part of ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 40 18 12 30

   * - Model and size
     - States
     - Time
     - Result
   * - Message model, 1 way, 2 lines
     - 1,455,829
     - 26 s
     - no error
   * - Pipeline model, 2 ways, 2 lines
     - 24,789,268
     - 82 s
     - no error
   * - Broken copy without the retry-queue compare
     - 5,061
     - 0 s
     - order violation, as intended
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

What the models found
---------------------

Each finding below is a test case in ``tests/cases/protocol_cases.rst``.

**An order retry could sleep forever** (message model). Suppose an order retry wakes on the events that would wake the older entry for its line. A prefetch to X takes the only way, and a load to Y retries for want of a way. The DRS for X wakes the load to Y. A second load to Y now arrives, finds the first one in the retry queue and retries with cause order, asleep. The first load to Y is picked, allocates and leaves the queue. No entry is left for the second load to follow, and no other request is pending that would cause a response or a freed record, so it never wakes. The rule is now that an order retry wakes as soon as no older entry for its line remains in the retry queue. Rule L0-2 still keeps it behind any older entry.

**A record retry could miss its wake-up** (pipeline model). Port 0 holds two records (a prefetch to X and a load that joined it) and a store to Y on port 1 holds the third. In the cycle that the walk engine completes the store and frees its record, a load to Y is in L1. L1 read the record map before the free, finds no record and retries. The entry reaches the retry queue one cycle later, after the wake-up has passed. Port 1 now holds no record, so no later free wakes it. At the bank's own sizes the port at its limit still holds 127 other records whose frees wake the entry later, so there the race only delays it, but the model's three records for two ports of two show that it deadlocks as soon as the limits add up to more than the pool. We fixed it the same way as the response case. A lookup that retries for want of a record, in the cycle that a record of its port is freed, enters the queue awake.

**The bypass is needed, and sufficient at one entry.** A store to X allocates way 0 in L1 while a load to Y reads the set in L0. Without the bypass the load sees way 0 free in L1 and allocates it as well, overwriting the store's entry, so two M2S headers carry one tag. With the bypass register both models pass.

**The compare with L1 and L2 is needed.** Lines X and Z both belong to port 0. A store to Z allocates WRITE, and a load to Z right behind it retries with cause line. While the load is in L2, not yet in the retry queue, a prefetch to Z is picked in L0. If L0 compared only with the retry queue, the prefetch would find the WRITE entry and complete as no-fill ahead of the older load. The two-line model cannot show this, because its lines sit on different ports and the same line never has three requests this close, so we found it with a three-line copy.

**The retry-queue compare is needed.** A load to X allocates, and a store to X sets store waiting and retries. Without the compare, a prefetch to X that arrives next finds the READ entry and completes as no-fill ahead of the older store. This is the broken copy that ``make model-selftest`` runs.

What had to be decided
----------------------

The rules left these points open. The models use the choices below, and the bank RTL must follow them.

- A request enters the retry queue at L2. The wake-up from a response lookup happens in that lookup's L1 cycle and includes the entry that enters from L2 in the same cycle.
- A woken retry keeps its slot while it is in L0 to L2. If it retries again it goes back to sleep in that slot with its new cause, and it leaves the queue at L2 when it succeeds.
- The L0 compare applies to prefetches as well, so a prefetch never completes ahead of an older request to its line.
- L0 takes an S2M response only when the walk queue has a free slot for it and for every response lookup in L1 and L2.
- Prefetch no-fill completions wait in a one-entry queue. A prefetch (new or woken) is admitted only when that queue has more free slots than there are prefetch lookups in L1 and L2. The no-fill queue has priority over the walk engine at the completion output.
- In the model a freed record wakes only the record retries of its own port. That is safe only while the per-port limits add up to no more than the pool (4 ports of 128 records make 512), so that when no record is free every port holds its limit and will free one. RECORDS may be set up to 256, so the bank wakes the record retries of every port instead. A wake-up that finds no record only sends the entry to sleep again, so the wider rule keeps every property that the model checks.

What the models leave out
-------------------------

Both models have one set, so the set hash and the per-set match of the wake-ups are not exercised. The message model with two ways and three lines, which has both a full set and reordering, ran once in 382 s without error but is over the five-minute limit, so ``make model`` runs one way and two lines. The pipeline model has two ways and two lines, so it never fills the set and never retries with cause "set". A copy with one way covers that case and ran once without error (see the results above). A copy with three lines, two of them on port 0, also ran once without error. It brings three requests to one line close together on one port, which is where the L1 and L2 compare matters, but it needs 476 s and 9.6 GB. The ready queues hold two headers because with one, admission never lets two lookups of one port sit in L0 and L1 together, and the same-line hazards of the pipeline would not be reached. The models also leave out the table clear after reset, the split of the waiter records over two single-port macros and its conflict between the L2 write and the walk engine's read, the header formats, the port unit's own queues, and the B0 stepping's prefetch rule.
