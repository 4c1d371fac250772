// Reference model of the tracker at its ports, with the stimulus and controls that the bench models share
package lst_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STOPS = 4;
  localparam int PORTS = 4;
  localparam int CORES = 32;
  localparam int WAYS = 8;
  localparam int WBUFS = 1024;
  localparam bit [5:0] RING_NODE = 6'h15;

  // Inputs of the design change this long after the clock edge, clear of gated clocks.
  localparam realtime INPUT_DELAY = 0.1;

  localparam bit [1:0] OP_LOAD = 2'd0;
  localparam bit [1:0] OP_STORE = 2'd1;
  localparam bit [1:0] OP_PREFETCH = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  localparam bit [7:0] REG_CONTROL = 8'h00;
  localparam bit [7:0] REG_INTERLEAVE = 8'h01;
  localparam bit [7:0] REG_QUOTA = 8'h02;
  localparam bit [7:0] REG_RECORDS = 8'h03;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_BANK_LINES = 8'h08;
  localparam bit [7:0] REG_BANK_RETRIES = 8'h0C;
  localparam bit [7:0] REG_CORE_COUNT = 8'h20;

  // Field formats
  typedef struct packed {
    bit [38:0] reserved;
    bit [9:0]  wbuf;
    bit [15:0] id;
    bit [4:0]  core;
    bit [1:0]  opcode;
    bit [39:0] line;
  } mesh_request_t;

  typedef struct packed {
    bit [14:0] reserved;
    bit [9:0]  wbuf;
    bit [11:0] tag;
    bit [1:0]  port;
    bit        error;
    bit        nofill;
    bit [1:0]  opcode;
    bit [4:0]  core;
    bit [15:0] id;
  } completion_t;

  typedef struct packed {
    bit [1:0]  opcode;
    bit [9:0]  wbuf;
    bit [11:0] tag;
    bit [39:0] line;
  } m2s_header_t;

  typedef struct packed {
    bit [14:0] reserved;
    bit        error;
    bit [15:0] tag;
  } s2m_header_t;

  typedef struct packed {
    bit [5:0]  node;
    bit        write;
    bit        done;
    bit [7:0]  index;
    bit [15:0] sequence_number;
    bit [31:0] data;
  } ring_packet_t;

  typedef struct packed {
    bit        write;
    bit        error;
    bit [15:0] tag;
  } injection_t;

  // One random stream for the whole bench, so that a seed repeats a run in every process
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // Idle data on the design's inputs draws from a stream of its own, so that it leaves the traffic unchanged.
  bit [63:0] idle_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed} ^ ({32'd0, seed} << 29);
    if (random_state == 0) begin
      random_state = 64'd1;
    end
    idle_state = 64'h2545_F491_4F6C_DD1D ^ {seed, 32'd0};
  endfunction

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic bit [31:0] idle_word();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 7;
    idle_state ^= idle_state << 17;
    return idle_state[63:32];
  endfunction

  function automatic int unsigned random_range(int unsigned high, int unsigned low = 0);
    return low + random_word() % (high - low + 1);
  endfunction

  // Line hash
  function automatic bit [1:0] fold2(bit [31:0] upper);
    bit [1:0] folded = 2'b00;
    for (int group = 0; group < 16; group++) begin
      folded ^= upper[2*group +: 2];
    end
    return folded;
  endfunction

  function automatic bit [5:0] fold6(bit [31:0] upper);
    return upper[5:0] ^ upper[11:6] ^ upper[17:12] ^ upper[23:18] ^ upper[29:24] ^ {4'b0, upper[31:30]};
  endfunction

  function automatic bit [1:0] bank_of(bit [39:0] line);
    return line[1:0] ^ fold2(line[39:8]);
  endfunction

  function automatic bit [5:0] set_of(bit [39:0] line);
    return line[7:2] ^ fold6(line[39:8]);
  endfunction

  function automatic bit [7:0] bank_set_of(bit [39:0] line);
    return {bank_of(line), set_of(line)};
  endfunction

  function automatic bit [39:0] line_at(bit [1:0] bank, bit [5:0] set, bit [31:0] upper);
    return {upper, set ^ fold6(upper), bank ^ fold2(upper)};
  endfunction

  // Interleave decode from the INTERLEAVE register value
  function automatic bit [1:0] port_of(bit [39:0] line, bit [31:0] interleave);
    bit [39:0] shifted = line >> interleave[2:0];
    case (interleave[5:4])
      2'd0: return 2'd0;
      2'd1: return {1'b0, shifted[0]};
      default: return shifted[1:0];
    endcase
  endfunction

  // Configuration as software last wrote it
  bit [31:0] interleave = 32'h20;
  int quota = 16;

  // Mesh stop controls
  mesh_request_t stimulus[STOPS][$];
  int unsigned request_gap_percent = 0;
  int unsigned completion_ready_percent = 100;
  bit wbuf_busy[WBUFS] = '{default: 1'b0};

  // Controller controls
  int unsigned response_delay_min = 20;
  int unsigned response_delay_max = 120;
  int unsigned error_percent = 0;
  int unsigned m2s_credit_grant = 32;
  int unsigned credit_return_delay = 2;
  int unsigned ctl_ready_delay[PORTS] = '{default: 4};
  bit stall_port[PORTS] = '{default: 1'b0};
  bit hold_line[bit [39:0]];
  bit pair_mode = 1'b0;
  injection_t injections[PORTS][$];

  // Counters that the models keep
  longint pair_cycles = 0;

  function automatic bit [9:0] take_wbuf();
    int start = random_range(WBUFS - 1);
    for (int offset = 0; offset < WBUFS; offset++) begin
      int index = (start + offset) % WBUFS;
      if (!wbuf_busy[index]) begin
        wbuf_busy[index] = 1'b1;
        return index[9:0];
      end
    end
    $fatal(1, "testbench ran out of write-buffer indexes");
    return 10'd0;
  endfunction

  // A line with the given bank, set and CXL port under the current interleave
  function automatic bit [39:0] pick_line(int bank, int set, int port);
    for (int attempt = 0; attempt < 4096; attempt++) begin
      bit [39:0] line = line_at(bank[1:0], set[5:0], random_word());
      if (port < 0 || port_of(line, interleave) == port[1:0]) begin
        return line;
      end
    end
    $fatal(1, "no line for bank %0d set %0d port %0d", bank, set, port);
    return 40'd0;
  endfunction

  class request_record;
    int stop = 0;
    mesh_request_t request = '0;
    bit [1:0] port = 2'd0;
    longint accept_cycle = 0;
    longint complete_cycle = -1;
    bit nofill = 1'b0;
    bit assigned = 1'b0;
    bit exact = 1'b0;
    int index = 0;
  endclass

  class transaction_record;
    bit [39:0] line = 40'd0;
    bit write = 1'b0;
    bit [11:0] tag = 12'd0;
    bit [1:0] port = 2'd0;
    int index = 0;
    longint issue_cycle = 0;
    longint response_cycle = -1;
    bit error = 1'b0;
    longint first_completion = -1;
    request_record store;
  endclass

  class line_record;
    bit [39:0] line = 40'd0;
    transaction_record transactions[$];
    request_record requests[$];
    transaction_record open;
    int pending = 0;
    longint busy_start[$];
    longint busy_end[$];
  endclass

  class lst_reference;
    longint cycle = 0;
    int errors = 0;

    line_record lines[bit [39:0]];
    line_record set_lines[bit [7:0]][$];
    request_record pending[STOPS][bit [15:0]];
    transaction_record in_flight[bit [11:0]];
    request_record last_accepted[STOPS][$];
    int core_outstanding[CORES] = '{default: 0};
    int pending_count = 0;

    longint accepted = 0;
    longint completed = 0;
    longint abandoned = 0;
    longint m2s_reads = 0;
    longint m2s_writes = 0;
    longint dropped = 0;
    longint nofills = 0;
    longint errors_returned = 0;
    longint stop_completions[STOPS] = '{default: 0};
    longint port_completions[PORTS] = '{default: 0};

    function void report(string message);
      errors++;
      $error("cycle %0d: %s", cycle, message);
    endfunction

    function line_record line_of(bit [39:0] line);
      if (!lines.exists(line)) begin
        line_record record = new;
        record.line = line;
        lines[line] = record;
        set_lines[bank_set_of(line)].push_back(record);
      end
      return lines[line];
    endfunction

    function int transaction_count(bit [39:0] line);
      if (!lines.exists(line)) begin
        return 0;
      end
      return lines[line].transactions.size();
    endfunction

    function bit is_pending(int stop, bit [15:0] id);
      return pending[stop].exists(id);
    endfunction

    function bit is_empty();
      return pending_count == 0 && in_flight.size() == 0;
    endfunction

    function int stop_pending(int stop);
      return pending[stop].size();
    endfunction

    // Mesh request accepted at a stop
    function void accept(int stop, mesh_request_t request);
      request_record record;
      line_record owner;
      int allowance;

      if (pending[stop].exists(request.id)) begin
        $fatal(1, "testbench reused id %0d on stop %0d", request.id, stop);
      end

      record = new;
      record.stop = stop;
      record.request = request;
      record.port = port_of(request.line, interleave);
      record.accept_cycle = cycle;
      pending[stop][request.id] = record;
      pending_count++;
      accepted++;

      owner = line_of(request.line);
      if (owner.pending == 0) begin
        owner.busy_start.push_back(cycle);
        owner.busy_end.push_back(-1);
      end
      owner.pending++;
      owner.requests.push_back(record);

      // The count rises only as a request leaves the stop's input register, which holds two,
      // so a core may have the last two requests of every stop beyond its quota.
      core_outstanding[request.core]++;
      last_accepted[stop].push_back(record);
      if (last_accepted[stop].size() > 2) begin
        void'(last_accepted[stop].pop_front());
      end
      allowance = quota;
      for (int other = 0; other < STOPS; other++) begin
        for (int position = 0; position < last_accepted[other].size(); position++) begin
          if (last_accepted[other][position].complete_cycle < 0 &&
              last_accepted[other][position].request.core == request.core) begin
            allowance++;
          end
        end
      end
      if (core_outstanding[request.core] > allowance) begin
        report($sformatf("core %0d has %0d requests outstanding, quota %0d", request.core,
                         core_outstanding[request.core], quota));
      end
    endfunction

    // Same-stop order against an older request, or a younger one, that has its transaction
    function void check_pair(request_record older, request_record younger);
      bit younger_joins;

      if (!older.assigned || !younger.assigned || older.nofill || younger.nofill) begin
        return;
      end
      if (older.request.opcode != OP_STORE && younger.request.opcode != OP_STORE && !(older.exact && younger.exact)) begin
        return;
      end
      younger_joins = younger.request.opcode == OP_LOAD && older.request.opcode != OP_STORE;
      if (younger_joins ? younger.index < older.index : younger.index <= older.index) begin
        report($sformatf("line %h stop %0d: id %0d (opcode %0d) was handled before the older id %0d (opcode %0d)",
                         younger.request.line, younger.stop, younger.request.id, younger.request.opcode,
                         older.request.id, older.request.opcode));
      end
    endfunction

    function void check_order(line_record owner, request_record record);
      foreach (owner.requests[position]) begin
        request_record other = owner.requests[position];
        if (other == record || other.stop != record.stop) begin
          continue;
        end
        if (other.accept_cycle < record.accept_cycle) begin
          check_pair(other, record);
        end else begin
          check_pair(record, other);
        end
      end
    endfunction

    // M2S header leaving on a CXL port
    function void m2s(int port, bit write, m2s_header_t header);
      line_record owner;
      transaction_record transaction;
      bit [39:0] line = header.line;
      bit has_reader = 1'b0;

      if (header.opcode != {1'b0, write}) begin
        report($sformatf("port %0d: %s header with opcode %0d", port, write ? "RwD" : "Req", header.opcode));
      end
      if (!write && header.wbuf != 0) begin
        report($sformatf("port %0d: Req header with wbuf %0d", port, header.wbuf));
      end
      if (port_of(line, interleave) != port[1:0]) begin
        report($sformatf("line %h left on port %0d, interleave gives %0d", line, port, port_of(line, interleave)));
      end
      if (header.tag[11:4] != bank_set_of(line) || header.tag[3]) begin
        report($sformatf("line %h has tag %h, bank %0d set %0d", line, header.tag, bank_of(line), set_of(line)));
      end
      if (in_flight.exists(header.tag)) begin
        report($sformatf("tag %h reused while line %h is in flight", header.tag, in_flight[header.tag].line));
      end
      if (!lines.exists(line) || lines[line].pending == 0) begin
        report($sformatf("M2S for line %h, which has no request", line));
        return;
      end
      owner = lines[line];
      if (owner.open != null) begin
        report($sformatf("second M2S transaction for line %h while tag %h is in flight", line, owner.open.tag));
      end

      transaction = new;
      transaction.line = line;
      transaction.write = write;
      transaction.tag = header.tag;
      transaction.port = port[1:0];
      transaction.index = owner.transactions.size();
      transaction.issue_cycle = cycle;
      owner.transactions.push_back(transaction);
      owner.open = transaction;
      in_flight[header.tag] = transaction;

      if (!write) begin
        m2s_reads++;
        foreach (owner.requests[position]) begin
          request_record other = owner.requests[position];
          if (other.complete_cycle < 0 && other.request.opcode != OP_STORE) begin
            has_reader = 1'b1;
          end
        end
        if (!has_reader) begin
          report($sformatf("MemRd for line %h, which has no load or prefetch outstanding", line));
        end
        return;
      end

      // A MemWr belongs to exactly one store, found by its write-buffer index.
      m2s_writes++;
      foreach (owner.requests[position]) begin
        request_record other = owner.requests[position];
        if (other.complete_cycle < 0 && other.request.opcode == OP_STORE && !other.assigned &&
            other.request.wbuf == header.wbuf) begin
          transaction.store = other;
        end
      end
      if (transaction.store == null) begin
        report($sformatf("MemWr for line %h with wbuf %0d matches no store", line, header.wbuf));
        return;
      end
      transaction.store.assigned = 1'b1;
      transaction.store.exact = 1'b1;
      transaction.store.index = transaction.index;
      foreach (owner.requests[position]) begin
        request_record other = owner.requests[position];
        if (other.stop != transaction.store.stop || other == transaction.store) begin
          continue;
        end
        if (other.accept_cycle < transaction.store.accept_cycle) begin
          if (other.request.opcode == OP_STORE && !other.assigned) begin
            report($sformatf("line %h stop %0d: store id %0d left ahead of the older store id %0d",
                             line, other.stop, transaction.store.request.id, other.request.id));
          end
        end else if (other.assigned && !other.nofill) begin
          report($sformatf("line %h stop %0d: id %0d was handled before the older store id %0d",
                           line, other.stop, other.request.id, transaction.store.request.id));
        end
      end
      check_order(owner, transaction.store);
    endfunction

    // S2M header taken by the tracker; returns 0 when the tracker must drop it
    function bit response(int port, bit write, s2m_header_t header);
      transaction_record transaction;

      if (!in_flight.exists(header.tag[11:0])) begin
        dropped++;
        return 1'b0;
      end
      transaction = in_flight[header.tag[11:0]];
      if (transaction.write != write || transaction.port != port[1:0]) begin
        dropped++;
        return 1'b0;
      end
      transaction.response_cycle = cycle;
      transaction.error = header.error;
      in_flight.delete(header.tag[11:0]);
      lines[transaction.line].open = null;
      return 1'b1;
    endfunction

    // Entries exist only while one of their requests is outstanding, so a no-fill prefetch
    // needs another request to its line, or eight other lines of its set, in its window.
    function bit nofill_possible(request_record record);
      line_record owner = lines[record.request.line];
      int busy_lines = 0;

      foreach (owner.requests[position]) begin
        request_record other = owner.requests[position];
        if (other != record && other.accept_cycle <= cycle &&
            (other.complete_cycle < 0 || other.complete_cycle >= record.accept_cycle)) begin
          return 1'b1;
        end
      end
      for (int position = 0; position < set_lines[bank_set_of(record.request.line)].size(); position++) begin
        line_record neighbour = set_lines[bank_set_of(record.request.line)][position];
        if (neighbour == owner) begin
          continue;
        end
        foreach (neighbour.busy_start[period]) begin
          if (neighbour.busy_start[period] <= cycle &&
              (neighbour.busy_end[period] < 0 || neighbour.busy_end[period] >= record.accept_cycle)) begin
            busy_lines++;
            break;
          end
        end
      end
      return busy_lines >= WAYS;
    endfunction

    // Earliest transaction that a load or a filled prefetch may have been served by
    function transaction_record pick_read(line_record owner, request_record record, completion_t completion,
                                          output int candidates);
      int lowest = 0;
      transaction_record chosen;

      candidates = 0;
      foreach (owner.requests[position]) begin
        request_record other = owner.requests[position];
        if (other.stop != record.stop || other.accept_cycle >= record.accept_cycle) begin
          continue;
        end
        if (other.request.opcode == OP_STORE && !other.assigned) begin
          report($sformatf("line %h stop %0d: id %0d completed ahead of the older store id %0d",
                           owner.line, record.stop, record.request.id, other.request.id));
        end
        if (!other.assigned || other.nofill) begin
          continue;
        end
        if (other.request.opcode == OP_STORE || record.request.opcode != OP_LOAD) begin
          lowest = (other.index + 1 > lowest) ? other.index + 1 : lowest;
        end else begin
          lowest = (other.index > lowest) ? other.index : lowest;
        end
      end

      foreach (owner.transactions[position]) begin
        transaction_record transaction = owner.transactions[position];
        if (transaction.write || transaction.tag != completion.tag || transaction.index < lowest) begin
          continue;
        end
        if (transaction.response_cycle < 0 || transaction.response_cycle >= cycle ||
            transaction.error != completion.error) begin
          continue;
        end
        if (transaction.first_completion >= 0 && transaction.first_completion <= record.accept_cycle) begin
          continue;
        end
        if (record.request.opcode != OP_LOAD && transaction.issue_cycle <= record.accept_cycle) begin
          continue;
        end
        candidates++;
        if (chosen == null) begin
          chosen = transaction;
        end
      end
      return chosen;
    endfunction

    // Completion header leaving on a mesh stop
    function void complete(int stop, completion_t completion);
      request_record record;
      line_record owner;
      transaction_record transaction;
      bit [1:0] opcode;
      int candidates;

      if (!pending[stop].exists(completion.id)) begin
        report($sformatf("stop %0d: completion for id %0d, which is not outstanding", stop, completion.id));
        return;
      end
      record = pending[stop][completion.id];
      owner = lines[record.request.line];
      opcode = (record.request.opcode == OP_RESERVED) ? OP_PREFETCH : record.request.opcode;

      if (completion.core != record.request.core || completion.opcode != opcode ||
          completion.port != record.port || completion.reserved != 0 ||
          completion.wbuf != ((opcode == OP_STORE) ? record.request.wbuf : 10'd0)) begin
        report($sformatf("stop %0d id %0d: completion %h, expected core %0d opcode %0d port %0d wbuf %0d",
                         stop, completion.id, completion, record.request.core, opcode, record.port,
                         (opcode == OP_STORE) ? record.request.wbuf : 10'd0));
      end

      if (completion.nofill) begin
        if (opcode != OP_PREFETCH || completion.tag != 0 || completion.error) begin
          report($sformatf("stop %0d id %0d: no-fill completion %h for opcode %0d", stop, completion.id,
                           completion, opcode));
        end else if (!nofill_possible(record)) begin
          report($sformatf("stop %0d id %0d: prefetch of line %h got no-fill with no entry or full set possible",
                           stop, completion.id, record.request.line));
        end
        record.nofill = 1'b1;
        record.assigned = 1'b1;
        nofills++;
      end else if (opcode == OP_STORE) begin
        transaction = null;
        foreach (owner.transactions[position]) begin
          if (owner.transactions[position].store == record) begin
            transaction = owner.transactions[position];
          end
        end
        if (transaction == null || transaction.response_cycle < 0 || transaction.response_cycle >= cycle) begin
          report($sformatf("stop %0d id %0d: store to line %h completed before its NDR", stop, completion.id,
                           record.request.line));
        end else if (completion.tag != transaction.tag || completion.error != transaction.error) begin
          report($sformatf("stop %0d id %0d: store completion tag %h error %0d, transaction tag %h error %0d",
                           stop, completion.id, completion.tag, completion.error, transaction.tag,
                           transaction.error));
        end
      end else begin
        transaction = pick_read(owner, record, completion, candidates);
        if (transaction == null) begin
          report($sformatf("stop %0d id %0d: %s of line %h completed with tag %h error %0d, no DRS matches",
                           stop, completion.id, (opcode == OP_LOAD) ? "load" : "prefetch", record.request.line,
                           completion.tag, completion.error));
        end else begin
          record.assigned = 1'b1;
          record.exact = candidates == 1;
          record.index = transaction.index;
          if (transaction.first_completion < 0) begin
            transaction.first_completion = cycle;
          end
          check_order(owner, record);
        end
      end

      if (completion.error) begin
        errors_returned++;
      end
      record.complete_cycle = cycle;
      pending[stop].delete(completion.id);
      pending_count--;
      core_outstanding[record.request.core]--;
      owner.pending--;
      if (owner.pending == 0) begin
        owner.busy_end[owner.busy_end.size() - 1] = cycle;
      end
      if (opcode == OP_STORE) begin
        wbuf_busy[record.request.wbuf] = 1'b0;
      end
      completed++;
      stop_completions[stop]++;
      port_completions[record.port]++;
    endfunction

    // Core reset: everything in flight is abandoned
    function void abandon();
      abandoned += pending_count;
      for (int stop = 0; stop < STOPS; stop++) begin
        request_record outstanding[bit [15:0]] = pending[stop];
        foreach (outstanding[id]) begin
          if (outstanding[id].request.opcode == OP_STORE) begin
            wbuf_busy[outstanding[id].request.wbuf] = 1'b0;
          end
        end
        pending[stop].delete();
        last_accepted[stop].delete();
      end
      lines.delete();
      set_lines.delete();
      in_flight.delete();
      for (int core = 0; core < CORES; core++) begin
        core_outstanding[core] = 0;
      end
      pending_count = 0;
    endfunction

    // End of run
    function void finish();
      int reads;
      int readers;

      if (pending_count != 0) begin
        report($sformatf("%0d requests never completed", pending_count));
        for (int stop = 0; stop < STOPS; stop++) begin
          request_record outstanding[bit [15:0]] = pending[stop];
          foreach (outstanding[id]) begin
            $display("  stop %0d id %0d line %h opcode %0d accepted at %0d", stop, id,
                     outstanding[id].request.line, outstanding[id].request.opcode, outstanding[id].accept_cycle);
          end
        end
      end
      foreach (in_flight[tag]) begin
        report($sformatf("line %h tag %h still in flight", in_flight[tag].line, tag));
      end
      foreach (lines[line]) begin
        line_record owner = lines[line];
        reads = 0;
        readers = 0;
        foreach (owner.transactions[position]) begin
          if (!owner.transactions[position].write) begin
            reads++;
          end
        end
        foreach (owner.requests[position]) begin
          if (owner.requests[position].request.opcode != OP_STORE && !owner.requests[position].nofill) begin
            readers++;
          end
        end
        if (reads > readers) begin
          report($sformatf("line %h had %0d MemRd for %0d loads and prefetches", line, reads, readers));
        end
      end
    endfunction
  endclass

  lst_reference model;

endpackage
