Design review
=============

The plan was reviewed before any design work, against the requirements
alone. Every finding was shown with a concrete failing case and was fixed in
the plan before the RTL was written. The rules that came out of it are part of
:doc:`specification`, and the runs named below are described in
:doc:`testbench`. ``make model`` runs the protocol models of
:doc:`protocol_model`.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Port 1 returns a DRS for one bank and an NDR for another in the same
       cycle, each within its credits. The S2M queue macro has one write port,
       so one header is lost, its entry never frees and its credit never
       returns.
     - high
     - The two 32-bit headers of a cycle are written as one 64-bit word with a
       valid bit for each half in flops. The read side passes one header a
       cycle, and a port's NDR and DRS credits add up to 128.
     - s2m_pairs
   * - DR-2
     - The bank came from the page number and the set from ``L[5:0]``, so a
       4 KB page went to one bank. A streaming stop got 0.5 lines a cycle and
       four stops about 1.4, against 1.969.
     - high
     - The bank is ``L[1:0]`` and the set ``L[7:2]``, each XORed with a fold
       of ``L[39:8]``, which is also the tag.
     - workload, s2m_pairs (its 4 KB stride part)
   * - DR-3
     - A stop's head request waits on one full bank and holds everything
       behind it. A queue model gave 1,750 to 1,900 lines per 1,000 cycles
       for random distinct lines.
     - high
     - Each stop keeps a queue for each bank, sized by the random-line run.
     - random
   * - DR-4
     - Merged loads in sets 0 to 31 hold all 512 records, and a load to empty
       set 40 retries for a record. It waits for a response to set 40, which
       never comes, and 16 such retries stop the bank. A full ready queue had
       no outcome at all.
     - high
     - A retry carries its cause and wakes on that cause's event. A retry
       that enters while a response to its set is one stage behind enters
       awake. Admission at L0 reserves the ready-queue slot.
     - records, fullset, ``make model``
   * - DR-5
     - The bank dropped its ready only when the retry queue was full, with
       two lookups and three requests already on the way, so a hot set lost
       requests.
     - high
     - L0 admits a request only with a retry slot and a ready-queue slot
       counted over L1 and L2. Requests wait in per-port lanes, and every
       partition crossing runs on credits.
     - fullset, hotset, port_stall, badtag_quota
   * - DR-6
     - A store retries for want of a record, a record frees, and a new load to
       the same line allocates ahead of the store.
     - medium
     - L0 compares each new request with the retry queue, and a match retries
       behind the older request.
     - collide, ``make model``
   * - DR-7
     - The loop budget left out the macro derate (638 ps of logic and wire,
       not 675) and the B0 count, which arrives 100 to 250 ps after the hit
       vector. A 60 ps reserve could not hold B0 at 1.0 GHz without a resize.
     - high
     - A0 keeps 120 ps of slack on the allocate endpoints, a dedicated spare
       group sits within 10 um of the pick logic, and synthesis keeps the
       valid and allocate nets by name.
     - routed A0 bank timing of those endpoints, and the B0 trial on the
       routed bank
   * - DR-8
     - The tag macros keep stale or random words through reset, so the first
       load may retry forever or join a list whose records were freed.
     - high
     - Each bank clears its 64 sets in 64 cycles after reset, and the tracker
       holds mesh ready low and grants no S2M credit until then.
     - core_reset (stale lines asked for again, and a request in the first
       cycle of ready), ring, the four-state simulation (macros start
       unknown)
   * - DR-9
     - S2M has no ready, so responses sent during a core reset were lost with
       their credits, and a stale DRS could complete a new line that reused
       its tag.
     - high
     - The core reset comes with the controllers' CXL.mem transaction reset.
       S2M credits are granted again after the clear, M2S credit counters
       restart at zero, and traffic waits for CONTROL.enable.
     - core_reset, ring_reset, ring
   * - DR-10
     - M5 is vertical in ASAP7, so the port unit's bank pins on its east edge
       could not be on M5.
     - medium
     - Pins on north and south edges are on M5, on east and west edges on M4.
     - pin placement, the floorplan check in CI
   * - DR-11
     - The spare cluster named a mux cell, which ASAP7 lacks.
     - medium
     - AO22 takes its place.
     - spare placement in the flow

Second review
-------------

The fixed plan was reviewed again by reading it, with nothing run. Six more
cases were worked through, and each one holds for the plan as written. The
fixes are tested, but the plan's own failures were not simulated. The one
case left open then was fixed later by the retry change below.

