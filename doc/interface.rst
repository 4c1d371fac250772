Tumbes-LST interface
====================

This document states what is seen at the tracker's ports and registers: the
signals, the field formats, the handshakes and what the tracker does with each
request. It is the reference for the testbench and the reference model. The
line address ``L`` is the 40-bit line number, bits 45 to 6 of the 46-bit host
physical address.

Top-level ports
---------------

All ports but the ring's are in the ``clk`` domain. Every port has a register
next to its pin. Once reset has acted, a data output is 0 in every cycle in
which its valid is low (``cxl_m2s_data`` of a port while neither of its
valids is high). The reserved bits of every header are 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - west (south-west corner)
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - west (south-west corner)
     - core-domain reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - west (south-west corner)
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - west (south-west corner)
     - ring-domain reset, active low, asynchronous assertion
   * - ``mesh_req_valid[3:0]``, ``mesh_req_ready[3:0]``
     - in, out
     - 4 + 4
     - north
     - request handshake, one bit a mesh stop
   * - ``mesh_req_data[447:0]``
     - in
     - 4 x 112
     - north
     - request of stop ``s`` in bits ``112*s+111 : 112*s``
   * - ``mesh_cpl_valid[3:0]``, ``mesh_cpl_ready[3:0]``
     - out, in
     - 4 + 4
     - north
     - completion handshake, one bit a stop
   * - ``mesh_cpl_data[255:0]``
     - out
     - 4 x 64
     - north
     - completion header of stop ``s`` in bits ``64*s+63 : 64*s``
   * - ``cxl_req_valid[3:0]``, ``cxl_rwd_valid[3:0]``
     - out
     - 4 + 4
     - south
     - M2S Req and M2S RwD header valid, one bit a CXL port; never both in one cycle
   * - ``cxl_m2s_data[255:0]``
     - out
     - 4 x 64
     - south
     - M2S header of port ``p`` in bits ``64*p+63 : 64*p``
   * - ``cxl_req_credit[3:0]``, ``cxl_rwd_credit[3:0]``
     - in
     - 4 + 4
     - south
     - one M2S credit a pulse, from the controller
   * - ``cxl_ndr_valid[3:0]``, ``cxl_drs_valid[3:0]``
     - in
     - 4 + 4
     - south
     - S2M NDR and DRS header valid; both may be high in one cycle
   * - ``cxl_ndr_data[127:0]``, ``cxl_drs_data[127:0]``
     - in
     - 4 x 32 each
     - south
     - S2M header of port ``p`` in bits ``32*p+31 : 32*p``
   * - ``cxl_ndr_credit[3:0]``, ``cxl_drs_credit[3:0]``
     - out
     - 4 + 4
     - south
     - one S2M credit a pulse, to the controller
   * - ``cxl_lst_ready[3:0]``
     - out
     - 4
     - south
     - the tracker's port is out of reset and counts M2S credits
   * - ``cxl_ctl_ready[3:0]``
     - in
     - 4
     - south
     - the controller's port is out of reset and counts S2M credits
   * - ``ring_in_valid``, ``ring_in_data[63:0]``
     - in
     - 1 + 64
     - west
     - ring packet in, ``ring_clk`` domain
   * - ``ring_out_valid``, ``ring_out_data[63:0]``
     - out
     - 1 + 64
     - west
     - ring packet out, ``ring_clk`` domain
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - 24 + 24
     - west
     - scan chains: 4b+c for bank b chain c, 16 to 19 the port unit, 20 to 23 the top

Mesh request
------------

A request moves when ``mesh_req_valid[s]`` and ``mesh_req_ready[s]`` are both
high at a rising edge of ``clk``. ``mesh_req_valid`` may fall before its
request moves.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - line
     - line address ``L``
   * - 41:40
     - opcode
     - 0 load, 1 store, 2 prefetch, 3 reserved (handled as a prefetch)
   * - 46:42
     - core
     - requesting core, 0 to 31
   * - 62:47
     - id
     - request id, returned in the completion
   * - 72:63
     - wbuf
     - write-buffer index of a store's data in the CXL controller (ignored for other opcodes)
   * - 73
     - resend
     - the request is a resend and carries the ticket of its last retry
   * - 79:74
     - ticket
     - ticket of the last retry completion (ignored without resend)
   * - 111:80
     - reserved
     - ignored

