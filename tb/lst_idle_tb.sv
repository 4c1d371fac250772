`timescale 1ns/1ps

// The top-level bench with a count of every bank's idle lookup slots in the workload window. It
// reaches into the design, so it stays out of the bench that sign-off runs.
module lst_idle_tb;
  import lst_ref_pkg::*;

  // A request accepted in cycle a sits in the stop's input register in a + 1 and can be offered
  // to its bank from a + 2.
  localparam int DECIDE_CYCLES = 2;

  lst_tb bench ();

  // L0 and the request pins of each bank
  typedef struct packed {
    logic       table_ready;
    logic       resp_go;
    logic       woken_go;
    logic       new_go;
    logic       resp_valid;
    logic       walk_room;
    logic [3:0] lane_valid;
    logic [3:0] lane_ok;
    logic [3:0] port_room;
    logic       req_valid;
    logic [1:0] req_port;
    logic [1:0] req_stop;
    logic [4:0] req_core;
    logic [15:0] req_id;
    logic [3:0] req_credit;
  } probe_t;

  probe_t probe[4];

`define PROBE(NUMBER) \
  assign probe[NUMBER] = '{bench.dut.u_bank``NUMBER.u_lookup.table_ready, bench.dut.u_bank``NUMBER.u_lookup.resp_go, \
                           bench.dut.u_bank``NUMBER.u_lookup.woken_go, bench.dut.u_bank``NUMBER.u_lookup.new_go, \
                           bench.dut.u_bank``NUMBER.u_lookup.resp_valid, bench.dut.u_bank``NUMBER.u_lookup.walk_room, \
                           bench.dut.u_bank``NUMBER.u_lookup.lane_valid, bench.dut.u_bank``NUMBER.u_lookup.lane_ok, \
                           bench.dut.u_bank``NUMBER.u_lookup.port_room, bench.dut.u_bank``NUMBER.req_valid, \
                           bench.dut.u_bank``NUMBER.req_data[76:75], bench.dut.u_bank``NUMBER.req_data[48:47], \
                           bench.dut.u_bank``NUMBER.req_data[46:42], bench.dut.u_bank``NUMBER.req_data[64:49], \
                           bench.dut.u_bank``NUMBER.req_credit};

  `PROBE(0)
  `PROBE(1)
  `PROBE(2)
  `PROBE(3)

  typedef enum int {
    NEW, RESPONSE, RETRY, BURST, READY_CREDIT, RETRY_ROOM, ON_WAY, ARBITRATION, LANE_CREDIT, EMPTY, KINDS
  } slot_t;

  localparam string SLOT_NAMES[KINDS] = '{"new", "response", "retry", "burst", "ready_credit", "retry_room", "on_way",
                                          "arbitration", "lane_credit", "empty"};

  typedef struct {
    int     bank;
    int     lane;
    longint accept_cycle;
  } waiting_t;

  // Requests that the top may hold, by stop, core and id, and lane credits counted at the pins
  waiting_t waiting[bit [22:0]];
  int credits[4][4];

  // The window, and for each of its cycles the lanes of each bank that the top held requests for
  longint cycle = 0;
  longint window_start = -1;
  longint window_end = -1;
  int held_change[4][4][$];
  bit [3:0] idle_credit[4][$];
  bit idle_open[4][$];
  longint slots[4][KINDS];
  longint stalls[STOPS];
  longint retries[STOPS][3];

  // The same counts and the lines sent in each slice of the window, with +idle_slice=CYCLES
  localparam int SLICES = 256;
  int slice_cycles = 0;
  longint slice_slots[SLICES][4][KINDS];
  longint slice_lines[SLICES + 1];

  initial begin
    void'($value$plusargs("idle_slice=%d", slice_cycles));
  end

  function automatic int slice_of(longint position);
    return (slice_cycles > 0) ? int'(position / slice_cycles) : 0;
  endfunction

  function automatic bit [22:0] key_of(bit [1:0] stop, bit [4:0] core, bit [15:0] id);
    return {stop, core, id};
  endfunction

  // Cycles start to end of a request's stay in the top, clipped to the window
  function automatic void note_held(int bank, int lane, longint start, longint finish);
    longint last = (window_end >= 0) ? window_end - 1 : cycle;
    if (window_start < 0 || finish < window_start || start > last) begin
      return;
    end
    if (start < window_start) start = window_start;
    if (finish > last) finish = last;
    if (start > finish) return;
    held_change[bank][lane][start - window_start]++;
    if (finish + 1 - window_start < held_change[bank][lane].size()) begin
      held_change[bank][lane][finish + 1 - window_start]--;
    end
  endfunction

  // Each cycle is read at the falling edge, once the pick and every input have settled
  always @(negedge bench.clk) begin
    cycle++;
    if (bench.measuring && window_start < 0) begin
      window_start = cycle;
    end
    if (!bench.measuring && window_start >= 0 && window_end < 0) begin
      window_end = cycle;
      if (slice_cycles > 0) begin
        slice_lines[slice_of(window_end - window_start - 1) + 1] = model.m2s_reads + model.m2s_writes;
      end
    end

    // Lines at the start of each slice
    if (slice_cycles > 0 && window_start >= 0 && window_end < 0) begin
      longint position;

      position = cycle - window_start;
      if (slice_of(position) >= SLICES) begin
        $fatal(1, "more than %0d slices of %0d cycles in the window", SLICES, slice_cycles);
      end
      if (position % slice_cycles == 0) begin
        slice_lines[slice_of(position)] = model.m2s_reads + model.m2s_writes;
      end
    end

    // What L0 did, or why it stood idle
    if (window_start >= 0 && window_end < 0) begin
      for (int bank = 0; bank < 4; bank++) begin
        bit [3:0] credit_lanes;
        bit ready_blocked;
        slot_t kind;

        credit_lanes = '0;
        ready_blocked = 1'b0;
        kind = EMPTY;
        for (int lane = 0; lane < 4; lane++) begin
          held_change[bank][lane].push_back(0);
          credit_lanes[lane] = credits[bank][lane] > 0;
          ready_blocked |= probe[bank].lane_valid[lane] && !probe[bank].lane_ok[lane] && !probe[bank].port_room[lane];
        end
        if (probe[bank].new_go) kind = NEW;
        else if (probe[bank].resp_go) kind = RESPONSE;
        else if (probe[bank].woken_go) kind = RETRY;
        else if (probe[bank].resp_valid && !probe[bank].walk_room) kind = BURST;
        else if (probe[bank].lane_valid != 4'd0 && ready_blocked) kind = READY_CREDIT;
        else if (probe[bank].lane_valid != 4'd0) kind = RETRY_ROOM;
        else if (probe[bank].req_valid) kind = ON_WAY;
        idle_open[bank].push_back(probe[bank].table_ready && kind == EMPTY);
        idle_credit[bank].push_back(credit_lanes);
        if (probe[bank].table_ready && kind != EMPTY) begin
          slots[bank][kind]++;
          slice_slots[slice_of(cycle - window_start)][bank][kind]++;
        end
      end
    end

    // Transfers at the coming edge
    if (bench.rst_n !== 1'b1) begin
      waiting.delete();
      foreach (credits[bank, lane]) credits[bank][lane] = 0;
    end else begin
      for (int stop = 0; stop < STOPS; stop++) begin
        mesh_request_t request;
        completion_t completion;

        request = bench.mesh_req_data[112*stop +: 112];
        completion = bench.mesh_cpl_data[64*stop +: 64];
        if (bench.mesh_req_valid[stop] === 1'b1 && bench.mesh_req_ready[stop] === 1'b1) begin
          waiting[key_of(stop, request.core, request.id)] = '{bank_of(request.line), port_of(request.line, interleave),
                                                              cycle};
        end
        if (bench.mesh_req_valid[stop] === 1'b1 && bench.mesh_req_ready[stop] !== 1'b1 && bench.measuring) begin
          stalls[stop]++;
        end
        if (bench.mesh_cpl_valid[stop] === 1'b1 && bench.mesh_cpl_ready[stop] === 1'b1 && completion.retry) begin
          waiting.delete(key_of(stop, completion.core, completion.id));
          if (bench.measuring) begin
            retries[stop][completion.cause]++;
          end
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        for (int lane = 0; lane < 4; lane++) begin
          credits[bank][lane] += probe[bank].req_credit[lane];
        end
        if (probe[bank].req_valid === 1'b1) begin
          bit [22:0] key;

          key = key_of(probe[bank].req_stop, probe[bank].req_core, probe[bank].req_id);
          credits[bank][probe[bank].req_port]--;
          if (waiting.exists(key)) begin
            note_held(bank, probe[bank].req_port, waiting[key].accept_cycle + DECIDE_CYCLES, cycle - 2);
            waiting.delete(key);
          end
        end
      end
    end
  end

  // Idle cycles with empty lanes, by what the top held for the bank
  final begin
    for (int bank = 0; bank < 4; bank++) begin
      int held[4];

      held = '{default: 0};
      foreach (idle_open[bank][position]) begin
        bit [3:0] held_lanes;

        held_lanes = '0;
        for (int lane = 0; lane < 4; lane++) begin
          if (position < held_change[bank][lane].size()) begin
            held[lane] += held_change[bank][lane][position];
          end
          held_lanes[lane] = held[lane] > 0;
        end
        if (idle_open[bank][position]) begin
          slot_t kind;

          if ((held_lanes & idle_credit[bank][position]) != 4'd0) kind = ARBITRATION;
          else if (held_lanes != 4'd0) kind = LANE_CREDIT;
          else kind = EMPTY;
          slots[bank][kind]++;
          slice_slots[slice_of(position)][bank][kind]++;
        end
      end
    end

    for (int bank = 0; bank < 4; bank++) begin
      string line;

      line = $sformatf("IDLE bank %0d window %0d", bank, window_end - window_start);
      for (int kind = 0; kind < KINDS; kind++) begin
        line = {line, $sformatf(" %s %0d", SLOT_NAMES[kind], slots[bank][kind])};
      end
      $display("%s", line);
    end

    // Slices, each with its figure and every bank's counts
    if (slice_cycles > 0 && window_end > window_start) begin
      for (int slice = 0; slice <= slice_of(window_end - window_start - 1); slice++) begin
        longint first;
        longint length;

        first = slice * slice_cycles;
        length = (window_end - window_start - first < slice_cycles) ? window_end - window_start - first : slice_cycles;

        $display("SLICE %0d from %0d cycles %0d lines_per_kcycle %0.1f", slice, first, length,
                 1000.0 * (slice_lines[slice + 1] - slice_lines[slice]) / length);
        for (int bank = 0; bank < 4; bank++) begin
          string line;

          line = $sformatf("SLICE %0d bank %0d", slice, bank);
          for (int kind = 0; kind < KINDS; kind++) begin
            line = {line, $sformatf(" %s %0d", SLOT_NAMES[kind], slice_slots[slice][bank][kind])};
          end
          $display("%s", line);
        end
      end
    end

    for (int stop = 0; stop < STOPS; stop++) begin
      $display("STOP %0d stalled %0d retried space %0d quota %0d hold %0d", stop, stalls[stop],
               retries[stop][CAUSE_SPACE], retries[stop][CAUSE_QUOTA], retries[stop][CAUSE_HOLD]);
    end
  end

endmodule
