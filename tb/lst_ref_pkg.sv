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

  localparam bit [1:0] CAUSE_SPACE = 2'd0;
  localparam bit [1:0] CAUSE_QUOTA = 2'd1;
  localparam bit [1:0] CAUSE_HOLD = 2'd2;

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
    bit [31:0] reserved;
    bit [5:0]  ticket;
    bit        resend;
    bit [9:0]  wbuf;
    bit [15:0] id;
    bit [4:0]  core;
    bit [1:0]  opcode;
    bit [39:0] line;
  } mesh_request_t;

  typedef struct packed {
    bit [5:0]  reserved;
    bit [5:0]  ticket;
    bit [1:0]  cause;
    bit        retry;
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

  // Configuration as software last wrote it. While a QUOTA write is on its way, quota holds the
  // higher and quota_floor the lower of the two values.
  bit [31:0] interleave = 32'h20;
  int quota = 16;
  int quota_floor = 16;

  // Mesh stop controls
  mesh_request_t stimulus[STOPS][$];
  int unsigned request_gap_percent = 0;
  int unsigned completion_ready_percent = 100;
  bit wbuf_busy[WBUFS] = '{default: 1'b0};
  int wbufs_in_use = 0;

  // A retried request goes back to its stop, to be sent again after a delay that the run sets.
  typedef struct {
    mesh_request_t request;
    bit [5:0] ticket;
    longint due;
    longint first_retry;
  } resend_t;

  resend_t resend_queue[STOPS][$];
  int unsigned resend_delay_min = 2;
  int unsigned resend_delay_max = 20;

  // In order, a stop resends only the request of each core and CXL port that was first retried
  // earliest, as a requester that keeps its retried requests in a list would. Otherwise any
  // request whose delay is over may go, which the interface allows as well.
  bit resend_in_order = 1'b1;

  // A core sends nothing new to a CXL port while one of its requests to it waits for a resend,
  // and a stop then sends the next request of another core instead.
  bit hold_back_new = 1'b1;
  int waiting_resends[CORES][PORTS];

  // Delays for a core's next retries, in the order in which their completions arrive, before the random ones
  int unsigned resend_script[CORES][$];

  // Controller controls
  int unsigned response_delay_min = 20;
  int unsigned response_delay_max = 120;
  int unsigned error_percent = 0;
  int unsigned m2s_credit_grant = 32;
  int unsigned credit_return_delay = 2;
  int unsigned ctl_ready_delay[PORTS] = '{default: 4};
  bit stall_port[PORTS] = '{default: 1'b0};
  bit reset_credit_returns = 1'b0;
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
        wbufs_in_use++;
        return index[9:0];
      end
    end
    $fatal(1, "testbench ran out of write-buffer indexes");
    return 10'd0;
  endfunction

  function automatic void free_wbuf(bit [9:0] index);
    if (wbuf_busy[index]) begin
      wbuf_busy[index] = 1'b0;
      wbufs_in_use--;
    end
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

  // One presentation of a request on the mesh; a resend after a retry is a new one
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
    int attempt = 0;
    longint first_accept_cycle = 0;
    bit retried = 1'b0;
    longint retry_cycle = -1;
    longint first_retry = -1;
    bit [1:0] retry_cause = 2'd0;
    bit [5:0] retry_ticket = 6'd0;
    bit waiting_resend = 1'b0;
    longint evidence = -1;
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

  // Sorted clock edges, counted up to a bound
  class time_list;
    longint values[$];

    function void add(longint value);
      values.push_back(value);
    endfunction

    function void sort_values();
      values.sort();
    endfunction

    function int upto(longint bound);
      int low = 0;
      int high = values.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (values[middle] <= bound) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      return low;
    endfunction
  endclass

  class lst_reference;
    longint cycle = 0;
    int errors = 0;

    line_record lines[bit [39:0]];
    line_record set_lines[bit [7:0]][$];
    request_record pending[STOPS][bit [15:0]];
    transaction_record in_flight[bit [11:0]];
    int core_outstanding[CORES] = '{default: 0};
    int pending_count = 0;

    // Every presentation taken on the mesh since the last core reset, in order, and the quota over time
    request_record attempts[$];
    longint quota_cycles[$];
    int quota_values[$];
    int quota_floors[$];

    // Requests of a core to one CXL port sent and not completed, retried ones included
    int core_port_open[CORES][PORTS];

    // Mesh accept of a stop's latest retried presentation, since retry completions leave in decision order
    longint retried_accept[STOPS] = '{default: -1};

    longint accepted = 0;
    longint resent = 0;
    longint retries = 0;
    longint stop_retries[STOPS] = '{default: 0};
    longint core_retries[CORES] = '{default: 0};
    longint cause_retries[STOPS][4];
    longint core_cause_retries[CORES][4];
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

    // Called on every clk edge; keeps the quota that software last wrote, as the bench widens it during a write
    function void tick(longint now);
      cycle = now;
      if (quota_values.size() == 0 || quota_values[$] != quota || quota_floors[$] != quota_floor) begin
        quota_cycles.push_back(now);
        quota_values.push_back(quota);
        quota_floors.push_back(quota_floor);
      end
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

    // Requests of a stop that are outstanding and not waiting to be sent again
    function int stop_taken(int stop);
      int count = 0;
      foreach (pending[stop][id]) begin
        count += pending[stop][id].waiting_resend ? 0 : 1;
      end
      return count;
    endfunction

    // Mesh request taken at a stop, first sent or sent again after a retry
    function void accept(int stop, mesh_request_t request);
      request_record record;
      request_record previous;
      line_record owner;

      record = new;
      record.stop = stop;
      record.request = request;
      record.port = port_of(request.line, interleave);
      record.accept_cycle = cycle;
      record.first_accept_cycle = cycle;
      if (pending[stop].exists(request.id)) begin
        previous = pending[stop][request.id];
        if (!previous.waiting_resend) begin
          $fatal(1, "testbench reused id %0d on stop %0d", request.id, stop);
        end
        if (previous.request.line != request.line || previous.request.opcode != request.opcode ||
            previous.request.core != request.core ||
            (request.opcode == OP_STORE && previous.request.wbuf != request.wbuf)) begin
          $fatal(1, "testbench changed id %0d of stop %0d when sending it again", request.id, stop);
        end
        record.attempt = previous.attempt + 1;
        record.first_accept_cycle = previous.first_accept_cycle;
        record.first_retry = previous.first_retry;
        resent++;
      end else begin
        pending_count++;
        accepted++;
        core_port_open[request.core][record.port]++;
      end
      pending[stop][request.id] = record;
      attempts.push_back(record);

      owner = line_of(request.line);
      if (owner.pending == 0) begin
        owner.busy_start.push_back(cycle);
        owner.busy_end.push_back(-1);
      end
      owner.pending++;
      owner.requests.push_back(record);
      core_outstanding[request.core]++;
    endfunction

    // A retried request was never accepted: it leaves its line, and its stop sends it again.
    function void retry(int stop, completion_t completion);
      request_record record = pending[stop][completion.id];
      line_record owner = lines[record.request.line];
      resend_t resend;

      bit [1:0] opcode = (record.request.opcode == OP_RESERVED) ? OP_PREFETCH : record.request.opcode;
      bit [9:0] wbuf = (opcode == OP_STORE) ? record.request.wbuf : 10'd0;

      if (completion.core != record.request.core || completion.opcode != opcode || completion.nofill ||
          completion.error || completion.port != record.port || completion.tag != 0 || completion.wbuf != wbuf ||
          completion.cause == 2'd3 || completion.reserved != 0) begin
        report($sformatf("stop %0d id %0d: retry completion %h, expected core %0d opcode %0d port %0d wbuf %0d",
                         stop, completion.id, completion, record.request.core, opcode, record.port, wbuf));
      end
      if (record.accept_cycle < retried_accept[stop]) begin
        report($sformatf("stop %0d id %0d: retry completion of a request taken at %0d after the retry completion of one taken at %0d",
                         stop, completion.id, record.accept_cycle, retried_accept[stop]));
      end
      retried_accept[stop] = record.accept_cycle;
      if (record.assigned) begin
        report($sformatf("stop %0d id %0d: retried after its line's transaction was matched to it", stop,
                         completion.id));
      end
      foreach (owner.requests[position]) begin
        if (owner.requests[position] == record) begin
          owner.requests.delete(position);
          break;
        end
      end
      owner.pending--;
      if (owner.pending == 0) begin
        owner.busy_end[owner.busy_end.size() - 1] = cycle;
      end
      core_outstanding[record.request.core]--;
      record.retried = 1'b1;
      record.retry_cycle = cycle;
      if (record.first_retry < 0) begin
        record.first_retry = cycle;
      end
      record.retry_cause = completion.cause;
      record.retry_ticket = completion.ticket;
      record.waiting_resend = 1'b1;
      retries++;
      stop_retries[stop]++;
      core_retries[record.request.core]++;
      cause_retries[stop][completion.cause]++;
      core_cause_retries[record.request.core][completion.cause]++;

      resend.request = record.request;
      resend.ticket = completion.ticket;
      resend.first_retry = record.first_retry;
      resend.due = cycle + ((resend_script[record.request.core].size() != 0) ?
                            resend_script[record.request.core].pop_front() :
                            random_range(resend_delay_max, resend_delay_min));
      resend_queue[stop].push_back(resend);
      waiting_resends[record.request.core][record.port]++;
    endfunction

    // Requests that one stop takes for a line reach its bank in the order of acceptance. Across
    // stops the order is free, except that a request that has visibly reached its bank (its MemWr
    // or its completion has left) is ahead of every request that the mesh hands over after that.
    function bit ordered(request_record older, request_record younger);
      if (older.stop == younger.stop) begin
        return older.accept_cycle < younger.accept_cycle;
      end
      return older.evidence >= 0 && older.evidence < younger.accept_cycle;
    endfunction

    // Order against an older request, or a younger one, that has its transaction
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
        report($sformatf("line %h: stop %0d id %0d (opcode %0d, taken at %0d) was handled before the older stop %0d id %0d (opcode %0d, taken at %0d)",
                         younger.request.line, younger.stop, younger.request.id, younger.request.opcode,
                         younger.accept_cycle, older.stop, older.request.id, older.request.opcode, older.accept_cycle));
      end
    endfunction

    function void check_order(line_record owner, request_record record);
      foreach (owner.requests[position]) begin
        request_record other = owner.requests[position];
        if (other == record) begin
          continue;
        end
        if (ordered(other, record)) begin
          check_pair(other, record);
        end else if (ordered(record, other)) begin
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
      transaction.store.evidence = cycle;
      transaction.store.index = transaction.index;
      foreach (owner.requests[position]) begin
        request_record other = owner.requests[position];
        if (other == transaction.store) begin
          continue;
        end
        if (ordered(other, transaction.store)) begin
          if (other.request.opcode == OP_STORE && !other.assigned) begin
            report($sformatf("line %h: store of stop %0d id %0d left ahead of the older store of stop %0d id %0d",
                             line, transaction.store.stop, transaction.store.request.id, other.stop, other.request.id));
          end
        end else if (ordered(transaction.store, other) && other.assigned && !other.nofill) begin
          report($sformatf("line %h: stop %0d id %0d was handled before the older store of stop %0d id %0d",
                           line, other.stop, other.request.id, transaction.store.stop, transaction.store.request.id));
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
        if (!ordered(other, record)) begin
          continue;
        end
        if (other.request.opcode == OP_STORE && !other.assigned) begin
          report($sformatf("line %h: stop %0d id %0d completed ahead of the older store of stop %0d id %0d",
                           owner.line, record.stop, record.request.id, other.stop, other.request.id));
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
      if (record.waiting_resend) begin
        report($sformatf("stop %0d: completion %h for id %0d, which was retried and not sent again", stop,
                         completion, completion.id));
        return;
      end
      if (completion.retry) begin
        retry(stop, completion);
        return;
      end
      if (record.evidence < 0) begin
        record.evidence = cycle;
      end
      owner = lines[record.request.line];
      opcode = (record.request.opcode == OP_RESERVED) ? OP_PREFETCH : record.request.opcode;

      if (completion.core != record.request.core || completion.opcode != opcode ||
          completion.port != record.port || completion.reserved != 0 || completion.cause != 0 || completion.ticket != 0 ||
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
      core_port_open[record.request.core][record.port]--;
      owner.pending--;
      if (owner.pending == 0) begin
        owner.busy_end[owner.busy_end.size() - 1] = cycle;
      end
      if (opcode == OP_STORE) begin
        free_wbuf(record.request.wbuf);
      end
      completed++;
      stop_completions[stop]++;
      port_completions[record.port]++;
    endfunction

    function int count_at(time_list starts, time_list ends, longint now);
      return starts.upto(now) - ends.upto(now);
    endfunction

    // Lowest and highest quota in force over a window of cycles
    function void quota_between(longint first, longint last, output int lowest, output int highest);
      lowest = 64;
      highest = 0;
      foreach (quota_cycles[position]) begin
        longint last_cycle = (position + 1 < quota_cycles.size()) ? quota_cycles[position + 1] - 1 : cycle;
        if (quota_cycles[position] <= last && last_cycle >= first) begin
          lowest = (quota_floors[position] < lowest) ? quota_floors[position] : lowest;
          highest = (quota_values[position] > highest) ? quota_values[position] : highest;
        end
      end
    endfunction

    // Faults of the attempt checks are reported ten at a time
    int faults = 0;

    function bit first_faults();
      faults++;
      return faults <= 10;
    endfunction

    function int hold_key(request_record record);
      return (record.stop * 8 + record.request.core[2:0]) * PORTS + record.port;
    endfunction

    function bit outcome_known(request_record attempt);
      return attempt.retried || attempt.complete_cycle >= 0 || attempt.assigned;
    endfunction

    function string attempt_text(request_record attempt);
      return $sformatf("id %0d taken at %0d %s%s", attempt.request.id, attempt.accept_cycle,
                       attempt.request.resend ? $sformatf("resend ticket %0d", attempt.request.ticket) : "new",
                       attempt.retried ? $sformatf(", retried at %0d cause %0d ticket %0d", attempt.retry_cycle,
                                                   attempt.retry_cause, attempt.retry_ticket) : ", taken");
    endfunction

    // The first faults of a hold also print the presentations that led to them.
    function void ticket_fault(request_record attempts_of_hold[$], int position, string message);
      if (first_faults()) begin
        for (int earlier = (position > 8) ? position - 8 : 0; earlier < position; earlier++) begin
          $display("  %s", attempt_text(attempts_of_hold[earlier]));
        end
        report(message);
      end
    endfunction

    // Tickets of one hold. A retry while the hold is clear sets it with ticket 0. While it is set,
    // only the resend with ticket next is decided, a new request takes ticket issued and a
    // resend keeps its own.
    function void check_tickets(request_record attempts_of_hold[$], ref bit held_retry[request_record]);
      bit hold_set = 1'b0;
      bit [5:0] next_ticket = 6'd0;
      bit [5:0] issued = 6'd0;

      foreach (attempts_of_hold[position]) begin
        request_record attempt = attempts_of_hold[position];
        bit ticketed;
        bit held;
        string name;

        // The outcome of a request lost in a core reset is unknown, and so is everything after it.
        if (!outcome_known(attempt)) begin
          break;
        end
        ticketed = hold_set && attempt.request.resend;
        held = hold_set && (!ticketed || attempt.request.ticket != next_ticket);
        name = $sformatf("stop %0d core %0d port %0d id %0d (taken at %0d, %s)", attempt.stop, attempt.request.core,
                         attempt.port, attempt.request.id, attempt.accept_cycle,
                         attempt.request.resend ? $sformatf("resend with ticket %0d", attempt.request.ticket) : "new");
        if (attempt.retried) begin
          bit [5:0] expected = !hold_set ? 6'd0 : ticketed ? attempt.request.ticket : issued;
          if (attempt.retry_ticket != expected) begin
            ticket_fault(attempts_of_hold, position,
                         $sformatf("%s: retried with ticket %0d, expected %0d", name, attempt.retry_ticket, expected));
          end
          if ((attempt.retry_cause == CAUSE_HOLD) != held) begin
            ticket_fault(attempts_of_hold, position,
                         $sformatf("%s: retried with cause %0d while the hold was %s (next %0d, issued %0d)", name,
                                   attempt.retry_cause, hold_set ? "set" : "clear", next_ticket, issued));
          end
          if (attempt.retry_cause == CAUSE_HOLD) begin
            held_retry[attempt] = 1'b1;
          end else if (attempt.retry_cause != CAUSE_SPACE && attempt.retry_cause != CAUSE_QUOTA && first_faults()) begin
            report($sformatf("%s: retried with cause %0d", name, attempt.retry_cause));
          end
          if (!hold_set) begin
            hold_set = 1'b1;
            next_ticket = 6'd0;
            issued = 6'd1;
          end else if (!ticketed) begin
            issued++;
          end
        end else if (held) begin
          ticket_fault(attempts_of_hold, position,
                       $sformatf("%s: taken while the hold was set (next %0d, issued %0d)", name, next_ticket, issued));
        end else if (hold_set) begin
          next_ticket++;
          hold_set = next_ticket != issued;
        end
      end
    endfunction

    // Holds, quota and retry causes, checked over every presentation once its outcome is known.
    // A decision falls between the edge after the mesh accept and the latest edge that the pins
    // allow: before the stop takes its second next request, before the request's own retry
    // completion, MemWr or completion. Each check fails only where every cycle of that window
    // breaks the rule.
    function void check_attempts();
      longint latest[request_record];
      time_list core_upper_starts[CORES];
      time_list core_lower_starts[CORES];
      time_list core_ends[CORES];
      time_list entry_starts[STOPS][PORTS];
      time_list entry_ends[STOPS][PORTS];
      request_record by_key[int][$];
      request_record by_stop[STOPS][$];
      bit held_retry[request_record];
      int margin[request_record];

      for (int core = 0; core < CORES; core++) begin
        core_upper_starts[core] = new;
        core_lower_starts[core] = new;
        core_ends[core] = new;
      end
      for (int stop = 0; stop < STOPS; stop++) begin
        for (int port = 0; port < PORTS; port++) begin
          entry_starts[stop][port] = new;
          entry_ends[stop][port] = new;
        end
      end
      foreach (attempts[position]) begin
        by_stop[attempts[position].stop].push_back(attempts[position]);
        by_key[hold_key(attempts[position])].push_back(attempts[position]);
      end
      for (int stop = 0; stop < STOPS; stop++) begin
        foreach (by_stop[stop][position]) begin
          request_record attempt = by_stop[stop][position];
          longint bound = cycle;
          if (position + 2 < by_stop[stop].size()) begin
            bound = by_stop[stop][position + 2].accept_cycle;
          end
          if (attempt.retried && attempt.retry_cycle < bound) begin
            bound = attempt.retry_cycle;
          end
          if (attempt.evidence >= 0 && attempt.evidence < bound) begin
            bound = attempt.evidence;
          end
          latest[attempt] = bound;
        end
      end

      // A count covers decisions from the edge after the accepting decision to the edge after the
      // completion. An entry is held at most from then until the completion.
      foreach (attempts[position]) begin
        request_record attempt = attempts[position];
        int core = attempt.stop * 8 + attempt.request.core[2:0];
        longint last_cycle = (attempt.complete_cycle < 0) ? cycle : attempt.complete_cycle;
        if (attempt.retried) begin
          continue;
        end
        core_upper_starts[core].add(attempt.accept_cycle + 2);
        core_ends[core].add(last_cycle + 2);
        core_lower_starts[core].add(outcome_known(attempt) ? latest[attempt] + 1 : cycle + 2);
        entry_starts[attempt.stop][attempt.port].add(attempt.accept_cycle + 2);
        entry_ends[attempt.stop][attempt.port].add(last_cycle + 1);
      end
      for (int core = 0; core < CORES; core++) begin
        core_upper_starts[core].sort_values();
        core_lower_starts[core].sort_values();
        core_ends[core].sort_values();
      end
      for (int stop = 0; stop < STOPS; stop++) begin
        for (int port = 0; port < PORTS; port++) begin
          entry_starts[stop][port].sort_values();
          entry_ends[stop][port].sort_values();
        end
      end

      foreach (by_key[key]) begin
        check_tickets(by_key[key], held_retry);
      end

      // A core keeps a unit of quota for the port of its first quota retry until a request to
      // that port is taken; meanwhile its other ports are held to QUOTA - 1.
      for (int stop = 0; stop < STOPS; stop++) begin
        bit keeping[8] = '{default: 1'b0};
        bit [1:0] kept_port[8];
        foreach (by_stop[stop][position]) begin
          request_record attempt = by_stop[stop][position];
          int slot = attempt.request.core[2:0];
          if (!outcome_known(attempt)) begin
            break;
          end
          margin[attempt] = (keeping[slot] && kept_port[slot] != attempt.port) ? 1 : 0;
          if (attempt.retried && attempt.retry_cause == CAUSE_QUOTA && !keeping[slot]) begin
            keeping[slot] = 1'b1;
            kept_port[slot] = attempt.port;
          end else if (!attempt.retried && keeping[slot] && kept_port[slot] == attempt.port) begin
            keeping[slot] = 1'b0;
          end
        end
      end

      foreach (attempts[position]) begin
        request_record attempt = attempts[position];
        int core = attempt.stop * 8 + attempt.request.core[2:0];
        bit over_quota = 1'b1;
        bit under_quota = 1'b1;
        bit space_free = 1'b1;
        string name;

        if (!outcome_known(attempt) || !margin.exists(attempt) || latest[attempt] - attempt.accept_cycle > 400) begin
          continue;
        end
        for (longint decided = attempt.accept_cycle + 1; decided <= latest[attempt]; decided++) begin
          int lowest;
          int highest;
          int free_entries = 4;
          quota_between(decided, decided, lowest, highest);
          over_quota &= count_at(core_lower_starts[core], core_ends[core], decided) >= highest - margin[attempt];
          under_quota &= count_at(core_upper_starts[core], core_ends[core], decided) < lowest - margin[attempt];
          for (int port = 0; port < PORTS; port++) begin
            int used = count_at(entry_starts[attempt.stop][port], entry_ends[attempt.stop][port], decided);
            free_entries -= (used > 2) ? used - 2 : 0;
            if (port == attempt.port && used < 2) begin
              free_entries += 2 - used;
            end
          end
          space_free &= free_entries >= 2;
        end
        name = $sformatf("stop %0d core %0d id %0d, taken at %0d and decided by %0d", attempt.stop,
                         attempt.request.core, attempt.request.id, attempt.accept_cycle, latest[attempt]);
        if (!attempt.retried) begin
          if (over_quota && first_faults()) begin
            report($sformatf("%s: accepted with its core at its quota", name));
          end
        end else if (!held_retry.exists(attempt)) begin
          if (attempt.retry_cause == CAUSE_QUOTA && under_quota && first_faults()) begin
            report($sformatf("%s: retried for quota below its quota", name));
          end
          if (attempt.retry_cause == CAUSE_SPACE && over_quota && first_faults()) begin
            report($sformatf("%s: retried for space, not for quota, with its core at its quota", name));
          end
          if (attempt.retry_cause == CAUSE_SPACE && space_free && first_faults()) begin
            report($sformatf("%s: retried for space with two entries free for its port", name));
          end
        end
      end
      if (faults > 10) begin
        report($sformatf("%0d faults in holds, quota and retries, the first ten shown", faults));
      end
      faults = 0;
    endfunction

    // Core reset: everything in flight is abandoned
    function void abandon();
      check_attempts();
      attempts.delete();
      for (int stop = 0; stop < STOPS; stop++) begin
        resend_queue[stop].delete();
      end
      for (int core = 0; core < CORES; core++) begin
        for (int port = 0; port < PORTS; port++) begin
          waiting_resends[core][port] = 0;
        end
      end
      abandoned += pending_count;
      for (int stop = 0; stop < STOPS; stop++) begin
        request_record outstanding[bit [15:0]] = pending[stop];
        foreach (outstanding[id]) begin
          if (outstanding[id].request.opcode == OP_STORE) begin
            free_wbuf(outstanding[id].request.wbuf);
          end
        end
        pending[stop].delete();
      end
      lines.delete();
      set_lines.delete();
      in_flight.delete();
      for (int core = 0; core < CORES; core++) begin
        core_outstanding[core] = 0;
        for (int port = 0; port < PORTS; port++) begin
          core_port_open[core][port] = 0;
        end
      end
      for (int stop = 0; stop < STOPS; stop++) begin
        retried_accept[stop] = -1;
      end
      pending_count = 0;
    endfunction

    // End of run
    function void finish();
      int reads;
      int readers;

      check_attempts();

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