Core ``c`` sends its requests on stop ``c[4:3]``, so stop 0 serves cores 0 to
7, stop 1 cores 8 to 15, and so on. Section Acceptance and retry says what
happens when a core uses another stop.

Mesh completion
---------------

Every request that moves on the mesh gets exactly one completion, on the stop
that sent it. A request that the stop retries gets a retry completion (bit 49
set) soon after its decision. A request that the stop accepts gets its
completion once its line's S2M response is back, or a nofill completion. A
completion moves when ``mesh_cpl_valid[s]`` and ``mesh_cpl_ready[s]`` are
both high. Once valid, a completion and its data stay unchanged until they
move. A nofill completion has error 0, tag 0 and the port that the line
decodes to. A retry completion has nofill 0, error 0, tag 0 and the port that
the line decodes to, and carries the id, core, opcode and write-buffer index
of the request as a bank completion would. Bits 63:49 of a bank completion are
0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - id
     - request id
   * - 20:16
     - core
     - core of the request
   * - 22:21
     - opcode
     - opcode of the request (3 is returned as 2)
   * - 23
     - nofill
     - a prefetch that was not filled (line already in flight, or no free way)
   * - 24
     - error
     - the S2M response carried its error bit
   * - 26:25
     - port
     - CXL port of the line
   * - 38:27
     - tag
     - M2S tag of the line's transaction (0 with nofill)
   * - 48:39
     - wbuf
     - write-buffer index of a store, else 0
   * - 49
     - retry
     - the request was not accepted and must be resent
   * - 51:50
     - cause
     - with retry: 0 space, 1 quota, 2 hold (3 is not used)
   * - 57:52
     - ticket
     - with retry: the ticket that the resend must carry
   * - 63:58
     - reserved
     - 0

M2S header
----------

One header a cycle a port, on ``cxl_req_valid[p]`` (MemRd) or
``cxl_rwd_valid[p]`` (MemWr). The tracker sends a Req only while it holds a
Req credit of that port and an RwD only with an RwD credit. A header that
waits only for its credit is sent three cycles after the credit arrives: with
the pulse on ``cxl_req_credit[p]`` or ``cxl_rwd_credit[p]`` in cycle n, its
valid is high in cycle n + 3.

The Req and RwD channels of a port share its one header a cycle, and the
interface sets no order or share between them. When both have a header ready
in a cycle, either may go first, so a header that meets one of the other
channel in its cycle n + 3 may leave later.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - line
     - line address ``L``
   * - 51:40
     - tag
     - ``{bank[1:0], set[5:0], way[3:0]}``
   * - 61:52
     - wbuf
     - write-buffer index (RwD), 0 on Req
   * - 63:62
     - opcode
     - 0 MemRd, 1 MemWr

S2M header
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - tag
     - tag of the M2S transaction; the tracker decodes bits 11:0 only
   * - 16
     - error
     - passed to every completion of the line
   * - 31:17
     - reserved
     - ignored

An NDR completes a MemWr and a DRS completes a MemRd. An NDR and a DRS may
arrive on one port in the same cycle. The tracker holds 128 S2M headers a
port, so the NDR and DRS credits that it grants a port add up to 128: 64 of
each. It returns one credit of the header's kind for every header that it
has passed on to its bank.

Credits and the ready signals
-----------------------------

Every credit counter, on either side, starts at zero after reset. The
receiver grants its initial credits by pulses, one a cycle.