.. list-table::
   :header-rows: 1
   :widths: 40 42 18

   * - Case
     - Outcome
     - Covered by
   * - A younger request passes an older one to the same line while the
       older one is still on its way from L1 or L2 to the retry queue.
     - Holds for the plan as written. Fixed by comparing each new request with
       the retrying lookups in L1 and L2 as well as with the queue
       (:doc:`specification`, section Same-line order).
     - records, collide, pipeline model
   * - A CXL port without credit blocks the other ports at the mesh stops.
       The stop queues are per bank and shared by the four ports, so a full
       queue stops the stop.
     - Holds for the plan as written. Fixed by the stops' entry pools and
       retry completions (DR-12 to DR-14 below), since the mesh has no
       per-port stop signal.
     - port_stall, which fails under 90% of the other ports' figure without
       the stall
   * - Retries for one stalled CXL port fill the shared retry queue and the
       waiter records.
     - Holds for the plan as written. Fixed by four retry slots for each port
       and a per-port record limit (RECORDS register).
     - port_stall, hotset
   * - A woken retry allocates while its port's ready queue is full.
     - Holds for the plan as written. Fixed by applying the ready-queue
       admission to woken retries too.
     - port_stall, pipeline model
   * - The initial CXL credits are lost when the tracker and a controller
       leave reset at different times.
     - Holds for the plan as written. Fixed by ``cxl_lst_ready`` and
       ``cxl_ctl_ready`` (:doc:`interface`, section Credits and the ready
       signals).
     - core_reset
   * - The ring cannot hold off a write while the node is busy or the core
       domain is in reset.
     - Holds for the plan as written. Fixed by passing such a packet on with
       done clear, so that software sends it again.
     - ring

Review of the retry change
--------------------------

The second review's open case led to a change of the top. A stop now keeps
an entry pool with a queue for each bank and CXL port, and a request that
cannot be queued is taken on the mesh and answered with a retry completion.
That change, and the top's power feed, were reviewed against the requirements
and the changed plan in the same way as the first review, with each fault
shown by a concrete case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - Port 0 returns no credit, the queues of port 0 fill and every core is
       soon retried on a port-0 line. With one hold for each core, that
       core's requests to ports 1 to 3 are retried as well, so within a few
       dozen cycles nothing is taken for any port.
     - high
     - Each core has one hold for each CXL port. Requests to one line always
       go to the same bank and port, so line order needs nothing more, and
       the core's other ports run on.
     - port_stall (the other ports' figure with port 0 stalled, held to 90%
       of the same workload without the stall, and a core's younger
       port-0 request held while its requests to ports 1 to 3 complete)
   * - DR-13
     - The quota was checked in the decode stage and the full queue a stage
       later. A request counted and then retried never completed, so its
       count never fell, and after a few resends its core was retried for
       quota for ever. In the same split, an older store retried for a full
       queue and a younger load to its line retried for quota in one cycle
       could leave the load in the hold, so the load passed the store.
     - high
     - Both causes are decided in one stage, which also writes the queue and
       counts the request against the count it is about to change. A retry
       completion never changes the count, and the hold keeps the oldest
       retried request.
     - badtag_quota (a core at its quota with its queue full, resending many
       times, and a store and a load to one line retried back to back)
   * - DR-14
     - A slot kept for the oldest retried core for 8 cycles, a credit every
       20 cycles and a 40-cycle mesh round trip: every resend of that core
       lands after its window, and it is never taken. Any fixed window
       depends on the mesh round trip, which the tracker does not bound.
     - high
     - The freed slot is kept until the oldest held request is resent, and
       is given up early only if that resend is retried for quota. The
       requester must resend every retried request.
     - hotset (one core retried while others keep its queue full, with
       resend delays from 4 to 400 cycles)
   * - DR-15
     - Sixteen separate queues of two entries a stop, at about 60 bits an
       entry, add about 17,000 cells and 3,200 um2 to a top planned at
       13,000 cells, and the die grows to about 2.8:1.
     - medium
     - One entry pool a stop, with an index list for each bank and port and
       one entry kept for each port, sized by the queueing run and kept
       within the freeze outline plus 2%.
     - top synthesis cell count against the die-area goal
   * - DR-16
     - A feed point at every crossing of the chip's M8 with the top's M7,
       every 12.5 um, lets even a minimum M7 strap pass the IR check, so the
       check no longer tests the top's own grid.
     - high
     - The feed is taken at a chip M8 pitch of 20 um per net, so that the
       top's M7 still spreads the current. The integration notes give the
       current of each crossing and the lowest voltage that the chip must
       hold there, which is the chip's own share.
     - the top's whole sign-off with the new feed

