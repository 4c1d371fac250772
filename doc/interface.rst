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
high at a rising edge of ``clk``.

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
   * - 111:73
     - reserved
     - ignored

Mesh completion
---------------

Every accepted request gets exactly one completion, on the stop that sent it.
A completion moves when ``mesh_cpl_valid[s]`` and ``mesh_cpl_ready[s]`` are
both high. Once valid, a completion and its data stay unchanged until they
move. A nofill completion has error 0, tag 0 and the port that the line
decodes to.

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
   * - 63:49
     - reserved
     - 0

M2S header
----------

One header a cycle a port, on ``cxl_req_valid[p]`` (MemRd) or
``cxl_rwd_valid[p]`` (MemWr). The tracker sends a Req only while it holds a
Req credit of that port and an RwD only with an RwD credit.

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
  credits while it is low. A controller may grant at most 127 Req and 127
  RwD credits a port.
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
the core domain is out of reset. The node then writes or reads the register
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
     - mesh requests are accepted only while set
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
     - waiter records one CXL port may hold in a bank (0 acts as 1, above 256 as 256)
   * - 0x04
     - STATUS
     - 0: ready, 1: reserved, 2: enable
     - 
     - read only; ready is set when every bank has cleared its table; bit 1 reads 0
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
     - read only, outstanding requests of core c

Other indexes read 0 and ignore writes. Configuration registers sit in the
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
carried out before the reset. ``rst_n`` must stay low for at least four
``ring_clk`` cycles (40 ns) with both clocks running, so that the ring node
sees it, and ``ring_rst_n`` for at least four ``ring_clk`` cycles.
A ring-domain reset alone resets the ring
node, loses a ring access in flight, and leaves the core domain and its
traffic untouched; ``ring_out_valid`` is low while ``ring_rst_n`` is low. Ring packets that
arrive while ``ring_rst_n`` is low, or in the first two ``ring_clk`` cycles
after it rises, are lost.

Request handling
----------------

The top registers a request, decodes its CXL port from the interleave
registers, checks the core's quota and computes its bank and set:

* bank = ``L[1:0] ^ fold2(L[39:8])``, where fold2 is the XOR of the sixteen
  2-bit groups of ``L[39:8]``;
* set = ``L[7:2] ^ fold6(L[39:8])``, where fold6 of ``x = L[39:8]`` is
  ``x[5:0] ^ x[11:6] ^ x[17:12] ^ x[23:18] ^ x[29:24] ^ {4'b0, x[31:30]}``;
* the stored tag is ``L[39:8]``.

A core's count rises when its request leaves the stop's input register,
which holds up to two requests, and falls one cycle after its completion
leaves on the mesh. A request whose core is at its quota stays in the input
register, and ``mesh_req_ready`` is low while it waits there or while the
register is full. A core can therefore have up to two requests a stop
accepted on the mesh beyond its quota.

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

Order:

* Requests to one line are handled in the order in which they reach the
  line's bank; a waiting request is never overtaken by a younger one to the
  same line. Requests of one stop for one bank reach it in order; the order
  between stops, and between banks, is free.
* Loads that join one read complete in any order (in practice the reverse of
  their arrival).
* Completions to one stop may come in any order, and M2S headers on one port
  may leave in any order but that of one line's transactions.
* An S2M response whose tag names no transaction in flight of its kind (NDR
  for a MemWr, DRS for a MemRd) is dropped without effect.