* The tracker raises ``cxl_lst_ready[p]`` once its port unit is out of reset
  and every bank has cleared its table. The controller must not send M2S
  credits while it is low, which after a core-domain reset lasts from the
  edge at which it falls until it rises again. What the tracker does with a
  credit pulse in that time is not defined. A pulse after ``rst_n`` falls
  but before ``cxl_lst_ready[p]`` falls is lost in the reset. A controller
  may grant at most 127 Req and 127 RwD credits a port.
* ``cxl_ctl_ready[p]``, once high, stays high until the next core-domain
  reset.
* The tracker sends its 64 NDR and 64 DRS credits on port ``p`` only once
  every bank has cleared its table and ``cxl_ctl_ready[p]`` is high.

The same scheme runs on every crossing between the partitions and the
channel registers inside the tracker. Each bank grants 8 response slots to
the port unit, each lane of a bank holds 4 requests, and the top grants each
bank 12 completion slots.

Partition ports
---------------

``lst_bank`` (four copies):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``req_valid``, ``req_data``
     - in
     - 1 + 77
     - north
     - request: ``{port[1:0], wbuf[9:0], id[15:0], stop[1:0], core[4:0], opcode[1:0], line[39:0]}`` (line in the low bits)
   * - ``req_credit[3:0]``
     - out
     - 4
     - north
     - one lane entry freed, a bit a CXL port
   * - ``cpl_valid``, ``cpl_data``
     - out
     - 1 + 66
     - north
     - completion: ``{stop[1:0], header[63:0]}``
   * - ``cpl_credit``
     - in
     - 1
     - north
     - one completion slot freed in the top
   * - ``cfg_record_limit[8:0]``
     - in
     - 9
     - north
     - waiter records one CXL port may hold, 1 to 256
   * - ``sts_ready``
     - out
     - 1
     - north
     - the table clear has ended
   * - ``sts_lines[11:0]``, ``sts_retries[4:0]``
     - out
     - 12 + 5
     - north
     - valid entries, retry-queue occupancy
   * - ``m2s_valid[3:0]``, ``m2s_data[63:0]``
     - out
     - 4 + 64
     - south
     - one M2S header a cycle, one-hot by CXL port
   * - ``m2s_credit[3:0]``
     - in
     - 4
     - south
     - one port-unit slot freed, a bit a CXL port
   * - ``s2m_valid``, ``s2m_data[11:0]``
     - in
     - 1 + 12
     - south
     - response: ``{drs, error, set[5:0], way[3:0]}``
   * - ``s2m_credit``
     - out
     - 1
     - south
     - one response slot freed
   * - ``spare_in[3:0]``, ``spare_out[3:0]``
     - in, out
     - 4 + 4
     - north
     - reserved for ECOs; inputs tied low at the top, outputs driven low
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - south middle (``clk``), north
     - ``rst_n`` is the top's registered core reset
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4 + 4
     - north
     - scan chains

``lst_port``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``bankK_m2s_valid[3:0]``, ``bankK_m2s_data[63:0]``
     - in
     - 4 + 64
     - east
     - M2S headers from bank K (K = 0 to 3)
   * - ``bankK_m2s_credit[3:0]``
     - out
     - 4
     - east
     - one slot freed for bank K, a bit a CXL port
   * - ``bankK_s2m_valid``, ``bankK_s2m_data[11:0]``
     - out
     - 1 + 12
     - east
     - responses to bank K
   * - ``bankK_s2m_credit``
     - in
     - 1
     - east
     - bank K freed a response slot
   * - ``cxl_*``
     - 
     - 
     - south
     - every top-level ``cxl_*`` port, with the same name and width
   * - ``cfg_banks_ready``
     - in
     - 1
     - north
     - every bank has cleared its table
   * - ``sts_ready``
     - out
     - 1
     - north
     - the port unit is out of reset
   * - ``spare_in[3:0]``, ``spare_out[3:0]``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - 
     - north
     - as for the bank

Configuration ring
------------------