Review of the top's drop analysis
---------------------------------

Release 1.0 left the top's static drop open, with sign-off at 11.2% and the
project's own analysis at 1.08%. A plan to cut each partition's supply pins
into short pieces, so that sign-off would draw the current along them, was
reviewed against the analysis script, the run records and the check. The
plan was dropped, and the own analysis was corrected and sizes the grid.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - Sign-off ties every pin shape of an instance to one node. A bank's
       pins cut into 5.4 um pieces become some 840 pieces 2 mOhm apart,
       where the metal between two neighbours is about 21 Ohm, so the bank's
       current enters wherever the top's grid is stiffest and the figure is
       a mean, not the worst point.
     - high
     - The split abstract is dropped. The check's item stays open with a
       reason that names both faults of its partition model.
     - the pending rows of the top's drop
   * - DR-18
     - The own analysis left the partitions' supply terminals connected at
       0 W, which ties the 27 straps of a bank together at their centre
       nodes, and with one partition's pins split its loads would vanish and
       the analysis would pass.
     - high
     - The partitions leave the supply nets and their pins stay as wire.
       The analysis fails when a partition gets no load, when its loads
       differ from its run's power by more than 0.5%, or when the crossings
       do not deliver the whole load.
     - ``make ir-lst_top-cases``; the before and after record on the
       release's top
   * - DR-19
     - The macros take 89.8 of a bank's 97.3 mW, in columns on its west and
       east edges, so the band between two banks carries far more than the
       even spread along the pins gives, and 1.08% is not a bound.
     - high
     - Each partition draws at every node of its M5 pins the current of its
       own sign-off analysis, scaled to its run's power. The top's grid is
       strengthened where that map puts the current.
     - the corrected analysis on the release's top and on the new grid;
       the top's whole sign-off of both steppings
   * - DR-20
     - The top's LEF draws each M7 supply strap as one shape, so a chip
       analysis that attaches current as sign-off does reads about 8.6% at
       the top's terminal and crossing currents up to 5.2 mA against the
       3.5 mA of the integration notes.
     - high
     - The integration notes give the current of every crossing from the
       corrected analysis, as a generated file, and say that the LEF pins
       are not a current model.
     - the crossing table from the corrected analysis
   * - DR-21
     - Pin pieces cut at the M6 pitch fall under the M6 straps at every
       crossing or at none, and the grid generator keeps partial vias.
     - low
     - None needed, since the split abstract is dropped.
     - none

Review of the plan for releases 1.2 and 2.0
-------------------------------------------