The ring runs on ``ring_clk``. A packet moves on every cycle in which
``ring_in_valid`` is high; the ring has no ready. The node passes every
packet on after one register, except one that it takes.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:58
     - node
     - destination node; the tracker's is 6'h15
   * - 57
     - write
     - 1 write, 0 read
   * - 56
     - done
     - set by the node that carried out the access
   * - 55:48
     - index
     - register index
   * - 47:32
     - sequence
     - software's own, passed on unchanged
   * - 31:0
     - data
     - write data; on a read answered with done set, the read data

A packet for node 6'h15 with done clear is taken when the node is idle and
the core domain is out of reset, except at the third and fourth ``ring_clk``
edges after a ring-domain reset (section Resets). The node then writes or reads the register
through a request and acknowledge handshake into the core domain, and sends
the packet on with done set, and with the read data, in the first cycle in
which it passes no other packet. A packet for the node that arrives while the
node is busy or while the core domain is in reset is passed on unchanged, with
done clear, and software sends it again.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - CONTROL
     - 0: enable
     - 0
     - ``mesh_req_ready`` is low while clear, and requests already taken are decided as usual
   * - 0x01
     - INTERLEAVE
     - 2:0 granule, 5:4 ports
     - 0x20
     - the port is ``(L >> granule) mod n``, n = 1, 2, 4 for ports = 0, 1, 2 (3 acts as 2)
   * - 0x02
     - QUOTA
     - 5:0
     - 16
     - requests a core may have outstanding (0 admits none)
   * - 0x03
     - RECORDS
     - 8:0
     - 128
     - waiter records one CXL port may hold in a bank (0 acts as 1, above 256 as 256); reads back as written
   * - 0x04
     - STATUS
     - 0: ready, 1: reserved in A0, no-entry flag in B0, 2: enable
     - 
     - read only; ready is set when every bank has cleared its table; bit 1 reads 0 in A0, and in B0 is set once a bank has dropped a response since the last core-domain reset
   * - 0x08 + k
     - BANK_LINES
     - 11:0
     - 
     - read only, valid entries of bank k
   * - 0x0C + k
     - BANK_RETRIES
     - 4:0
     - 
     - read only, retry-queue occupancy of bank k
   * - 0x20 + c
     - CORE_COUNT
     - 5:0
     - 
     - read only, outstanding requests in slot ``c[2:0]`` of stop ``c[4:3]``

Bits outside a register's fields read 0 and ignore writes. Other indexes read
0 and ignore writes. Configuration registers sit in the
core domain and reset with it. BANK_RETRIES counts the requests in the bank's
retry queue. For example, a load and then a store to a ninth line of a full
set read 2, and a load waiting for a waiter record reads 1.

Resets
------

A core-domain reset is applied together with the CXL controllers' CXL.mem
transaction reset. Requests in flight are abandoned and get no completion.
From the third rising ``clk`` edge after ``rst_n`` falls until every bank has
cleared its table (64 cycles after release), ``mesh_req_ready`` is low, and
``mesh_cpl_valid``, ``cxl_req_valid``, ``cxl_rwd_valid``, ``cxl_lst_ready``
and every credit output are low. ``CONTROL.enable`` then keeps ``mesh_req_ready`` low until
software sets it through the ring. A ring access that is in its handshake
when the core domain enters reset is abandoned: the node sends the packet on
with done clear and becomes idle. The access may or may not have been
carried out before the reset. The data field of an abandoned read is
undefined. ``rst_n`` must stay low for at least four
``ring_clk`` cycles (40 ns) with both clocks running, so that the ring node
sees it, and ``ring_rst_n`` for at least four ``ring_clk`` cycles.
A ring-domain reset alone resets the ring
node, loses a ring access in flight, and leaves the core domain and its
traffic untouched; ``ring_out_valid`` is low while ``ring_rst_n`` is low,
and ``ring_out_data`` is 0 from the first ``ring_clk`` edge after it falls.
Ring packets that arrive while ``ring_rst_n`` is low, or that the node samples
at the first two ``ring_clk`` rising edges after it rises, are lost, and a
packet for the node sampled at the third or fourth edge is passed on with done
clear. What both resets do to the entry pools, holds and
kept slots is given at the end of section Acceptance and retry.