Release 1.1 left flat timing 1.9 ps short of hold at the fast corner on the
port unit's CXL inputs, where the top's own sign-off reads +8.4 ps, and its
power report shows every macro clock pin toggling in every cycle. The plan
answers with a comparison of the partitions' timing views against flat timing
in release 1.2 and a clock gate on every macro clock pin in release 2.0. The
changed plan was reviewed in the same way as before, against the requirements,
the run records of power and of release 1.1, the SRAM wrappers, the lookup
RTL and the macros' models and Liberty. The review confirmed that a gated
clock changes no read or stored value, because every read word is used only in
the cycle after its read, and that the gates take 135.7 mW off the block,
which leaves 358.7 mW. Release 2.0 built the fixes of DR-22 to DR-24, DR-26
and DR-27, and its run (runs/release-2.0.rst) is the one named for them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - An ICGx1 that drives a 25 fF macro clock pin has about 190 ps of rise
       delay at SS and a slew of 371 ps (limit 320 ps), and about 229 ps at
       TT, against the 60 ps that sign-off allows at clock pins. The flow's
       don't-use list keeps ICG cells from being sized. The gate's clock then
       arrives about 180 ps ahead of its macro's, and with the gate's 65 ps
       setup the worst allocate path (833.0 ps at ``wen_in``) keeps about
       98 ps against the 120 ps reserve, and 56 ps in B0. The bank's clock
       reaches its macro pins in about 165 ps, less than the gate's own
       delay, so those pins cannot be balanced.
     - high
     - The wrapper instantiates a larger gate: ``lst_clock_gate`` with
       ``MACRO = 1`` is an ICGx5 in LVT, 58 ps into a macro pin at SS with a
       72 ps slew (an ICGx1 gives 203 ps and 399 ps), placed by query beside
       the pin it drives. The loop budget falls from 670 to 607 ps.
     - release 2.0: the bank signs off at +97.7 ps with its clock slew at
       33.6 ps, and ``make b0-timing`` leaves 248.9 ps on the allocate
       endpoints on A0 and 189.9 ps on B0 (runs/release-2.0.rst)
   * - DR-23
     - After a core reset the bank clears all eight ways in 64 cycles
       (``wr_en = clearing || way_write``) while no lookup reaches L1. A
       write gate opened by a lookup in the update stage stays shut for all
       512 clear writes. After a reset in mid-traffic an abandoned read entry
       stays valid and a later load that joins it never completes, and at
       power-on the tags stay unknown.
     - high
     - Each gate opens on exactly its macro's enable, which in the bank
       includes the clear. Each wrapper asserts in simulation that its gate
       is open whenever its macro is enabled, and ``make
       gate-assertion-case`` shows the assertion stopping a write gate that
       opens only with a lookup.
     - release 2.0: core_reset in mid-traffic and the four-state run pass on
       the RTL and the routed netlists with every wrapper's assertion in, and
       ``make gate-assertion-case`` fails as it must
   * - DR-24
     - A write gate on a wider enable runs at 85% duty in place of its own
       way's. In each bank that costs 0.86 mW on way 0, 1.59 mW on way 1 and
       at least 2.26 mW on each of ways 4 to 7. Exact gates give 358.7 mW,
       16.3 mW under the 375 mW target, while wide gates on ways 4 to 7 give
       394.9 mW and on all eight about 422 mW. The trial's worst allocate
       path ends at the write enable of way 5, one of the ways where a wide
       gate costs most.
     - high
     - Exact gates on all eight ways, since the placed and routed bank
       carries them (249 ps of allocate reserve on A0). No wide gate is used
       and the tag write stays in L1, so the pipeline is unchanged.
     - release 2.0: the block reads 371.51 mW in the top's whole sign-off run
       (runs/power.rst)
   * - DR-25
     - The plan's aim of views within 2 ps of flat timing cannot be checked
       from the two runs. The flat check counts the port budgets from the
       mean clock arrival over every register, the partitions' included
       (about 484 ps at SS), and the top's own run over the top's registers
       only (about 475 ps), which puts 9 ps on every top-port path by
       construction. The flat check also reads the router's parasitics where
       sign-off extracts its own, and the project's one-corner sessions have
       read one bank database 48.5 ps (setup) and 29.7 ps (hold) away from
       sign-off. The 10.3 ps hold gap therefore cannot be charged to the
       view, and a margin sized from it would partly be sized from
       measurement differences.
     - high
     - ``make boundary-timing`` times the top twice for each mode and
       corner, once with the partitions' timing views and once with their
       routed netlists, with the same SPEF, the same derates and one fixed
       reference register. Paths that touch no partition must agree within
       0.1 ps, and each partition pin is then compared by class. The top's
       port budgets now count from the mean clock arrival over the top's own
       registers (:doc:`specification`, section Targets), and the flat check
       takes the same rule.
     - ``make boundary-timing`` on the release 1.1 layout and on the release
       1.2 finals, with its run record
   * - DR-26
     - ``lst_bank_lookup``, ``lst_bank_records`` and ``lst_port_s2m`` have
       no scan enable, which the gates need. Port lists therefore change
       outside the wrappers, and the B0 RTL patches that reach those lists
       must be renewed.
     - low
     - ``scan_en`` reaches the three modules, and the B0 bank patch was
       renewed for the moved lines (the top's patch applied unchanged).
     - ``make b0`` from the release 2.0 finals, with the B0 RTL proved equal
       to the B0 netlists
   * - DR-27
     - The flat check and sign-off both pick the clock pins they measure
       without macros and clock gates, so insertion and skew would never be
       measured at the 88 gated macro pins.
     - medium
     - The project's flat check measures the 88 macro clock pins behind the
       gates as sinks, and the spare check traces each one through its gate
       to a clock port.
     - release 2.0: the flat check's insertion and skew over 43,078 flops
       and the 88 macro pins
   * - DR-28
     - The B0 ECO moved the same hold endpoints by 0.5 ps, from -1.9 to
       -2.4 ps (TNS from -9.0 to -17.9 ps), and B0 can add no hold cell to
       win it back.
     - medium
     - In release 1.2 the top's hold repair of A0 leaves margin above zero
       on the CXL inputs into the port unit, for B0 to use.
     - the flat timing of B0 in ``make checks-b0``