The clocks of the SRAM macros are gated by the macros' own enables inside the
tracker. The gating is not visible at any port. After scan shift the macros'
contents are undefined. After scan shift both resets must be applied before
the tracker is used.

Request handling
----------------

The top registers a request, decodes its CXL port from the interleave
registers, checks the core's quota and computes its bank and set:

* bank = ``L[1:0] ^ fold2(L[39:8])``, where fold2 is the XOR of the sixteen
  2-bit groups of ``L[39:8]``;
* set = ``L[7:2] ^ fold6(L[39:8])``, where fold6 of ``x = L[39:8]`` is
  ``x[5:0] ^ x[11:6] ^ x[17:12] ^ x[23:18] ^ x[29:24] ^ {4'b0, x[31:30]}``;
* the stored tag is ``L[39:8]``.

The stop then accepts the request into its entry pool or retries it, as
section Acceptance and retry describes. An accepted request is handled by its
bank as below. A retried request is not handled at all.

Each bank keeps a table of lines in flight, 64 sets of 8 ways. At most one
M2S transaction is outstanding for a line. The outcome depends on what the
request finds there:

.. list-table::
   :header-rows: 1

   * - Request
     - Finds
     - Outcome
   * - load or prefetch
     - no entry, a free way
     - MemRd; completes after the DRS
   * - load
     - a read in flight, no store waiting
     - joins it; completes after that DRS, with no new MemRd
   * - load
     - a read with a store waiting, or a write in flight
     - waits, then is handled again
   * - store
     - no entry, a free way
     - MemWr; completes after the NDR
   * - store
     - a read in flight
     - waits for the DRS, then is handled again
   * - store
     - a write in flight
     - waits for the NDR, then is handled again
   * - load or store
     - no entry, no free way in the set
     - waits for a response to the set, then is handled again
   * - prefetch
     - any entry, or no free way
     - completes with nofill, no M2S (behind any older request to the line that waits)
   * - any
     - its port's waiter records used up
     - waits for a record to free, then is handled again

In B0, a prefetch that finds no entry allocates only while three or more ways
of its set are free, and completes with nofill otherwise. With one or two free
ways it therefore completes with nofill in B0 and issues a MemRd in A0.

Order:

* Requests to one line are handled in the order in which they reach the
  line's bank; a waiting request is never overtaken by a younger one to the
  same line. Requests that one stop accepts for one bank and CXL port reach
  the bank in the order of acceptance. The order between ports, between
  stops and between banks is free, so two requests to one line from two
  stops may reach the bank in either order, however far apart they were
  accepted.
* Loads that join one read complete in any order (in practice the reverse of
  their arrival).
* Completions to one stop may come in any order, and M2S headers on one port
  may leave in any order but that of one line's transactions.
* An S2M response whose tag names no transaction in flight of its kind (NDR
  for a MemWr, DRS for a MemRd) is dropped. In A0 this has no other effect.
  In B0 it sets the no-entry flag, which STATUS bit 1 shows less than three ``ring_clk``
  cycles after the response reaches its bank's L2 stage, and which only a
  core-domain reset clears.

Acceptance and retry
--------------------

A stop never lowers its ready because one CXL port or one core cannot take
more. It decides every request instead, one a cycle and in arrival order, and
either accepts it into the stop's entry pool or retries it. A retried request
gets a retry completion, holds no place in the order of its line and must be
sent again. For example, with CXL port 0 out of credit, a load to a port-0
line gets a retry completion with cause space, while the next request of the
same core, to a port-1 line, is accepted.

A request that moves on the mesh at a clock edge is decided in the cycle
after it, unless older requests of the stop are still waiting in the input
register, which holds two. All outcomes below are taken at the end of the
decision's cycle, from the state at its start.

Decision
~~~~~~~~

A decision checks three causes in this order and retries the request for the
first that applies:

.. list-table::
   :header-rows: 1

   * - Cause
     - Code
     - The request is retried when
   * - hold
     - 2
     - its core has a hold for its CXL port, and it is not the resend that
       carries the hold's next ticket
   * - quota
     - 1
     - its core's count is at least QUOTA, or QUOTA - 1 while the core keeps
       a unit for another port (section Quota)
   * - space
     - 0
     - its port has no free entry it may take (section Entry pool)

Otherwise it is accepted: it takes a pool entry, its core's count rises by
one, and it joins the stop's list for its bank and port.

Cores and stops
~~~~~~~~~~~~~~~

A stop keeps the counts and the holds of its own eight cores, by
``core[2:0]``. A request of core ``c`` that arrives on another stop ``s`` is
counted and held there as if it came from core ``8s + c[2:0]``, while its
completions still carry ``c``. The two cores then share one count and one
hold per port at that stop, and every rule here still holds for the pair.
Nothing orders a core's requests on two stops, and a core that uses two stops
can have QUOTA requests outstanding at each.

Quota
~~~~~

A core's count rises at the end of the decision that accepts its request,
and falls at the next clock edge after its completion moves on the mesh. A
retry completion does not change it. Because a decision uses the count at the
start of its cycle, a completion that moves at edge ``t`` lowers the count at
edge ``t+1`` and helps decisions from the cycle that follows that edge. QUOTA
0 retries every request for quota. CORE_COUNT ``0x20 + c`` reads the count of
slot ``c[2:0]`` at stop ``c[4:3]``.

A core keeps one unit of its quota for a held request, so that its younger
requests to other ports cannot take every unit that a completion frees. The
first quota retry of a core's request, while the core keeps no unit, makes
the core keep one for that request's port. While it is kept, the core's
requests to other ports are retried for quota when the count is at least
QUOTA - 1, and its requests to the kept port when the count is at least QUOTA.
The unit is released when a request of the core to the kept port is
accepted. A retry for space does not release it.

Entry pool
~~~~~~~~~~

Each stop has 12 entries. Each CXL port keeps 2 of them, and the other 4
are shared. With ``u(p)`` the entries that hold accepted requests of port
``p``, the entries free for port ``p`` are

``a(p) = max(2 - u(p), 0) + 4 - sum over q of max(u(q) - 2, 0)``.

A request may take an entry when ``a(p)`` is at least 1, or at least 2 while
another core of the stop has the kept slot of port ``p``. An entry is held
from the end of the decision that accepts its request to the end of the cycle
in which the request crossbar sends the request to its bank. An entry freed
in the decision's own cycle is not yet free for it.

Holds and tickets
~~~~~~~~~~~~~~~~~

Each stop has one hold for each of its cores and each CXL port. A hold is
either clear or set, and a set hold has two 6-bit tickets, next and issued.

* A request that is retried while its hold is clear sets the hold. It gets
  ticket 0, and next becomes 0 and issued 1. Any ticket that it carried is
  ignored.
* While the hold is set, the resend that carries ticket next is decided for
  quota and space. If it is accepted, next rises by one, and the hold clears
  when next reaches issued. If it is retried, it keeps its ticket.
* While the hold is set, any other request of that core and port is retried
  with cause hold. A request without the resend bit gets ticket issued, and
  issued rises by one. A resend keeps its own ticket.

Every retry completion carries the request's ticket. Once one of a core's
requests to a port has been retried, that core's later requests to the port
are therefore accepted in the order in which they first reached the stop,
however the requester orders its resends. The core's other ports run on.

Kept slot
~~~~~~~~~

Each stop has one kept slot for each CXL port, which goes to one core at a
time. A hold waits for space from the second decision that retries its next
ticket for space, counting the retry that sets the hold, until that ticket's
resend is accepted or retried for quota.
A quota retry of the ticket starts the count of space retries again. The first
space retry leaves the entry to whoever comes first, since most resends find
one, and a slot kept at every first retry stood idle for a whole round trip
at each port of a busy stop.

* At the end of a cycle in which no core has the kept slot of port ``p``, it
  goes to a core whose port-``p`` hold waits for space at the start of that
  cycle, round-robin over ``core[2:0]`` from the core after the last one that
  had it.
* While a core has it, requests of port ``p`` from the stop's other cores
  need ``a(p)`` of 2 or more, so the next entry that frees stays free for the
  core's resend with ticket next.
* The core keeps it while its hold waits for space. It gives it up at the
  end of the cycle in which its resend is accepted or retried for quota, or
  else at the end of the first cycle that starts with its hold not waiting.
  A retry for space leaves it in place.

The kept slot therefore stays however long the resend takes, and gives the
entry up early only for a quota retry, since a full quota frees only when a
completion returns.

Retry completions and ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stop holds one retry completion at a time, in its retry register. The stop's
completion output takes one completion a cycle, round-robin over the banks
that have a completion for the stop at the head of their queue. The retry
completion goes only in a cycle in which no bank has one. A stop's retry
completions leave in the order of their decisions. The order between them
and the banks' completions is free.

A decision that accepts never waits. A decision that retries waits while the
retry register holds a completion that does not leave in that cycle, and the
requests behind it wait too. The input register then fills, and
``mesh_req_ready[s]`` is low in the cycle after a cycle that leaves two
requests in it. Apart from that, ``mesh_req_ready[s]`` is low only in reset,
until the table clear ends and while CONTROL.enable is clear (section
Resets).

What a requester must do
~~~~~~~~~~~~~~~~~~~~~~~~

* Send the requests of core ``c`` on stop ``c[4:3]``, and resend a retried
  request on the stop that retried it.
* Resend every retried request, with its line, opcode, core, id and
  write-buffer index unchanged, bit 73 set and the ticket of its last retry
  completion. A resend may go at any time and in any order.
* Keep at most 63 requests of a core to one CXL port sent and not completed,
  retried ones included, so that the tickets of a hold never wrap.
* Keep each id unique among the core's requests that have not completed,
  retried ones included.
* Send no new request of a core to a CXL port while any of that core's
  requests to the port waits for its resend, and keep each core's new
  requests independent of the other cores' waits. The tracker stays correct
  without this, but every such new request is retried for its hold and takes
  one of the stop's decisions, and the throughput figure of the specification
  holds only for requesters that follow it.

Software must change INTERLEAVE only while no request is outstanding or
waiting for a resend, because a resend that decodes to another port would
leave its hold set for good.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - requests of one core on two stops in one cycle
     - each stop decides its own against its own count (section Cores and
       stops)
   * - a resend and a younger request of the same core and port
     - decided one a cycle in arrival order; while the hold is set only the
       resend with ticket next can be accepted, and the other is retried with
       cause hold
   * - a completion that lowers a core's count and a decision of that core
     - the decision sees the count before the fall unless the completion moved
       at least two edges before the end of the decision's cycle
   * - the crossbar frees an entry in the cycle of a decision
     - the decision does not see the free entry
   * - the kept slot is given up in a cycle
     - it goes to the next core at the earliest at the end of the following
       cycle, and in that cycle any request of the port needs ``a(p)`` of 1
   * - a retry completion and a bank completion for one stop
     - the bank completion goes first
   * - completions of two banks for one stop
     - round-robin over the banks
   * - requests of several stops for one bank
     - a stop sends at most one request a cycle, and each bank takes one a
       cycle from the stops that offer it one, in an order that rotates every
       cycle; the order between stops is free

A core-domain reset empties the pools and clears every count, kept unit of
quota, hold, kept slot and retry register. Requests in flight, retried ones
included, are abandoned, and a retry completion not yet sent is lost. A
requester sends any request that it still needs again after the reset, as a
new request without a ticket. A ring-domain reset changes none of them.
