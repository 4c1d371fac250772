`timescale 1ns/1ps

// Self-checking top-level testbench of the tracker
module lst_tb;
  import lst_ref_pkg::*;

  localparam int RESET_GRACE = 3;
  localparam int CREDIT_TO_HEADER = 4;
  localparam int CLEAR_CYCLES = 64;
  localparam int CORE_UP_CYCLES = 300;

  // Bounds and floors
  localparam int RECORD_WAKE_CYCLES = 30;
  localparam int RELEASE_WAIT_CYCLES = 500;
  localparam int STARVE_CREDIT_CYCLES = 20;
  localparam int STARVE_BOUND_CYCLES = 730;
  localparam int FREE_STOPS_FLOOR = 750;
  localparam int LONE_PORT_FLOOR = 500;
  localparam int PORT_CAPACITY = 64 + 4 * (4 + 4 + 4) + 6;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 2.37;

  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  longint watchdog_cycles = 60000;
  int workload_window = 64000;
  int workload_lines = 40000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [3:0]   mesh_req_valid;
  logic [3:0]   mesh_req_ready;
  logic [447:0] mesh_req_data;
  logic [3:0]   mesh_cpl_valid;
  logic [3:0]   mesh_cpl_ready;
  logic [255:0] mesh_cpl_data;
  logic [3:0]   cxl_req_valid;
  logic [3:0]   cxl_rwd_valid;
  logic [255:0] cxl_m2s_data;
  logic [3:0]   cxl_req_credit;
  logic [3:0]   cxl_rwd_credit;
  logic [3:0]   cxl_ndr_valid;
  logic [127:0] cxl_ndr_data;
  logic [3:0]   cxl_drs_valid;
  logic [127:0] cxl_drs_data;
  logic [3:0]   cxl_ndr_credit;
  logic [3:0]   cxl_drs_credit;
  logic [3:0]   cxl_lst_ready;
  logic [3:0]   cxl_ctl_ready;
  logic [3:0]   ndr_injected;
  logic [3:0]   drs_injected;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [23:0]  scan_out;

  // Design and its neighbours
  lst_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .mesh_req_valid (mesh_req_valid),
    .mesh_req_ready (mesh_req_ready),
    .mesh_req_data  (mesh_req_data),
    .mesh_cpl_valid (mesh_cpl_valid),
    .mesh_cpl_ready (mesh_cpl_ready),
    .mesh_cpl_data  (mesh_cpl_data),
    .cxl_req_valid  (cxl_req_valid),
    .cxl_rwd_valid  (cxl_rwd_valid),
    .cxl_m2s_data   (cxl_m2s_data),
    .cxl_req_credit (cxl_req_credit),
    .cxl_rwd_credit (cxl_rwd_credit),
    .cxl_ndr_valid  (cxl_ndr_valid),
    .cxl_ndr_data   (cxl_ndr_data),
    .cxl_drs_valid  (cxl_drs_valid),
    .cxl_drs_data   (cxl_drs_data),
    .cxl_ndr_credit (cxl_ndr_credit),
    .cxl_drs_credit (cxl_drs_credit),
    .cxl_lst_ready  (cxl_lst_ready),
    .cxl_ctl_ready  (cxl_ctl_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  lst_mesh_model u_mesh (
    .clk            (clk),
    .mesh_req_valid (mesh_req_valid),
    .mesh_req_ready (mesh_req_ready),
    .mesh_req_data  (mesh_req_data),
    .mesh_cpl_ready (mesh_cpl_ready)
  );

  lst_cxl_model u_cxl (
    .clk            (clk),
    .rst_n          (rst_n),
    .cxl_req_valid  (cxl_req_valid),
    .cxl_rwd_valid  (cxl_rwd_valid),
    .cxl_m2s_data   (cxl_m2s_data),
    .cxl_req_credit (cxl_req_credit),
    .cxl_rwd_credit (cxl_rwd_credit),
    .cxl_ndr_valid  (cxl_ndr_valid),
    .cxl_ndr_data   (cxl_ndr_data),
    .cxl_drs_valid  (cxl_drs_valid),
    .cxl_drs_data   (cxl_drs_data),
    .cxl_ndr_credit (cxl_ndr_credit),
    .cxl_drs_credit (cxl_drs_credit),
    .cxl_lst_ready  (cxl_lst_ready),
    .cxl_ctl_ready  (cxl_ctl_ready),
    .ndr_injected   (ndr_injected),
    .drs_injected   (drs_injected)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Core-domain monitor
  longint cycle = 0;
  longint reset_low_cycles = 0;
  longint reset_high_cycles = 0;
  bit core_reset_acted = 1'b0;
  bit enable_known_zero = 1'b1;
  int core_resets = 0;
  logic [3:0] held_cpl_valid = '0;
  logic [255:0] held_cpl_data = '0;
  bit ready_seen[STOPS] = '{default: 1'b0};
  bit first_ready_taken[STOPS] = '{default: 1'b0};
  mesh_request_t first_ready_data[STOPS];

  function automatic void fail(string message);
    model.report(message);
  endfunction

  always @(posedge clk) begin
    logic [27:0] control_outputs;
    bit quiet_required;

    cycle++;
    model.tick(cycle);
    control_outputs = {mesh_req_ready, mesh_cpl_valid, cxl_req_valid, cxl_rwd_valid, cxl_ndr_credit,
                       cxl_drs_credit, cxl_lst_ready};

    // Reset tracking: a core reset abandons everything in flight, together with the controllers
    if (rst_n !== 1'b1) begin
      if (reset_low_cycles == 0) begin
        model.abandon();
        core_resets++;
      end
      reset_low_cycles++;
      reset_high_cycles = 0;
      if (reset_low_cycles >= 16) begin
        core_reset_acted = 1'b1;
      end
      enable_known_zero = 1'b1;
      held_cpl_valid = '0;
      for (int stop = 0; stop < STOPS; stop++) begin
        ready_seen[stop] = 1'b0;
      end
    end else begin
      reset_low_cycles = 0;
      reset_high_cycles++;
    end

    // No control output is unknown once reset has acted, and data is 0 while its valid is low.
    // Outputs may keep their values for three edges after rst_n falls.
    if (core_reset_acted) begin
      assert (!$isunknown(control_outputs))
        else $error("cycle %0d: unknown control output %b", cycle, control_outputs);
    end
    if (core_reset_acted && !(rst_n !== 1'b1 && reset_low_cycles <= RESET_GRACE)) begin
      for (int stop = 0; stop < STOPS; stop++) begin
        if (mesh_cpl_valid[stop] === 1'b0 && mesh_cpl_data[64*stop +: 64] !== 64'd0) begin
          fail($sformatf("stop %0d: completion data %h while valid is low", stop, mesh_cpl_data[64*stop +: 64]));
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (cxl_req_valid[port] === 1'b0 && cxl_rwd_valid[port] === 1'b0 && cxl_m2s_data[64*port +: 64] !== 64'd0) begin
          fail($sformatf("port %0d: M2S data %h while no valid is high", port, cxl_m2s_data[64*port +: 64]));
        end
      end
    end

    // Ports stay shut from reset to the end of the table clear, and until enable is set
    quiet_required = core_reset_acted &&
                     ((rst_n !== 1'b1 && reset_low_cycles > RESET_GRACE) ||
                      (rst_n === 1'b1 && reset_high_cycles <= CLEAR_CYCLES));
    if (quiet_required && control_outputs !== '0) begin
      fail($sformatf("control outputs %b during reset or table clear (rst_n low %0d, high %0d cycles)",
                     control_outputs, reset_low_cycles, reset_high_cycles));
    end
    if (core_reset_acted && enable_known_zero && !(rst_n !== 1'b1 && reset_low_cycles <= RESET_GRACE) &&
        mesh_req_ready !== 4'b0000) begin
      fail($sformatf("mesh_req_ready %b while CONTROL.enable is 0", mesh_req_ready));
    end

    if (rst_n === 1'b1 && core_reset_acted) begin
      for (int stop = 0; stop < STOPS; stop++) begin
        if (mesh_req_ready[stop] === 1'b1 && !ready_seen[stop]) begin
          ready_seen[stop] = 1'b1;
          first_ready_taken[stop] = mesh_req_valid[stop] === 1'b1;
          first_ready_data[stop] = mesh_req_data[112*stop +: 112];
        end
        if (mesh_req_valid[stop] === 1'b1 && mesh_req_ready[stop] === 1'b1) begin
          model.accept(stop, mesh_req_data[112*stop +: 112]);
        end
      end

      for (int port = 0; port < PORTS; port++) begin
        if (cxl_req_valid[port] === 1'b1 || cxl_rwd_valid[port] === 1'b1) begin
          if ($isunknown(cxl_m2s_data[64*port +: 64])) begin
            fail($sformatf("port %0d: unknown M2S header", port));
          end
        end
        if (cxl_req_valid[port] === 1'b1) begin
          model.m2s(port, 1'b0, cxl_m2s_data[64*port +: 64]);
        end
        if (cxl_rwd_valid[port] === 1'b1) begin
          model.m2s(port, 1'b1, cxl_m2s_data[64*port +: 64]);
        end
      end

      for (int port = 0; port < PORTS; port++) begin
        if (cxl_drs_valid[port] === 1'b1) begin
          if (model.response(port, 1'b0, cxl_drs_data[32*port +: 32]) == drs_injected[port]) begin
            fail($sformatf("port %0d: DRS %h does not match what the controller meant", port,
                           cxl_drs_data[32*port +: 32]));
          end
        end
        if (cxl_ndr_valid[port] === 1'b1) begin
          if (model.response(port, 1'b1, cxl_ndr_data[32*port +: 32]) == ndr_injected[port]) begin
            fail($sformatf("port %0d: NDR %h does not match what the controller meant", port,
                           cxl_ndr_data[32*port +: 32]));
          end
        end
      end

      // A completion stays on its port, unchanged, until it is taken.
      for (int stop = 0; stop < STOPS; stop++) begin
        if (held_cpl_valid[stop] &&
            (mesh_cpl_valid[stop] !== 1'b1 || mesh_cpl_data[64*stop +: 64] !== held_cpl_data[64*stop +: 64])) begin
          fail($sformatf("stop %0d: completion %h withdrawn before it was taken", stop,
                         held_cpl_data[64*stop +: 64]));
        end
        if (mesh_cpl_valid[stop] === 1'b1) begin
          if ($isunknown(mesh_cpl_data[64*stop +: 64])) begin
            fail($sformatf("stop %0d: unknown completion header", stop));
          end
          if (mesh_cpl_ready[stop] === 1'b1) begin
            model.complete(stop, mesh_cpl_data[64*stop +: 64]);
          end
        end
        held_cpl_valid[stop] = mesh_cpl_valid[stop] === 1'b1 && mesh_cpl_ready[stop] !== 1'b1;
        held_cpl_data[64*stop +: 64] = mesh_cpl_data[64*stop +: 64];
      end
    end

    if (cycle > watchdog_cycles) begin
      $error("watchdog: test %s still running at cycle %0d, %0d requests outstanding", test_name, cycle,
             model.pending_count);
      $finish;
    end
  end

  // Ring model: software at one end, other nodes' traffic, and a check of every packet out
  ring_packet_t ring_outbox[$];
  ring_packet_t ring_open[bit [15:0]];
  ring_packet_t ring_done[bit [15:0]];
  bit ring_bounced[bit [15:0]];
  int ring_bounce_count = 0;
  bit [15:0] ring_sequence = 16'h0100;
  int unsigned ring_noise_percent = 0;
  logic previous_in_valid = 1'b0;
  ring_packet_t previous_in = '0;
  bit node_busy = 1'b0;
  bit node_unknown = 1'b1;
  bit abandon_possible = 1'b0;
  ring_packet_t busy_packet = '0;
  longint ring_low_edges = 0;
  longint ring_high_edges = 0;
  bit ring_reset_acted = 1'b0;
  int ring_resets = 0;
  int ring_reset_length = 0;
  bit ring_reset_active = 1'b0;
  logic previous_rst_n = 1'b0;

  function automatic bit done_of(ring_packet_t answer, ring_packet_t request);
    return answer.node == request.node && answer.done && answer.write == request.write &&
           answer.index == request.index && answer.sequence_number == request.sequence_number &&
           (!request.write || answer.data == request.data);
  endfunction

  function automatic void deliver(ring_packet_t answer);
    ring_done[answer.sequence_number] = answer;
  endfunction

  function automatic bit open_answer(ring_packet_t answer);
    return ring_open.exists(answer.sequence_number) && done_of(answer, ring_open[answer.sequence_number]);
  endfunction

  // The node's answer, or the abandoned access, which software sends again
  function automatic void answer(ring_packet_t packet);
    abandon_possible = 1'b0;
    if (packet.done) begin
      deliver(packet);
    end else if (ring_open.exists(packet.sequence_number)) begin
      ring_bounced[packet.sequence_number] = 1'b1;
    end
  endfunction

  always @(posedge ring_clk) begin
    automatic ring_packet_t out = ring_out_data;
    automatic bit out_valid = ring_out_valid === 1'b1;
    automatic bit core_down = rst_n !== 1'b1 && reset_low_cycles > 30;
    automatic bit core_up = rst_n === 1'b1 && reset_high_cycles > CORE_UP_CYCLES && core_reset_acted;

    // A core reset abandons the access that the node holds: it comes back with done clear.
    if (previous_rst_n === 1'b1 && rst_n !== 1'b1 && node_busy) begin
      abandon_possible = 1'b1;
    end
    previous_rst_n = rst_n;

    if (ring_rst_n !== 1'b1) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges >= 3) begin
        ring_reset_acted = 1'b1;
      end
      if (ring_reset_acted && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is not low during ring reset");
      end
      node_busy = 1'b0;
      node_unknown = 1'b1;
      abandon_possible = 1'b0;
    end else begin
      if (ring_low_edges != 0) begin
        ring_resets++;
      end
      ring_low_edges = 0;
      ring_high_edges++;
      if (ring_reset_acted) begin
        assert (!$isunknown(ring_out_valid)) else $error("ring_out_valid unknown at ring edge %0d", ring_high_edges);
      end
      if (ring_reset_acted && ring_out_data !== 64'd0 && !out_valid) begin
        fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
      end
      if (ring_high_edges <= 3) begin
        // Packets that arrive in the first two cycles after a ring reset are lost.
        if (out_valid) begin
          fail($sformatf("ring_out %h in the first cycles after a ring reset", out));
        end
        node_busy = 1'b0;
        node_unknown = 1'b0;
      end else if (previous_in_valid && previous_in.node == RING_NODE && !previous_in.done) begin
        automatic bit must_pass = (node_busy && !node_unknown) || core_down;
        automatic bit must_take = !node_busy && !node_unknown && core_up;
        if (out_valid && out == previous_in) begin
          if (must_take) begin
            fail($sformatf("idle ring node passed on %h", previous_in));
          end
          if (ring_open.exists(out.sequence_number)) begin
            ring_bounced[out.sequence_number] = 1'b1;
            ring_bounce_count++;
          end
        end else if (!out_valid) begin
          if (must_pass) begin
            fail($sformatf("ring packet %h lost while the node was busy or the core in reset", previous_in));
          end
          node_busy = 1'b1;
          node_unknown = 1'b0;
          busy_packet = previous_in;
        end else if ((node_busy && done_of(out, busy_packet)) || (node_unknown && open_answer(out)) ||
                     (abandon_possible && out == busy_packet)) begin
          if (core_down) begin
            fail($sformatf("ring node took %h while the core was in reset", previous_in));
          end
          answer(out);
          node_busy = 1'b1;
          node_unknown = 1'b0;
          busy_packet = previous_in;
        end else begin
          fail($sformatf("ring_out %h after packet %h", out, previous_in));
        end
      end else if (previous_in_valid) begin
        if (!out_valid || out != previous_in) begin
          fail($sformatf("ring packet %h not passed on, out %0d %h", previous_in, out_valid, out));
        end
      end else if (out_valid) begin
        if ((node_busy && done_of(out, busy_packet)) || (node_unknown && open_answer(out)) ||
            (abandon_possible && out == busy_packet)) begin
          answer(out);
          node_busy = 1'b0;
          node_unknown = 1'b0;
        end else begin
          fail($sformatf("unexpected ring_out %h", out));
        end
      end
    end

    previous_in_valid = ring_in_valid;
    previous_in = ring_in_data;

    // Software and the other nodes drive the ring input. A requested ring reset holds the
    // outbox, so that its first packet goes out in the cycle in which the reset ends.
    if (ring_reset_length > 0) begin
      ring_reset_length--;
      ring_reset_active = 1'b1;
      ring_rst_n <= #(INPUT_DELAY) 1'b0;
      ring_in_valid <= #(INPUT_DELAY) 1'b0;
    end else if (ring_reset_active) begin
      ring_reset_active = 1'b0;
      ring_rst_n <= #(INPUT_DELAY) 1'b1;
      ring_in_valid <= #(INPUT_DELAY) ring_outbox.size() != 0;
      if (ring_outbox.size() != 0) begin
        ring_in_data <= #(INPUT_DELAY) ring_outbox.pop_front();
      end
    end else if (ring_outbox.size() != 0) begin
      ring_in_valid <= #(INPUT_DELAY) 1'b1;
      ring_in_data <= #(INPUT_DELAY) ring_outbox.pop_front();
    end else if (random_range(99) < ring_noise_percent) begin
      ring_packet_t noise;
      noise = {random_word(), random_word()};
      if (noise.node == RING_NODE) begin
        noise.done = 1'b1;
      end
      noise.sequence_number[15:12] = 4'hF;
      ring_in_valid <= #(INPUT_DELAY) 1'b1;
      ring_in_data <= #(INPUT_DELAY) noise;
    end else begin
      ring_in_valid <= #(INPUT_DELAY) 1'b0;
      ring_in_data <= #(INPUT_DELAY) {random_word(), random_word()};
    end
  end

  // Ring access by software: resend a packet that comes back with done clear
  task automatic ring_access(bit write, bit [7:0] index, bit [31:0] data, output bit [31:0] result);
    ring_packet_t packet;
    int attempts = 0;
    bit finished = 1'b0;

    packet = '0;
    packet.node = RING_NODE;
    packet.write = write;
    packet.index = index;
    packet.sequence_number = ring_sequence;
    packet.data = data;
    ring_sequence = (ring_sequence == 16'hEFFF) ? 16'h0100 : ring_sequence + 16'd1;
    ring_open[packet.sequence_number] = packet;
    while (!finished) begin
      int resets_before = ring_resets + core_resets;
      int waited = 0;
      ring_outbox.push_back(packet);
      forever begin
        @(posedge ring_clk);
        waited++;
        if (ring_done.exists(packet.sequence_number)) begin
          result = ring_done[packet.sequence_number].data;
          ring_done.delete(packet.sequence_number);
          finished = 1'b1;
          break;
        end
        if (ring_bounced.exists(packet.sequence_number)) begin
          ring_bounced.delete(packet.sequence_number);
          break;
        end
        if (waited > 200) begin
          if (ring_resets + core_resets == resets_before) begin
            fail($sformatf("ring access to index %h timed out", index));
          end
          break;
        end
      end
      attempts++;
      if (attempts > 200) begin
        fail($sformatf("ring access to index %h never carried out", index));
        finished = 1'b1;
      end
    end
    ring_open.delete(packet.sequence_number);
  endtask

  task automatic ring_write(bit [7:0] index, bit [31:0] data);
    bit [31:0] ignored;
    // The write takes effect before its done packet is seen, so the looser value holds meanwhile.
    if (index == REG_CONTROL && data[0]) begin
      enable_known_zero = 1'b0;
    end
    if (index == REG_QUOTA && data[5:0] > quota) begin
      quota = data[5:0];
    end
    if (index == REG_QUOTA && data[5:0] < quota_floor) begin
      quota_floor = data[5:0];
    end
    ring_access(1'b1, index, data, ignored);
    case (index)
      REG_CONTROL: enable_known_zero = !data[0];
      REG_INTERLEAVE: interleave = data & 32'h37;
      REG_QUOTA: begin
        quota = data[5:0];
        quota_floor = data[5:0];
      end
      default: ;
    endcase
  endtask

  task automatic ring_read(bit [7:0] index, output bit [31:0] data);
    ring_access(1'b0, index, 32'd0, data);
  endtask

  task automatic expect_register(bit [7:0] index, bit [31:0] expected);
    bit [31:0] value;
    ring_read(index, value);
    if (value != expected) begin
      fail($sformatf("register %h reads %h, expected %h", index, value, expected));
    end
  endtask

  // Common steps
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit stimulus_empty();
    for (int stop = 0; stop < STOPS; stop++) begin
      if (stimulus[stop].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(int limit);
    int waited = 0;
    while (!(stimulus_empty() && mesh_req_valid === 4'b0000 && model.is_empty())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles, %0d requests outstanding", limit,
                       model.pending_count));
        model.finish();
        $finish;
      end
    end
  endtask

  task automatic wait_transactions(bit [39:0] line, int count, int limit);
    int waited = 0;
    while (model.transaction_count(line) < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("line %h: %0d M2S transactions after %0d cycles, expected %0d", line,
                       model.transaction_count(line), limit, count));
        return;
      end
    end
  endtask

  task automatic wait_accepted(longint count, int limit);
    int waited = 0;
    while (model.accepted < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests accepted after %0d cycles, expected %0d", model.accepted, limit, count));
        return;
      end
    end
  endtask

  // Core c belongs to stop c[4:3], so a run's core number keeps only its low bits.
  function automatic void push(int stop, bit [39:0] line, bit [1:0] opcode, int core);
    mesh_request_t request = '0;
    request.line = line;
    request.opcode = opcode;
    request.core = {stop[1:0], core[2:0]};
    stimulus[stop].push_back(request);
  endfunction

  function automatic bit [1:0] random_opcode(int load_percent, int store_percent, int prefetch_percent);
    int draw = random_range(99);
    if (draw < load_percent) begin
      return OP_LOAD;
    end
    if (draw < load_percent + store_percent) begin
      return OP_STORE;
    end
    if (draw < load_percent + store_percent + prefetch_percent) begin
      return OP_PREFETCH;
    end
    return OP_RESERVED;
  endfunction

  function automatic int completed_of(bit [39:0] line);
    int count = 0;
    if (model.lines.exists(line)) begin
      line_record owner = model.lines[line];
      foreach (owner.requests[position]) begin
        count += (owner.requests[position].complete_cycle >= 0) ? 1 : 0;
      end
    end
    return count;
  endfunction

  task automatic wait_completed(bit [39:0] line, int count, int limit, string message);
    int waited = 0;
    while (completed_of(line) < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("line %h: %s (%0d of %0d complete after %0d cycles)", line, message, completed_of(line),
                       count, limit));
        return;
      end
    end
  endtask

  // Eight lines of one set in flight, their responses held
  task automatic fill_set(int bank, int set, output bit [39:0] ways[WAYS]);
    for (int way = 0; way < WAYS; way++) begin
      ways[way] = pick_line(bank, set, -1);
      hold_line[ways[way]] = 1'b1;
      push(way % STOPS, ways[way], OP_LOAD, 24 + way);
    end
    for (int way = 0; way < WAYS; way++) begin
      wait_transactions(ways[way], 1, 1000);
    end
  endtask

  function automatic request_record request_of(bit [39:0] line, bit [1:0] opcode, int which);
    line_record owner;
    if (!model.lines.exists(line)) begin
      return null;
    end
    owner = model.lines[line];
    foreach (owner.requests[position]) begin
      if (owner.requests[position].request.opcode == opcode) begin
        if (which == 0) begin
          return owner.requests[position];
        end
        which--;
      end
    end
    return null;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // Power-up or core reset: wait for the table clear, then program the tracker
  task automatic wait_ready();
    bit [31:0] status = 32'd0;
    int polls = 0;
    while (!status[0]) begin
      ring_read(REG_STATUS, status);
      polls++;
      if (polls > 50) begin
        fail("STATUS.ready never set");
        return;
      end
    end
    check(status[1] == 1'b0, $sformatf("STATUS reserved bit reads 1 (%h)", status));
  endtask

  task automatic expect_defaults();
    expect_register(REG_CONTROL, 32'h0);
    expect_register(REG_INTERLEAVE, 32'h20);
    expect_register(REG_QUOTA, 32'd16);
    expect_register(REG_RECORDS, 32'd128);
    expect_register(REG_STATUS, 32'h1);
    interleave = 32'h20;
    quota = 16;
    quota_floor = 16;
  endtask

  task automatic configure(bit [31:0] interleave_value, int quota_value, int records_value);
    ring_write(REG_INTERLEAVE, interleave_value);
    ring_write(REG_QUOTA, quota_value);
    ring_write(REG_RECORDS, records_value);
    ring_write(REG_CONTROL, 32'h1);
    expect_register(REG_STATUS, 32'h5);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #(INPUT_DELAY) ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(INPUT_DELAY) rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    #(INPUT_DELAY) rst_n = 1'b0;
    cycles(length);
    hold_line.delete();
    for (int port = 0; port < PORTS; port++) begin
      stall_port[port] = 1'b0;
    end
    #(INPUT_DELAY) rst_n = 1'b1;
  endtask

  // Throughput over a steady window of streaming traffic
  bit measuring = 1'b0;

  task automatic measure(string figure, int warmup, int window, output longint rate);
    longint start_lines;
    longint lines;
    cycles(warmup);
    start_lines = model.m2s_reads + model.m2s_writes;
    measuring = 1'b1;
    cycles(window);
    measuring = 1'b0;
    lines = model.m2s_reads + model.m2s_writes - start_lines;
    for (int stop = 0; stop < STOPS; stop++) begin
      check(stimulus[stop].size() != 0, $sformatf("stop %0d ran out of requests inside the window", stop));
    end
    rate = lines * 1000 / window;
    $display("FIGURE %s %0d", figure, rate);
  endtask

  // A burst of responses holds L0 while all four lanes of the bank fill. The lanes must then be
  // served in turn, so the first sixteen new lines leave four on each port.
  task automatic lane_turns(int bank);
    bit [39:0] held[40];
    bit [39:0] fresh[PORTS][12];
    longint order[$];
    int first[PORTS];

    completion_ready_percent = 100;
    for (int index = 0; index < 40; index++) begin
      held[index] = pick_line(bank, random_range(63), index % PORTS);
      hold_line[held[index]] = 1'b1;
      push(index % STOPS, held[index], OP_LOAD, 8 * (index % STOPS) + index / STOPS % 8);
    end
    for (int index = 0; index < 40; index++) begin
      wait_transactions(held[index], 1, 2000);
    end
    cycles(response_delay_max + 10);

    // Fresh loads reach the lanes while the burst runs
    foreach (held[index]) begin
      hold_line.delete(held[index]);
    end
    cycles(10);
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 12; index++) begin
        fresh[port][index] = pick_line(bank, random_range(63), port);
        push(port, fresh[port][index], OP_LOAD, 8 * port + index % 8);
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 12; index++) begin
        wait_transactions(fresh[port][index], 1, 2000);
        order.push_back({model.lines[fresh[port][index]].transactions[0].issue_cycle[61:0], 2'(port)});
      end
    end
    order.sort();
    first = '{default: 0};
    for (int position = 0; position < 16; position++) begin
      first[order[position][1:0]]++;
    end
    for (int port = 0; port < PORTS; port++) begin
      check(first[port] >= 3, $sformatf("bank %0d: port %0d got %0d of the first 16 lines after a response burst",
                                        bank, port, first[port]));
    end
    drain(5000);
  endtask

  // Three port-2 loads sleep in the retry queue, so port 2 has one free retry slot. A port-2 load
  // and two port-1 loads wait behind a burst of responses, with the lane pointer past port 1. The
  // lookups in L1 and L2 at the end of the burst are responses, not new requests, so the port-2
  // load is admitted at once and must leave before the second port-1 load. Bursts of 16 to 23
  // responses move the end of the burst against the pipeline.
  task automatic admission_turns(int bank);
    bit [39:0] written = pick_line(bank, random_range(63), 2);
    bit [5:0] busy_set = set_of(written);

    hold_line[written] = 1'b1;
    push(0, written, OP_STORE, 0);
    wait_transactions(written, 1, 1000);
    for (int stop = 1; stop < STOPS; stop++) begin
      push(stop, written, OP_LOAD, 8 * stop);
    end
    cycles(100);
    expect_register(REG_BANK_RETRIES + bank, 3);

    for (int trial = 0; trial < 8; trial++) begin
      bit [39:0] burst[$];
      bit [39:0] pointer;
      bit [39:0] second_port;
      bit [39:0] first_port[2];

      // Burst lines on ports 0 and 3, then one port-1 load to set the lane pointer
      for (int index = 0; index < 16 + trial; index++) begin
        bit [39:0] line;
        do line = pick_line(bank, random_range(63), 3 * (index % 2)); while (set_of(line) == busy_set);
        burst.push_back(line);
        hold_line[line] = 1'b1;
        push(3 * (index % 2), line, OP_LOAD, 24 * (index % 2) + index / 2 % 8);
      end
      foreach (burst[index]) begin
        wait_transactions(burst[index], 1, 1000);
      end
      do pointer = pick_line(bank, random_range(63), 1); while (set_of(pointer) == busy_set);
      hold_line[pointer] = 1'b1;
      push(1, pointer, OP_LOAD, 12);
      wait_transactions(pointer, 1, 1000);
      cycles(response_delay_max + 10);

      // Release the burst and send the three loads into it
      do second_port = pick_line(bank, random_range(63), 2); while (set_of(second_port) == busy_set);
      foreach (first_port[index]) begin
        do first_port[index] = pick_line(bank, random_range(63), 1); while (set_of(first_port[index]) == busy_set);
      end
      foreach (burst[index]) begin
        hold_line.delete(burst[index]);
      end
      cycles(10);
      push(2, second_port, OP_LOAD, 17);
      push(1, first_port[0], OP_LOAD, 13);
      push(1, first_port[1], OP_LOAD, 14);
      wait_transactions(second_port, 1, 1000);
      wait_transactions(first_port[1], 1, 1000);
      check(model.lines[second_port].transactions[0].issue_cycle < model.lines[first_port[1]].transactions[0].issue_cycle,
            $sformatf("bank %0d: an admitted port-2 load waited behind two port-1 loads (burst of %0d)", bank,
                      burst.size()));
      foreach (burst[index]) begin
        wait_completed(burst[index], 1, 2000, "burst line did not complete");
      end
    end

    hold_line.delete();
    drain(5000);
  endtask

  // A store whose port holds no RwD credit waits in the port unit until the controller returns
  // one. It must leave 12 cycles after its acceptance or four cycles after the credit's pulse, as
  // the interface states for a header that waits only for its credit, whichever is later. Each port takes credits 0 to 10 cycles after the store is accepted,
  // so the credit meets the header on every stage of its way.
  task automatic credit_turns();
    for (int port = 0; port < PORTS; port++) begin
      for (int delay = 0; delay <= 10; delay++) begin
        bit [39:0] first = pick_line(random_range(3), random_range(63), port);
        bit [39:0] second = pick_line(random_range(3), random_range(63), port);
        longint accept_cycle;
        longint pulse_cycle;
        longint expected;

        stall_port[port] = 1'b1;
        push(0, first, OP_STORE, 1);
        wait_transactions(first, 1, 500);
        push(0, second, OP_STORE, 2);
        wait_accepted(model.accepted + 1, 500);
        accept_cycle = model.lines[second].requests[0].accept_cycle;
        cycles(delay);
        stall_port[port] = 1'b0;
        do @(posedge clk); while (cxl_rwd_credit[port] !== 1'b1);
        pulse_cycle = cycle;
        wait_transactions(second, 1, 500);
        expected = (accept_cycle + 12 > pulse_cycle + CREDIT_TO_HEADER) ? accept_cycle + 12 : pulse_cycle + CREDIT_TO_HEADER;
        check(model.lines[second].transactions[0].issue_cycle == expected,
              $sformatf("port %0d: MemWr %0d cycles after acceptance with its credit %0d cycles after, expected %0d",
                        port, model.lines[second].transactions[0].issue_cycle - accept_cycle, pulse_cycle - accept_cycle,
                        expected - accept_cycle));
        drain(2000);
      end
    end
  endtask

  // Stores to one port arrive about as fast as its single RwD credit lets them leave, so the RwD
  // queue empties and fills again many times. A store that reaches the port while the queue's last
  // word is being read must wait behind it.
  task automatic rwd_refill();
    for (int port = 0; port < PORTS; port++) begin
      for (int gap = 3; gap <= 9; gap++) begin
        for (int index = 0; index < 24; index++) begin
          push(0, pick_line(random_range(3), random_range(63), port), OP_STORE, index % 8);
          cycles(gap + random_range(2));
        end
      end
      drain(5000);
    end
  endtask

  // No stop takes completions, so bank 2's walk engine stops and the DRS of its loads back up
  // through the response slots into the port unit's S2M queues. Every response must still
  // reach the bank once the stops take completions again.
  task automatic response_backlog(int bank);
    completion_ready_percent = 0;
    for (int stop = 0; stop < STOPS; stop++) begin
      for (int index = 0; index < 40; index++) begin
        push(stop, pick_line(bank, random_range(63), -1), OP_LOAD, 8 * stop + index % 8);
      end
    end
    cycles(1500);
    completion_ready_percent = 100;
    drain(5000);
  endtask

  // A core reset while every walk engine waits for completion credit. Nothing the engines held
  // may come out after the reset.
  task automatic walk_reset();
    bit [39:0] line;

    completion_ready_percent = 0;
    for (int stop = 0; stop < STOPS; stop++) begin
      for (int index = 0; index < 60; index++) begin
        push(stop, {random_word(), 8'(random_word())}, OP_LOAD, 8 * stop + index % 8);
      end
    end
    cycles(600);
    core_reset(45);
    completion_ready_percent = 100;
    wait_ready();
    configure(32'h20, 16, 128);
    for (int stop = 0; stop < STOPS; stop++) begin
      stimulus[stop].delete();
      push(stop, {random_word(), 8'(random_word())}, OP_LOAD, 8 * stop);
    end
    drain(3000);
  endtask

  // 120 loads merge on one held line, and its DRS arrives while no stop takes completions, so
  // the bank's walk engine stops with most of the list still to go, more records than the reset
  // that follows has cycles. Nothing of the list may come out after the reset, and the port's
  // records must all be free again, so loads of the same bank and port complete.
  task automatic long_walk_reset(int bank, int port);
    bit [39:0] line = pick_line(bank, random_range(63), port);
    longint accepted_before = model.accepted;

    hold_line[line] = 1'b1;
    for (int stop = 0; stop < STOPS; stop++) begin
      for (int index = 0; index < 30; index++) begin
        push(stop, line, OP_LOAD, 8 * stop + index % 8);
      end
    end
    wait_accepted(accepted_before + 120, 3000);
    cycles(100);
    completion_ready_percent = 0;
    hold_line.delete();
    cycles(response_delay_max + 100);
    core_reset(45);
    completion_ready_percent = 100;
    wait_ready();
    configure(32'h20, 16, 128);
    for (int stop = 0; stop < STOPS; stop++) begin
      stimulus[stop].delete();
      for (int index = 0; index < 8; index++) begin
        push(stop, pick_line(bank, random_range(63), port), OP_LOAD, 8 * stop + index);
      end
    end
    drain(3000);
  endtask

  // Runs
  task automatic run_workload();
    bit [39:0] base[STOPS];
    bit [39:0] probe;
    longint accept_cycle;
    longint latency;
    longint rate;

    configure(32'h20, 32, 128);
    response_delay_min = 40;
    response_delay_max = 120;
    error_percent = 5;
    completion_ready_percent = 90;

    // One uncontended load, mesh pin to CXL pin
    probe = {random_word(), 8'(random_word())};
    push(0, probe, OP_LOAD, 0);
    wait_transactions(probe, 1, RELEASE_WAIT_CYCLES);
    accept_cycle = model.lines[probe].requests[0].accept_cycle;
    latency = model.lines[probe].transactions[0].issue_cycle - accept_cycle;
    $display("FIGURE req_to_m2s_cycles %0d", latency);
    check(latency <= 13, $sformatf("request to M2S took %0d cycles, the limit is 13", latency));
    drain(2000);

    // Stream length and window, which +workload_lines and +workload_window can lengthen
    void'($value$plusargs("workload_lines=%d", workload_lines));
    void'($value$plusargs("workload_window=%d", workload_window));
    check(workload_lines > 0 && workload_lines <= 1 << 20 && workload_window > 0,
          $sformatf("workload of %0d lines a stop over %0d cycles is out of range", workload_lines, workload_window));
    for (int stop = 0; stop < STOPS; stop++) begin
      base[stop] = {8'(stop), 12'(random_word()), 20'h00000};
      for (int index = 0; index < workload_lines; index++) begin
        push(stop, base[stop] + index, random_opcode(70, 20, 8), 8 * stop + index % 8);
      end
    end

    // The first 1,500 cycles carry no responses and run ahead. Over a few thousand cycles the
    // rate swings by 3% with the split between new lines and responses, and a short window
    // moves with it, so this one is 64,000 cycles long by default.
    watchdog_cycles = workload_window + 30000;
    measure("lines_per_kcycle", 2500, workload_window, rate);

    // The stream outlasts the window on every seed. Its unsent tail is dropped to keep the run short.
    for (int stop = 0; stop < STOPS; stop++) begin
      stimulus[stop].delete();
    end
    drain(20000);
  endtask

  task automatic run_random();
    bit used[bit [39:0]];
    longint rate;

    configure(32'h22, 32, 128);
    response_delay_min = 20;
    response_delay_max = 160;
    error_percent = 5;
    completion_ready_percent = 90;
    for (int stop = 0; stop < STOPS; stop++) begin
      for (int index = 0; index < 4400; index++) begin
        bit [39:0] line = {random_word(), 8'(random_word())};
        while (used.exists(line)) begin
          line = {random_word(), 8'(random_word())};
        end
        used[line] = 1'b1;
        push(stop, line, random_opcode(60, 30, 8), random_range(CORES - 1));
      end
    end
    measure("random_lines_per_kcycle", 2500, 4000, rate);
    drain(20000);
  endtask

  // Directed same-line cases, then random traffic over a few lines in two sets
  task automatic run_collide();
    bit [39:0] pool[$];
    bit [39:0] line;
    request_record prefetch;

    resend_in_order = 1'b0;
    hold_back_new = 1'b0;
    configure(32'h20, 16, 128);
    response_delay_min = 5;
    response_delay_max = 60;
    error_percent = 10;
    completion_ready_percent = 70;

    // Loads from every stop merge into one read
    line = pick_line(random_range(3), random_range(63), -1);
    hold_line[line] = 1'b1;
    for (int stop = 0; stop < STOPS; stop++) begin
      push(stop, line, OP_LOAD, 4 * stop);
      push(stop, line, OP_LOAD, 4 * stop + 1);
    end
    wait_accepted(model.accepted + 8, 500);
    cycles(200);
    hold_line.delete(line);
    drain(2000);
    check(model.transaction_count(line) == 1, $sformatf("merged loads of line %h made %0d transactions", line,
                                                          model.transaction_count(line)));

    // A store behind a read, and loads behind that store
    line = pick_line(random_range(3), random_range(63), -1);
    hold_line[line] = 1'b1;
    push(0, line, OP_LOAD, 1);
    push(0, line, OP_STORE, 1);
    push(0, line, OP_LOAD, 2);
    push(1, line, OP_LOAD, 3);
    cycles(300);
    check(model.transaction_count(line) == 1, "store did not wait behind the outstanding read");
    hold_line.delete(line);
    drain(2000);
    check(model.transaction_count(line) == 3, $sformatf("load, store, load of line %h made %0d transactions",
                                                          line, model.transaction_count(line)));

    // A prefetch from another stop once the write is out, and a load behind the write. The
    // prefetch goes first, since a load waiting for the write would hold it back too.
    line = pick_line(random_range(3), random_range(63), -1);
    hold_line[line] = 1'b1;
    push(2, line, OP_STORE, 9);
    wait_transactions(line, 1, RELEASE_WAIT_CYCLES);
    push(3, line, OP_PREFETCH, 10);
    push(2, line, OP_LOAD, 9);
    cycles(300);
    check(model.transaction_count(line) == 1, "load did not wait behind the outstanding write");
    prefetch = request_of(line, OP_PREFETCH, 0);
    check(prefetch != null && prefetch.complete_cycle >= 0 && prefetch.nofill,
          "prefetch of a line in flight did not complete with no-fill while the write was held");
    hold_line.delete(line);
    drain(2000);

    // Random mix over eight lines in two sets and four lines elsewhere
    begin
      int bank = random_range(3);
      int set = random_range(63);
      for (int index = 0; index < 4; index++) begin
        pool.push_back(pick_line(bank, set, -1));
        pool.push_back(pick_line(bank ^ 1, set ^ 5, -1));
        pool.push_back(pick_line(random_range(3), random_range(63), -1));
      end
    end
    request_gap_percent = 30;
    for (int stop = 0; stop < STOPS; stop++) begin
      for (int index = 0; index < 700; index++) begin
        push(stop, pool[random_range(pool.size() - 1)], random_opcode(45, 30, 20), random_range(CORES - 1));
      end
    end
    drain(30000);
    request_gap_percent = 0;

    case_record_free();
    for (int gap = 0; gap <= 8; gap++) begin
      case_woken_retry(gap);
      case_back_to_back_allocation(gap);
      case_prefetch_behind_store(gap);
      case_prefetch_behind_retry(gap);
    end
  endtask

  // Counterexamples of the protocol models. A load that waits for a way is woken by a
  // response while a second load to its line arrives behind it.
  task automatic case_woken_retry(int gap);
    int bank = random_range(3);
    int set = random_range(63);
    bit [39:0] ways[WAYS];
    bit [39:0] line;

    fill_set(bank, set, ways);
    line = pick_line(bank, set, -1);
    hold_line[line] = 1'b1;
    push(0, line, OP_LOAD, 0);
    cycles(60);
    check(model.transaction_count(line) == 0, "load to a full set went out");
    hold_line.delete(ways[gap % WAYS]);
    cycles(gap);
    push(1, line, OP_LOAD, 1);
    wait_transactions(line, 1, RELEASE_WAIT_CYCLES);
    cycles(100);
    check(model.transaction_count(line) == 1, $sformatf("gap %0d: the second load made its own read", gap));
    hold_line.delete(line);
    wait_completed(line, 2, RELEASE_WAIT_CYCLES, "loads behind a woken retry waited for an unrelated response");
    hold_line.delete();
    drain(3000);
  endtask

  // A store and then a load allocate two ways of one set back to back.
  task automatic case_back_to_back_allocation(int gap);
    int bank = random_range(3);
    int set = random_range(63);
    bit [39:0] first = pick_line(bank, set, -1);
    bit [39:0] second = pick_line(bank, set, -1);

    hold_line[first] = 1'b1;
    hold_line[second] = 1'b1;
    push(0, first, OP_STORE, 0);
    cycles(gap);
    push(0, second, OP_LOAD, 1);
    wait_transactions(first, 1, RELEASE_WAIT_CYCLES);
    wait_transactions(second, 1, RELEASE_WAIT_CYCLES);
    check(model.lines[first].transactions[0].tag != model.lines[second].transactions[0].tag,
          $sformatf("gap %0d: two allocations took one way", gap));
    hold_line.delete((gap % 2) ? first : second);
    cycles(30);
    hold_line.delete();
    drain(2000);
  endtask

  // A prefetch from another stop behind a store that waits for a read
  task automatic case_prefetch_behind_store(int gap);
    bit [39:0] line = pick_line(random_range(3), random_range(63), -1);
    request_record prefetch;
    longint read_done;

    hold_line[line] = 1'b1;
    push(0, line, OP_LOAD, 0);
    wait_transactions(line, 1, RELEASE_WAIT_CYCLES);
    push(1, line, OP_STORE, 1);
    cycles(gap);
    push(2, line, OP_PREFETCH, 2);
    cycles(80);
    prefetch = request_of(line, OP_PREFETCH, 0);
    check(model.transaction_count(line) == 1, "store went out while the read was in flight");
    // Below two cycles the two stops may reach the bank in either order.
    if (gap >= 2) begin
      check(prefetch != null && prefetch.complete_cycle < 0, $sformatf("gap %0d: prefetch passed the waiting store", gap));
    end

    hold_line.delete(line);
    while (model.lines[line].transactions[0].response_cycle < 0) begin
      @(posedge clk);
    end
    read_done = model.lines[line].transactions[0].response_cycle;
    hold_line[line] = 1'b1;
    wait_transactions(line, 2, RELEASE_WAIT_CYCLES);
    wait_completed(line, 2, RELEASE_WAIT_CYCLES, "prefetch did not complete while the write was held");
    check(prefetch != null && prefetch.complete_cycle >= 0 && prefetch.nofill, "prefetch behind a store was filled");
    if (gap >= 2 && prefetch != null) begin
      check(prefetch.complete_cycle > read_done, $sformatf("gap %0d: prefetch completed before the store allocated", gap));
    end
    hold_line.delete();
    drain(2000);
  endtask

  // A prefetch right behind a load that retries in L2 behind a write
  task automatic case_prefetch_behind_retry(int gap);
    bit [39:0] line = pick_line(random_range(3), random_range(63), -1);
    request_record prefetch;
    longint write_done;

    hold_line[line] = 1'b1;
    push(0, line, OP_STORE, 0);
    push(0, line, OP_LOAD, 1);
    for (int index = 0; index < gap; index++) begin
      push(0, pick_line(random_range(3), random_range(63), -1), OP_LOAD, 3);
    end
    push(0, line, OP_PREFETCH, 2);
    wait_transactions(line, 1, RELEASE_WAIT_CYCLES);
    cycles(20);
    prefetch = request_of(line, OP_PREFETCH, 0);
    check(prefetch != null && prefetch.complete_cycle < 0, $sformatf("gap %0d: prefetch passed the retrying load", gap));
    hold_line.delete(line);
    while (model.lines[line].transactions[0].response_cycle < 0) begin
      @(posedge clk);
    end
    write_done = model.lines[line].transactions[0].response_cycle;
    hold_line[line] = 1'b1;
    wait_transactions(line, 2, RELEASE_WAIT_CYCLES);
    wait_completed(line, 2, RELEASE_WAIT_CYCLES, "store and prefetch did not complete while the read was held");
    check(prefetch.complete_cycle > write_done && prefetch.nofill,
          $sformatf("gap %0d: prefetch completed at %0d (no-fill %0d), the NDR that lets the load allocate at %0d",
                    gap, prefetch.complete_cycle, prefetch.nofill, write_done));
    hold_line.delete();
    drain(2000);
  endtask

  // Port 1 of one bank at its record limit, loads arriving every cycle, records freed one at a time
  task automatic case_record_free();
    int bank = random_range(3);
    bit [39:0] held[128];
    bit [39:0] extra[24];
    int issued;

    for (int index = 0; index < 128; index++) begin
      held[index] = pick_line(bank, index % 64, 1);
      hold_line[held[index]] = 1'b1;
      push(index % STOPS, held[index], (index == 77) ? OP_STORE : OP_LOAD, index / STOPS);
    end
    for (int index = 0; index < 128; index++) begin
      wait_transactions(held[index], 1, 4000);
    end
    foreach (extra[index]) begin
      extra[index] = pick_line(bank, (5 * index) % 64, 1);
      hold_line[extra[index]] = 1'b1;
      push(index % STOPS, extra[index], OP_LOAD, index / STOPS);
    end
    cycles(200);
    issued = 0;
    foreach (extra[index]) begin
      issued += model.transaction_count(extra[index]);
    end
    check(issued == 0, $sformatf("%0d loads went out with the port's 128 records in use", issued));

    // One record at a time: each free must let exactly one waiting load out soon after.
    for (int index = 0; index < 12; index++) begin
      int waited = 0;
      hold_line.delete(held[index]);
      wait_completed(held[index], 1, RELEASE_WAIT_CYCLES, "held line did not complete on release");
      do begin
        @(posedge clk);
        waited++;
        issued = 0;
        foreach (extra[position]) begin
          issued += model.transaction_count(extra[position]);
        end
      end while (issued < index + 1 && waited < RECORD_WAKE_CYCLES);
      check(issued == index + 1, $sformatf("%0d waiting loads went out %0d cycles after record %0d was freed", issued,
                                           RECORD_WAKE_CYCLES, index + 1));
    end

    // The rest are freed in bursts, a few cycles apart.
    for (int index = 12; index < 128; index++) begin
      hold_line.delete(held[index]);
      cycles(index % 9);
    end
    hold_line.delete();
    drain(5000);
  endtask

  // Fill the eight ways of one set, then ask for a ninth line
  task automatic run_fullset();
    configure(32'h20, 16, 128);
    for (int round = 0; round < 4; round++) begin
      int bank = round;
      int set = random_range(63);
      bit [39:0] ways[WAYS];
      bit [39:0] ninth;
      request_record record;
      bit [31:0] value;

      for (int way = 0; way < WAYS; way++) begin
        ways[way] = pick_line(bank, set, -1);
        hold_line[ways[way]] = 1'b1;
        push(way % STOPS, ways[way], OP_LOAD, way);
      end
      ninth = pick_line(bank, set, -1);
      for (int way = 0; way < WAYS; way++) begin
        wait_transactions(ways[way], 1, 1000);
      end

      // Prefetches go first, since a request never passes a waiting one to its line.
      push(2, ninth, OP_PREFETCH, 17);
      push(3, ways[3], OP_PREFETCH, 24);
      cycles(200);
      record = request_of(ninth, OP_PREFETCH, 0);
      check(record != null && record.complete_cycle >= 0 && record.nofill,
            "prefetch to a full set did not complete with no-fill");
      record = request_of(ways[3], OP_PREFETCH, 0);
      check(record != null && record.complete_cycle >= 0 && record.nofill,
            "prefetch to a line in flight did not complete with no-fill");
      push(0, ninth, OP_LOAD, 2);
      push(1, ninth, OP_STORE, 11);
      cycles(300);
      check(model.transaction_count(ninth) == 0, "ninth line of a full set got an M2S transaction");
      expect_register(REG_BANK_LINES + bank, WAYS);
      expect_register(REG_BANK_RETRIES + bank, 2);
      expect_register(REG_CORE_COUNT + 2, 1);
      expect_register(REG_CORE_COUNT + 11, 1);
      expect_register(REG_CORE_COUNT + 17, 0);

      // One response frees a way for the waiting load, and the store follows it. No completion
      // may move meanwhile, so a retry that wrongly waits for a freed record never wakes.
      hold_line[ninth] = 1'b1;
      completion_ready_percent = 0;
      hold_line.delete(ways[(round * 5) % WAYS]);
      wait_transactions(ninth, 1, RELEASE_WAIT_CYCLES);
      completion_ready_percent = 100;
      cycles(100);
      check(model.transaction_count(ninth) == 1, "store to the ninth line passed the waiting load");
      hold_line.delete();
      drain(3000);
      check(model.transaction_count(ninth) == 2, "ninth line did not get a read and then a write");
      expect_register(REG_BANK_LINES + bank, 0);
      expect_register(REG_BANK_RETRIES + bank, 0);
      ring_read(REG_CORE_COUNT + 2, value);
      check(value == 0, "core count did not fall after the completions");

      // Four loads of one port wait in the retry queue of a full set.
      fill_set(bank, set, ways);
      for (int index = 0; index < 4; index++) begin
        push(index, pick_line(bank, set, round), OP_LOAD, 16 + index);
      end
      cycles(200);
      expect_register(REG_BANK_RETRIES + bank, 4);
      hold_line.delete();
      drain(3000);

      unrelated_wake(bank, set);
    end

    for (int round = 0; round < 12; round++) begin
      retry_slots(round % 4);
    end

    // Lane order and admission after a response burst
    for (int bank = 0; bank < 4; bank++) begin
      lane_turns(bank);
      admission_turns(bank);
    end

    // A woken retry leaves its slot to a request of another line
    for (int bank = 0; bank < 4; bank++) begin
      freed_slot(bank, (bank + 2) % PORTS);
    end

    // A prefetch behind a store in port 0's third retry slot
    for (int bank = 0; bank < 4; bank++) begin
      third_slot_order(bank);
    end
  endtask

  // Port p's four retry slots hold three older loads and then the woken load, all asleep in one
  // full set, with the woken load in the first slot. Two loads wait in the lane meanwhile, since
  // the share is full: one to another full set, which stays held, and a second one to the woken
  // line. Four responses to the set, one on each port, wake the four retries, which L0 takes in
  // age order, and then the two loads. The first load takes the slot that the woken load has
  // just left. The second must join the woken line's read and not wait for the held set.
  task automatic freed_slot(int bank, int port);
    int woken_set = random_range(63);
    int held_set = (woken_set + 23) % 64;
    bit [39:0] woken_ways[WAYS];
    bit [39:0] held_ways[WAYS];
    bit [39:0] placeholder = pick_line(bank, held_set, port);
    bit [39:0] older[3];
    bit [39:0] woken = pick_line(bank, woken_set, port);
    bit [39:0] asleep = pick_line(bank, held_set, port);

    // Two held lines of every port in the woken set
    for (int way = 0; way < WAYS; way++) begin
      woken_ways[way] = pick_line(bank, woken_set, way % PORTS);
      hold_line[woken_ways[way]] = 1'b1;
      push(way % STOPS, woken_ways[way], OP_LOAD, 24 + way);
    end
    foreach (woken_ways[way]) begin
      wait_transactions(woken_ways[way], 1, 1000);
    end
    fill_set(bank, held_set, held_ways);

    // The placeholder keeps the first slot until the three older loads sleep behind it
    hold_line[placeholder] = 1'b1;
    push(0, placeholder, OP_LOAD, 1);
    cycles(100);
    foreach (older[index]) begin
      older[index] = pick_line(bank, woken_set, port);
      push(0, older[index], OP_LOAD, 2 + index);
    end
    cycles(100);
    hold_line.delete(held_ways[0]);
    wait_transactions(placeholder, 1, RELEASE_WAIT_CYCLES);
    push(0, woken, OP_LOAD, 5);
    cycles(100);
    expect_register(REG_BANK_RETRIES + bank, 4);

    push(1, asleep, OP_LOAD, 9);
    push(1, woken, OP_LOAD, 10);
    cycles(50);
    for (int way = 0; way < PORTS; way++) begin
      hold_line.delete(woken_ways[way]);
    end
    wait_completed(woken, 2, RELEASE_WAIT_CYCLES,
                   $sformatf("bank %0d port %0d: second load waited for the held set", bank, port));
    check(model.transaction_count(woken) == 1, "second load to the woken line did not join its read");
    check(model.transaction_count(asleep) == 0, "load to a held full set went out");
    hold_line.delete();
    drain(5000);
  endtask

  // Two loads of port 0 sleep in a held full set and take the port's first two retry slots, so a
  // store that waits for a held read of port 0 takes the third. A prefetch from the store's stop
  // to its line must queue behind it, and complete no-fill only once the read's DRS has let the
  // store allocate.
  task automatic third_slot_order(int bank);
    int set = random_range(63);
    bit [39:0] ways[WAYS];
    bit [39:0] asleep[2];
    bit [39:0] line = pick_line(bank, (set + 17) % 64, 0);
    request_record prefetch;
    longint read_done;

    fill_set(bank, set, ways);
    foreach (asleep[index]) begin
      asleep[index] = pick_line(bank, set, 0);
      push(0, asleep[index], OP_LOAD, index);
    end
    hold_line[line] = 1'b1;
    push(1, line, OP_LOAD, 2);
    wait_transactions(line, 1, RELEASE_WAIT_CYCLES);
    cycles(50);
    push(2, line, OP_STORE, 3);
    cycles(50);
    expect_register(REG_BANK_RETRIES + bank, 3);

    push(2, line, OP_PREFETCH, 4);
    cycles(80);
    prefetch = request_of(line, OP_PREFETCH, 0);
    if (prefetch == null) begin
      fail($sformatf("bank %0d: prefetch to line %h was not taken", bank, line));
      hold_line.delete();
      drain(3000);
      return;
    end
    check(prefetch.complete_cycle < 0, $sformatf("bank %0d: prefetch passed the store in port 0's third retry slot", bank));
    expect_register(REG_BANK_RETRIES + bank, 4);

    hold_line.delete(line);
    while (model.lines[line].transactions[0].response_cycle < 0) begin
      @(posedge clk);
    end
    read_done = model.lines[line].transactions[0].response_cycle;
    hold_line[line] = 1'b1;
    wait_transactions(line, 2, RELEASE_WAIT_CYCLES);
    wait_completed(line, 2, RELEASE_WAIT_CYCLES, "load and prefetch did not complete while the write was held");
    check(prefetch.nofill && prefetch.complete_cycle > read_done,
          $sformatf("bank %0d: prefetch behind the third retry slot completed at %0d (no-fill %0d), the DRS at %0d",
                    bank, prefetch.complete_cycle, prefetch.nofill, read_done));
    foreach (asleep[index]) begin
      check(model.transaction_count(asleep[index]) == 0, "load to a held full set went out");
    end
    hold_line.delete();
    drain(3000);
  endtask

  // Every port fills its share of the retry queue with loads asleep in a held full set and with
  // stores that wait for reads elsewhere; each store must leave on its own DRS, whatever its slot.
  task automatic retry_slots(int bank);
    int set = random_range(63);
    bit [39:0] ways[WAYS];
    bit [39:0] reads[$];
    bit [39:0] asleep[$];
    int core = 0;

    fill_set(bank, set, ways);
    for (int port = 0; port < PORTS; port++) begin
      int sleepers = random_range(3, 1);
      for (int index = 0; index < sleepers; index++) begin
        asleep.push_back(pick_line(bank, set, port));
        push(port, asleep[$], OP_LOAD, core++);
      end
      for (int index = sleepers; index < 4; index++) begin
        reads.push_back(pick_line(bank, (set + 9 + 3 * reads.size()) % 64, port));
        hold_line[reads[$]] = 1'b1;
        push((port + 1) % STOPS, reads[$], OP_LOAD, core++);
      end
    end
    foreach (reads[index]) begin
      wait_transactions(reads[index], 1, RELEASE_WAIT_CYCLES);
    end
    cycles(50);
    foreach (reads[index]) begin
      push(random_range(3), reads[index], OP_STORE, core++);
    end
    cycles(150);
    foreach (reads[index]) begin
      check(model.transaction_count(reads[index]) == 1, "store went out while its read was in flight");
      hold_line.delete(reads[index]);
    end
    foreach (reads[index]) begin
      wait_transactions(reads[index], 2, RELEASE_WAIT_CYCLES);
    end
    foreach (asleep[index]) begin
      check(model.transaction_count(asleep[index]) == 0, "load to a held full set went out");
    end
    hold_line.delete();
    drain(3000);
  endtask

  // A store waiting behind a read must not also wait for a sleeping retry of another set.
  task automatic unrelated_wake(int bank, int set);
    bit [39:0] ways[WAYS];
    bit [39:0] asleep = pick_line(bank, set, -1);
    bit [39:0] line = pick_line(bank, (set + 21) % 64, -1);

    fill_set(bank, set, ways);
    push(0, asleep, OP_LOAD, 20);
    hold_line[line] = 1'b1;
    push(1, line, OP_LOAD, 21);
    wait_transactions(line, 1, RELEASE_WAIT_CYCLES);
    push(2, line, OP_STORE, 22);
    cycles(100);
    check(model.transaction_count(line) == 1, "store went out while the read was in flight");
    hold_line.delete(line);
    wait_transactions(line, 2, RELEASE_WAIT_CYCLES);
    check(model.transaction_count(asleep) == 0, "load to a full set went out while the set was held");
    hold_line.delete();
    drain(3000);
  endtask

  // Waiter records of one port run out; a load to an empty set waits for a record, not for its set
  task automatic records_case(int limit, int joins);
    int bank = random_range(3);
    int port = random_range(3);
    int other_port = (port + 1 + random_range(2)) % PORTS;
    int set = random_range(63);
    bit [39:0] held = pick_line(bank, set, port);
    bit [39:0] empty = pick_line(bank, (set + 17) % 64, port);
    bit [39:0] elsewhere = pick_line(bank, (set + 33) % 64, other_port);
    int allowed = (limit == 0) ? 1 : (limit > 256) ? 256 : limit;
    bit exhausted = joins >= allowed;
    longint start;

    ring_write(REG_RECORDS, limit);
    hold_line[held] = 1'b1;
    start = model.accepted;
    for (int index = 0; index < joins; index++) begin
      push(index % STOPS, held, OP_LOAD, index % CORES);
    end
    wait_accepted(start + joins, 4000);
    cycles(300);
    check(model.transaction_count(held) == 1, "merged loads made more than one read");

    push(0, empty, OP_LOAD, 20);
    push(1, elsewhere, OP_LOAD, 21);
    cycles(400);
    check(model.transaction_count(empty) == (exhausted ? 0 : 1),
          $sformatf("load to an empty set: %0d transactions with %0d loads on %0d records", model.transaction_count(empty),
                    joins, allowed));
    check(model.transaction_count(elsewhere) == 1, "a load for another port waited on this port's records");
    expect_register(REG_BANK_RETRIES + bank, (exhausted ? 1 : 0) + ((joins > allowed) ? joins - allowed : 0));

    hold_line.delete(held);
    wait_transactions(empty, 1, 3000);
    drain(5000);
    check(model.transaction_count(held) == ((joins > allowed) ? 2 : 1), "loads that waited for a record did not read again");
  endtask

  // A store waits for a record, and a load to its line arrives right behind it.
  task automatic record_order(int gap);
    int bank = random_range(3);
    int port = random_range(3);
    bit [39:0] held = pick_line(bank, random_range(63), port);
    bit [39:0] line = pick_line(bank, random_range(63), port);

    ring_write(REG_RECORDS, 1);
    hold_line[held] = 1'b1;
    push(0, held, OP_LOAD, 1);
    wait_transactions(held, 1, RELEASE_WAIT_CYCLES);
    push(1, line, OP_STORE, 2);
    for (int index = 0; index < gap; index++) begin
      push(1, pick_line(random_range(3), random_range(63), -1), OP_LOAD, 3);
    end
    push(1, line, OP_LOAD, 4);
    cycles(150);
    check(model.transaction_count(line) == 0, "a request went out with the port's only record in use");
    hold_line.delete(held);
    wait_transactions(line, 1, RELEASE_WAIT_CYCLES);
    check(model.lines[line].transactions[0].write, $sformatf("gap %0d: the load allocated ahead of the older store", gap));
    drain(3000);
  endtask

  task automatic run_records();
    configure(32'h20, 63, 128);
    response_delay_min = 10;
    response_delay_max = 40;
    for (int gap = 0; gap <= 4; gap++) begin
      record_order(gap);
    end
    records_case(2, 2);
    records_case(0, 2);
    records_case(300, 4);
    records_case(128, 128);
    ring_write(REG_RECORDS, 128);
    port_capacity();
  endtask

  // Requests of a stop to one port that are taken and not yet complete
  function automatic int taken_requests(int stop, int port);
    int count = 0;
    foreach (model.pending[stop][id]) begin
      request_record record = model.pending[stop][id];
      count += (!record.waiting_resend && record.port == port && record.accept_cycle + 20 <= cycle) ? 1 : 0;
    end
    return count;
  endfunction

  // A port without credit holds at least what the specification's queues give it: the Req queue of
  // 64, four entries for each bank in the port unit's input buffer, the bank's ready queue and its
  // lane, and the 6 pool entries that one port may take at a stop. Stop 0 sends more than that to
  // each port in turn, spread over the four banks, from cores 0 to 3 and then from cores 4 to 7.
  // Once everything has settled every round must hold the same number, so that one lane or buffer
  // that loses or gains a slot shows, and so does a kept slot that another core holds for no reason.
  task automatic port_capacity();
    int first = -1;
    for (int port = 0; port < PORTS; port++) begin
      for (int group = 0; group < 2; group++) begin
        int taken;
        stall_port[port] = 1'b1;
        for (int index = 0; index < 200; index++) begin
          push(0, pick_line(index % 4, random_range(63), port), OP_LOAD, 4 * group + index % 4);
        end
        cycles(800);
        taken = taken_requests(0, port);
        $display("port %0d without credit holds %0d requests of cores %0d to %0d", port, taken, 4 * group, 4 * group + 3);
        first = (first < 0) ? taken : first;
        check(taken >= PORT_CAPACITY && taken == first,
              $sformatf("port %0d without credit holds %0d requests of cores %0d to %0d, the first round %0d, at least %0d",
                        port, taken, 4 * group, 4 * group + 3, first, PORT_CAPACITY));
        stall_port[port] = 1'b0;
        drain(5000);
      end
    end
  endtask

  // Thirty-two cores on twelve lines of one set in every bank
  task automatic run_hotset();
    bit [39:0] pool[48];
    bit [31:0] retries;

    resend_in_order = 1'b0;
    hold_back_new = 1'b0;
    configure(32'h20, 16, 128);
    response_delay_min = 10;
    response_delay_max = 80;
    error_percent = 5;
    completion_ready_percent = 80;
    for (int bank = 0; bank < 4; bank++) begin
      int set = random_range(63);
      for (int index = 0; index < 12; index++) begin
        pool[12 * bank + index] = pick_line(bank, set, -1);
      end
    end
    for (int stop = 0; stop < STOPS; stop++) begin
      for (int index = 0; index < 900; index++) begin
        push(stop, pool[random_range(47)], random_opcode(50, 30, 15), 8 * stop + random_range(7));
      end
    end
    cycles(2000);
    for (int bank = 0; bank < 4; bank++) begin
      ring_read(REG_BANK_RETRIES + bank, retries);
      check(retries <= 16, $sformatf("bank %0d reports %0d retries", bank, retries));
    end
    drain(40000);
    starvation();
  endtask

  bit feeding = 1'b0;

  // Mesh accept of the attempt of a line that has gone 20 cycles without a retry completion,
  // or -1. A retry completion leaves within a few cycles of its decision when every completion
  // is taken at once.
  function automatic longint taken_at(bit [39:0] line);
    if (!model.lines.exists(line)) begin
      return -1;
    end
    foreach (model.lines[line].requests[position]) begin
      if (model.lines[line].requests[position].accept_cycle + 20 <= cycle) begin
        return model.lines[line].requests[position].accept_cycle;
      end
    end
    return -1;
  endfunction

  // One core of stop 0 is retried for space while five others keep the stop's entries of port p
  // full, and the port gets one M2S credit every 20 cycles. Whatever its resend delay D, the kept
  // slot must let it in within STARVE_BOUND_CYCLES + 2 D cycles of its first retry.
  task automatic starvation();
    int port = random_range(3);
    int victim = 7;
    int delays[4] = '{4, 40, 150, 400};

    ring_write(REG_QUOTA, 63);
    completion_ready_percent = 100;
    resend_in_order = 1'b1;
    hold_back_new = 1'b1;
    resend_delay_min = 2;
    resend_delay_max = 10;
    stall_port[port] = 1'b1;
    for (int index = 0; index < 130; index++) begin
      push(0, pick_line(random_range(3), random_range(63), port), OP_LOAD, 1 + index % 5);
    end
    wait_retried(1, 3000);

    // Credits trickle in, and the five cores always have new requests for the port, each resending
    // its oldest retried one within 10 cycles, so that they take every entry that frees.
    feeding = 1'b1;
    fork
      while (feeding) begin
        stall_port[port] = 1'b1;
        cycles(STARVE_CREDIT_CYCLES - 1);
        stall_port[port] = 1'b0;
        cycles(1);
      end
      while (feeding) begin
        if (stimulus[0].size() < 20) begin
          push(0, pick_line(random_range(3), random_range(63), port), OP_LOAD, 1 + random_range(4));
        end
        cycles(1);
      end
    join_none

    foreach (delays[round]) begin
      bit [39:0] line = pick_line(random_range(3), random_range(63), port);
      longint first_retry;
      int waited = 0;
      longint bound = STARVE_BOUND_CYCLES + 2 * delays[round];

      for (int index = 0; index < 100; index++) begin
        resend_script[victim].push_back(delays[round]);
      end
      push(0, line, OP_LOAD, victim);
      wait_retried(victim, 1000);
      first_retry = cycle;
      while (taken_at(line) < 0 && waited < bound + 20) begin
        @(posedge clk);
        waited++;
      end
      resend_script[victim].delete();
      $display("resend delay %0d: taken %0d cycles after the first retry, %0d retries", delays[round],
               (taken_at(line) < 0) ? -1 : taken_at(line) - first_retry, model.core_retries[victim]);
      check(taken_at(line) >= 0 && taken_at(line) - first_retry <= bound,
            $sformatf("a core with resend delay %0d was not taken within %0d cycles while others kept its port full",
                      delays[round], bound));
    end
    feeding = 1'b0;
    cycles(STARVE_CREDIT_CYCLES);
    stall_port[port] = 1'b0;
    resend_delay_min = 2;
    resend_delay_max = 20;
    resend_in_order = 1'b0;
    hold_back_new = 1'b0;
    completion_ready_percent = 80;
    drain(20000);
    ring_write(REG_QUOTA, 16);
  endtask

  // One port without M2S credit while the other three keep streaming
  task automatic run_port_stall();
    int stalled = random_range(3);
    longint start_completions;
    longint completions;

    configure(32'h20, 16, 128);
    response_delay_min = 20;
    response_delay_max = 80;
    completion_ready_percent = 95;
    for (int stop = 0; stop < STOPS; stop++) begin
      bit [39:0] line = {8'(stop + 16), 12'(random_word()), 20'h00000};
      for (int index = 0; index < 4000; index++) begin
        line++;
        while (stop != 0 && port_of(line, interleave) == stalled) begin
          line++;
        end
        push(stop, line, random_opcode(70, 25, 5), 8 * stop + index % 8);
      end
    end
    cycles(1000);
    stall_port[stalled] = 1'b1;
    cycles(1000);
    start_completions = model.stop_completions[1] + model.stop_completions[2] + model.stop_completions[3];
    cycles(3000);
    completions = model.stop_completions[1] + model.stop_completions[2] + model.stop_completions[3] -
                  start_completions;
    $display("FIGURE stall_other_lines_per_kcycle %0d", completions * 1000 / 3000);
    check(completions * 1000 / 3000 >= FREE_STOPS_FLOOR,
          $sformatf("the three stops that avoid the stalled port fell below %0d lines per kcycle", FREE_STOPS_FLOOR));
    for (int stop = 1; stop < STOPS; stop++) begin
      check(stimulus[stop].size() != 0, $sformatf("stop %0d ran out of requests during the stall", stop));
    end
    stall_port[stalled] = 1'b0;
    drain(30000);

    // Three ports stalled: their lanes fill in every bank, and the free port's lane must still move.
    for (int stop = 0; stop < STOPS; stop++) begin
      bit [39:0] line = {8'(stop + 48), 12'(random_word()), 20'h00000};
      for (int index = 0; index < 1500; index++) begin
        line++;
        while ((stop == 0) != (port_of(line, interleave) == stalled)) begin
          line++;
        end
        push(stop, line, random_opcode(70, 25, 5), 8 * stop + index % 8);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      stall_port[port] = port != stalled;
    end
    cycles(1000);
    start_completions = model.stop_completions[0];
    cycles(1000);
    completions = model.stop_completions[0] - start_completions;
    $display("FIGURE lone_port_lines_per_kcycle %0d", completions);
    check(completions >= LONE_PORT_FLOOR, $sformatf("the one free port completed %0d lines in 1000 cycles", completions));
    for (int port = 0; port < PORTS; port++) begin
      stall_port[port] = 1'b0;
    end
    drain(30000);

    stall_reach();
    held_core_other_ports();
    stalled_port_stores();
    woken_store_full_queue();
  endtask

  // Lines of ports 1 to 3 completed over 2,000 cycles while every stop sends lines of all four
  // ports through bank 0, with or without port 0 out of credit
  task automatic other_ports_rate(bit [39:0] lines[STOPS][$], bit stall, output longint rate);
    longint start_completions;
    longint completions;

    for (int stop = 0; stop < STOPS; stop++) begin
      foreach (lines[stop][index]) begin
        push(stop, lines[stop][index], OP_LOAD, 8 * stop + index % 8);
      end
    end
    stall_port[0] = stall;
    cycles(1000);
    start_completions = model.port_completions[1] + model.port_completions[2] + model.port_completions[3];
    cycles(2000);
    completions = model.port_completions[1] + model.port_completions[2] + model.port_completions[3] - start_completions;
    rate = completions * 1000 / 2000;
    stall_port[0] = 1'b0;
    drain(20000);
  endtask

  // Port 0 stalled must leave the other ports at 90% or more of what the same workload gives them
  // without the stall.
  task automatic stall_reach();
    bit [39:0] lines[STOPS][$];
    longint free_rate;
    longint stall_rate;

    for (int stop = 0; stop < STOPS; stop++) begin
      for (int index = 0; index < 1000; index++) begin
        lines[stop].push_back(pick_line(0, random_range(63), random_range(3)));
      end
    end
    other_ports_rate(lines, 1'b0, free_rate);
    other_ports_rate(lines, 1'b1, stall_rate);
    $display("FIGURE nostall_other_ports_lines_per_kcycle %0d", free_rate);
    $display("FIGURE stall_other_ports_lines_per_kcycle %0d", stall_rate);
    check(stall_rate * 10 >= free_rate * 9,
          $sformatf("ports 1 to 3 carried %0d lines per kcycle with port 0 stalled, under 90%% of %0d without",
                    stall_rate, free_rate));
  endtask

  // A core's port-0 request is retried and its next one to port 0 is held, while its requests to
  // the other ports are taken and complete.
  task automatic held_core_other_ports();
    int core = 6;
    bit [39:0] stalled[3];
    bit [39:0] others[30];

    hold_back_new = 1'b0;
    fill_port(0, 0);
    stalled[0] = pick_line(random_range(3), random_range(63), 0);
    stalled[1] = pick_line(random_range(3), random_range(63), 0);
    push(0, stalled[0], OP_LOAD, core);
    push(0, stalled[1], OP_STORE, core);
    foreach (others[index]) begin
      others[index] = pick_line(random_range(3), random_range(63), 1 + index % 3);
      push(0, others[index], random_opcode(60, 40, 0), core);
    end
    stalled[2] = pick_line(random_range(3), random_range(63), 0);
    push(0, stalled[2], OP_LOAD, core);
    cycles(800);
    foreach (others[index]) begin
      check(completed_of(others[index]) == 1, "a core's request to a free port waited behind its held port-0 requests");
    end
    foreach (stalled[index]) begin
      check(model.transaction_count(stalled[index]) == 0, "a request went out on a port without credit");
    end
    check(model.core_cause_retries[core][CAUSE_SPACE] != 0 && model.core_cause_retries[core][CAUSE_HOLD] != 0,
          "the core's port-0 requests were not retried for space and then held");
    stall_port[0] = 1'b0;
    drain(10000);
    hold_back_new = 1'b1;
  endtask

  // Twenty stores to one line held in flight on a stalled port fill that port's retry slots; the
  // other ports' requests to the same bank must still complete.
  task automatic stalled_port_stores();
    int bank = random_range(3);
    int port = random_range(3);
    bit [39:0] line = pick_line(bank, random_range(63), port);

    hold_line[line] = 1'b1;
    push(0, line, OP_LOAD, 0);
    wait_transactions(line, 1, RELEASE_WAIT_CYCLES);
    stall_port[port] = 1'b1;
    for (int index = 0; index < 20; index++) begin
      push(index % 2, line, OP_STORE, 1 + index % 4);
    end
    for (int index = 0; index < 200; index++) begin
      push(2 + index % 2, pick_line(bank, random_range(63), (port + 1 + random_range(2)) % PORTS), OP_LOAD,
           16 + index % 16);
    end
    cycles(3000);
    check(stimulus[2].size() == 0 && stimulus[3].size() == 0 && model.stop_pending(2) == 0 &&
          model.stop_pending(3) == 0, "other ports' requests to the bank stopped behind a stalled port's stores");
    stall_port[port] = 1'b0;
    hold_line.delete();
    drain(10000);
  endtask

  // A store woken while its port's ready queue is full must wait for a slot, and lose no header.
  task automatic woken_store_full_queue();
    int bank = random_range(3);
    int port = random_range(3);
    bit [39:0] line = pick_line(bank, random_range(63), port);

    hold_line[line] = 1'b1;
    push(0, line, OP_LOAD, 0);
    wait_transactions(line, 1, RELEASE_WAIT_CYCLES);
    push(1, line, OP_STORE, 1);
    cycles(50);
    stall_port[port] = 1'b1;
    // More loads than the port's queues hold, so that they back up to the mesh
    for (int index = 0; index < 120; index++) begin
      push(2 + index % 2, pick_line(bank, random_range(63), port), OP_LOAD, 8 + index % 24);
    end
    cycles(1000);
    hold_line.delete(line);
    cycles(300);
    check(model.transaction_count(line) == 1, "the woken store went out while its port had no credit");
    stall_port[port] = 1'b0;
    drain(10000);
    check(model.transaction_count(line) == 2, "the woken store's MemWr was lost");
  endtask

  // NDR and DRS together on every port, then a 4 KB stride on every stop
  task automatic run_s2m_pairs();
    longint rate;

    configure(32'h20, 32, 128);
    response_delay_min = 10;
    response_delay_max = 60;
    error_percent = 10;
    completion_ready_percent = 90;
    // One kind at a time first: only RwD, then only Req, on every port. Credits are withheld
    // for a while, so that the headers queue in the port unit's RAM instead of passing by it.
    for (int kind = 0; kind < 2; kind++) begin
      for (int port = 0; port < PORTS; port++) begin
        stall_port[port] = 1'b1;
      end
      for (int stop = 0; stop < STOPS; stop++) begin
        for (int index = 0; index < 150; index++) begin
          push(stop, {random_word(), 8'(random_word())}, kind ? OP_LOAD : OP_STORE, random_range(CORES - 1));
        end
      end
      cycles(400);
      for (int port = 0; port < PORTS; port++) begin
        stall_port[port] = 1'b0;
      end
      drain(5000);
    end

    pair_mode = 1'b1;
    for (int stop = 0; stop < STOPS; stop++) begin
      for (int index = 0; index < 1500; index++) begin
        push(stop, {random_word(), 8'(random_word())}, (index % 2) ? OP_STORE : OP_LOAD, random_range(CORES - 1));
      end
    end
    drain(20000);
    pair_mode = 1'b0;
    $display("pair cycles %0d", pair_cycles);
    check(pair_cycles >= 1000, $sformatf("only %0d cycles with an NDR and a DRS on one port", pair_cycles));

    // Granule 6 spreads a 4 KB stride over the four ports, so that no port caps the stream.
    configure(32'h26, 32, 128);
    for (int stop = 0; stop < STOPS; stop++) begin
      bit [39:0] base = {8'(stop + 32), 26'(random_word()), 6'd0};
      for (int index = 0; index < 2400; index++) begin
        push(stop, base + 64 * index, random_opcode(70, 25, 5), 8 * stop + index % 8);
      end
    end
    measure("stride_lines_per_kcycle", 500, 2000, rate);
    drain(20000);
  endtask

  // Responses whose tags name nothing in flight, then the per-core quota
  task automatic run_badtag_quota();
    bit [39:0] held[12];
    bit [39:0] blocked[3];
    int stalled_core = 5;
    longint retries_before;

    configure(32'h20, 16, 128);
    response_delay_min = 20;
    response_delay_max = 100;
    for (int stop = 0; stop < STOPS; stop++) begin
      for (int index = 0; index < 800; index++) begin
        bit [39:0] line = {random_word(), 8'(random_word())};
        while (bank_set_of(line) == 8'hFF) begin
          line = {random_word(), 8'(random_word())};
        end
        push(stop, line, random_opcode(50, 40, 10), random_range(CORES - 1));
      end
    end
    for (int round = 0; round < 120; round++) begin
      int port = random_range(3);
      injection_t injection;
      cycles(20);
      injection.error = random_range(1);
      injection.write = random_range(1);
      case (round % 3)
        0: injection.tag = {4'(random_word()), 8'hFF, 1'b0, 3'(random_word())};
        1: injection.tag = {4'(random_word()), 8'(random_word()), 1'b1, 3'(random_word())};
        default: begin
          // The tag of a transaction of the other kind, held so that it stays in flight
          injection.tag = {4'(random_word()), 8'hFF, 1'b0, 3'd0};
          foreach (model.in_flight[tag]) begin
            if (model.in_flight[tag].response_cycle < 0) begin
              hold_line[model.in_flight[tag].line] = 1'b1;
              injection.tag = {4'(random_word()), tag};
              injection.write = !model.in_flight[tag].write;
              port = model.in_flight[tag].port;
              break;
            end
          end
          cycles(3);
          if (!model.in_flight.exists(injection.tag[11:0]) && injection.tag[11:4] != 8'hFF) begin
            hold_line.delete();
            continue;
          end
        end
      endcase
      injections[port].push_back(injection);
      cycles(10);
      hold_line.delete();
    end
    drain(20000);
    $display("dropped responses %0d", model.dropped);
    check(model.dropped >= 80, $sformatf("only %0d responses were dropped", model.dropped));

    // A core at its quota: the requests beyond it are retried, and sent again until they are taken
    ring_write(REG_QUOTA, 4);
    retries_before = model.core_retries[stalled_core];
    foreach (held[index]) begin
      held[index] = pick_line(random_range(3), random_range(63), -1);
      hold_line[held[index]] = 1'b1;
      push(0, held[index], OP_LOAD, stalled_core);
    end
    push(0, {random_word(), 8'(random_word())}, OP_LOAD, 7);
    for (int index = 0; index < 16; index++) begin
      push(1, {random_word(), 8'(random_word())}, OP_LOAD, 8 + index % 4);
    end
    cycles(600);
    check(model.stop_pending(1) == 0, "another core's requests did not complete");
    begin
      int transactions = 0;
      foreach (held[index]) begin
        transactions += model.transaction_count(held[index]);
      end
      check(transactions == 4, $sformatf("core at quota 4 got %0d lines out", transactions));
    end
    check(model.core_retries[stalled_core] - retries_before >= 40,
          $sformatf("a core at its quota was retried only %0d times in 600 cycles", model.core_retries[stalled_core] - retries_before));
    expect_register(REG_CORE_COUNT + stalled_core, 4);
    hold_line.delete();
    drain(5000);
    expect_register(REG_CORE_COUNT + stalled_core, 0);

    // QUOTA 0 retries every request
    ring_write(REG_QUOTA, 0);
    retries_before = model.core_retries[17];
    foreach (blocked[index]) begin
      blocked[index] = {random_word(), 8'(random_word())};
      push(2, blocked[index], OP_LOAD, 17);
    end
    cycles(500);
    foreach (blocked[index]) begin
      check(model.transaction_count(blocked[index]) == 0, "a request went out under quota 0");
    end
    check(model.core_retries[17] - retries_before >= 20, "requests under quota 0 were not retried again and again");
    expect_register(REG_CORE_COUNT + 17, 0);
    ring_write(REG_QUOTA, 16);
    drain(3000);

    quota_and_space();
    for (int gap = 0; gap < 2; gap++) begin
      ticket_order(gap * 40);
    end
    quota_keep();

    // A store that waits for its credit, and a core reset with the walk engines stalled
    credit_turns();
    walk_reset();

    // Stores that keep one RwD credit busy
    rwd_refill();

    // Responses that pile up in front of bank 2
    response_backlog(2);

    // A core reset in the middle of a long walk
    long_walk_reset(1, 3);
  endtask

  // First presentation of a line's request that was retried, or -1
  function automatic longint first_retry_of(bit [39:0] line);
    foreach (model.attempts[position]) begin
      if (model.attempts[position].request.line == line && model.attempts[position].retried) begin
        return model.attempts[position].retry_cycle;
      end
    end
    return -1;
  endfunction

  // At QUOTA 1 a core streams loads to port 1, and its second load, to port 0, is the first to be
  // retried for quota. Every retry of the core is sent again only after 100 cycles. Once the port-0
  // load has been retried, only the port-1 load already in flight may complete before it is
  // taken; without the kept unit every completion would go to the next port-1 load.
  task automatic quota_keep();
    int core = 12;
    bit [39:0] kept = pick_line(random_range(3), random_range(63), 0);
    bit [39:0] others[40];
    longint retried_at = -1;
    longint taken;
    int passed = 0;
    int waited = 0;

    ring_write(REG_QUOTA, 1);
    for (int index = 0; index < 200; index++) begin
      resend_script[core].push_back(100);
    end
    foreach (others[index]) begin
      others[index] = pick_line(random_range(3), random_range(63), 1);
      push(1, others[index], OP_LOAD, core);
      if (index == 0) begin
        push(1, kept, OP_LOAD, core);
      end
    end
    while ((retried_at = first_retry_of(kept)) < 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check(retried_at >= 0, "the port-0 load of a core at QUOTA 1 was never retried");
    waited = 0;
    while (taken_at(kept) < 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    taken = taken_at(kept);
    foreach (others[index]) begin
      line_record owner = model.lines.exists(others[index]) ? model.lines[others[index]] : null;
      if (owner != null && owner.requests.size() != 0 && owner.requests[0].complete_cycle > retried_at &&
          (taken < 0 || owner.requests[0].complete_cycle < taken)) begin
        passed++;
      end
    end
    $display("kept unit: port-0 load taken %0d cycles after its first retry, %0d port-1 loads completed meanwhile",
             (taken < 0) ? -1 : taken - retried_at, passed);
    check(taken >= 0 && passed <= 1,
          $sformatf("%0d younger port-1 loads of the core completed while its port-0 load waited for a unit", passed));
    drain(10000);
    resend_script[core].delete();
    ring_write(REG_QUOTA, 16);
  endtask

  // Port p of every stop fills up: it gets no M2S credit, and cores 1 to 4 of every stop send it
  // 400 loads, more than its queues downstream and the stops' pools hold even at QUOTA 16.
  // Returns once the stop has retried one of them for space.
  task automatic fill_port(int stop, int port);
    longint space_before = model.cause_retries[stop][CAUSE_SPACE];
    int waited = 0;

    stall_port[port] = 1'b1;
    for (int source = 0; source < STOPS; source++) begin
      for (int index = 0; index < 100; index++) begin
        push(source, pick_line(random_range(3), random_range(63), port), OP_LOAD, 8 * source + 1 + index % 4);
      end
    end
    while (model.cause_retries[stop][CAUSE_SPACE] == space_before && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    check(waited < 3000, $sformatf("stop %0d never ran out of entries for port %0d", stop, port));
  endtask

  task automatic wait_retried(int core, int limit);
    longint retries_at_start = model.core_retries[core];
    int waited = 0;
    while (model.core_retries[core] == retries_at_start && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("core %0d was not retried within %0d cycles", core, limit));
  endtask

  // A core at its quota whose port is also full is retried for quota, then for space once a
  // completion lowers its count, and is taken once the port moves again. A store and a load of
  // one core to one line, retried back to back (the store for quota or for space, the load held
  // behind it), are taken in that order although the load is sent again long before the store.
  task automatic quota_and_space();
    int port = random_range(3);
    int other_port = (port + 1 + random_range(2)) % PORTS;
    int core = 5;
    int spare_core = 6;
    bit [39:0] own[16];
    bit [39:0] waiting = pick_line(random_range(3), random_range(63), port);
    bit [39:0] quota_line = pick_line(random_range(3), random_range(63), other_port);
    bit [39:0] space_line = pick_line(random_range(3), random_range(63), port);
    longint quota_before;
    longint space_before;
    bit [31:0] value;

    resend_in_order = 1'b0;
    hold_back_new = 1'b0;
    foreach (own[index]) begin
      own[index] = pick_line(random_range(3), random_range(63), (port + 1 + index % 3) % PORTS);
      hold_line[own[index]] = 1'b1;
      push(0, own[index], OP_LOAD, core);
    end
    wait_accepted(model.accepted + 16, 1000);
    fill_port(0, port);

    quota_before = model.core_cause_retries[core][CAUSE_QUOTA];
    push(0, waiting, OP_LOAD, core);
    wait_retried(core, 1000);
    cycles(300);
    $display("core %0d at its quota: %0d quota retries in 300 cycles", core,
             model.core_cause_retries[core][CAUSE_QUOTA] - quota_before);
    check(model.core_cause_retries[core][CAUSE_QUOTA] - quota_before >= 3,
          $sformatf("a core at its quota was retried for quota %0d times in 300 cycles",
                    model.core_cause_retries[core][CAUSE_QUOTA] - quota_before));
    expect_register(REG_CORE_COUNT + core, 16);

    // One completion lowers the count while the port is still full.
    space_before = model.core_cause_retries[core][CAUSE_SPACE];
    hold_line.delete(own[0]);
    wait_completed(own[0], 1, RELEASE_WAIT_CYCLES, "a held line did not complete on release");
    cycles(200);
    check(model.transaction_count(waiting) == 0, "a request went out on a port without credit");
    check(model.core_cause_retries[core][CAUSE_SPACE] != space_before, "the core below its quota was not retried for space");
    expect_register(REG_CORE_COUNT + core, 15);

    // The core keeps a unit for port p through the space retries, so a store to another port is
    // retried for quota at 15, one under QUOTA.
    quota_before = model.core_cause_retries[core][CAUSE_QUOTA];
    resend_script[core] = '{300, 3};
    push(0, quota_line, OP_STORE, core);
    push(0, quota_line, OP_LOAD, core);
    resend_script[spare_core] = '{300, 3};
    push(0, space_line, OP_STORE, spare_core);
    push(0, space_line, OP_LOAD, spare_core);
    cycles(200);
    check(model.transaction_count(quota_line) == 0 && model.transaction_count(space_line) == 0,
          "a store went out while its core kept a unit for another port or its port was full");
    check(model.core_cause_retries[core][CAUSE_QUOTA] != quota_before,
          "a request to another port was not retried for quota one under QUOTA while the core kept a unit");
    expect_register(REG_CORE_COUNT + core, 15);

    stall_port[port] = 1'b0;
    hold_line.delete();
    drain(10000);
    resend_script[core].delete();
    resend_script[spare_core].delete();
    check(model.transaction_count(quota_line) == 2 && model.lines[quota_line].transactions[0].write,
          "a load held behind a store retried for quota was taken ahead of it");
    check(model.transaction_count(space_line) == 2 && model.lines[space_line].transactions[0].write,
          "a load held behind a store retried for space was taken ahead of it");
    ring_read(REG_CORE_COUNT + core, value);
    check(value == 0, $sformatf("core count %0d after everything completed", value));
    check(model.core_retries[core] >= 20, $sformatf("the core was retried only %0d times", model.core_retries[core]));
    resend_in_order = 1'b1;
    hold_back_new = 1'b1;
  endtask

  // Three stores A, B and C of one core to one line. A is retried for space and B is held; A is
  // taken and completes, then C is sent, after a gap, while B's resend is still far off. The
  // ticket must hold C back until B is taken.
  task automatic ticket_order(int gap);
    int port = random_range(3);
    int core = 7;
    bit [39:0] line = pick_line(random_range(3), random_range(63), port);

    resend_in_order = 1'b0;
    hold_back_new = 1'b0;
    fill_port(0, port);
    push(0, line, OP_STORE, core);
    push(0, line, OP_STORE, core);
    resend_script[core] = '{20, 900};
    cycles(200);
    stall_port[port] = 1'b0;
    wait_completed(line, 1, 3000, "the first store did not complete");
    cycles(gap);
    push(0, line, OP_STORE, core);
    drain(10000);
    resend_script[core].delete();
    resend_in_order = 1'b1;
    hold_back_new = 1'b1;
    check(model.transaction_count(line) == 3, $sformatf("three stores made %0d transactions", model.transaction_count(line)));
    for (int index = 1; index < model.transaction_count(line); index++) begin
      check(model.lines[line].transactions[index].store.first_accept_cycle >
            model.lines[line].transactions[index - 1].store.first_accept_cycle,
            $sformatf("gap %0d: store %0d of one core to one line was taken out of order", gap, index));
    end
  endtask

  // Credits across a core reset. Every port's Req and RwD counters hold their whole grant at the
  // reset, while loads keep joining held reads and send no header, and the controllers return one
  // more credit of each in the reset's second and third cycles, the last with cxl_lst_ready high.
  // After the reset they grant one credit a channel, so a counter or input register that kept
  // anything overdraws at once.
  task automatic reset_credits();
    bit [39:0] reads[PORTS];
    bit [39:0] writes[PORTS];
    bit [39:0] fresh[$];
    int waited;
    bit full;

    configure(32'h20, 16, 128);
    response_delay_min = 20;
    response_delay_max = 150;
    for (int port = 0; port < PORTS; port++) begin
      reads[port] = pick_line(port, random_range(63), port);
      writes[port] = pick_line(port, random_range(63), port);
      hold_line[reads[port]] = 1'b1;
      hold_line[writes[port]] = 1'b1;
      push(port, reads[port], OP_LOAD, 0);
      push(port, writes[port], OP_STORE, 1);
    end
    for (int port = 0; port < PORTS; port++) begin
      wait_transactions(reads[port], 1, 1000);
      wait_transactions(writes[port], 1, 1000);
    end

    request_gap_percent = 80;
    for (int stop = 0; stop < STOPS; stop++) begin
      for (int index = 0; index < 60; index++) begin
        push(stop, reads[random_range(PORTS - 1)], OP_LOAD, random_range(CORES - 1));
      end
    end
    waited = 0;
    full = 1'b0;
    while (!full && waited < 300) begin
      @(posedge clk);
      waited++;
      full = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        full &= u_cxl.req_held[port] == m2s_credit_grant && u_cxl.rwd_held[port] == m2s_credit_grant;
      end
    end
    check(full, "the M2S credits did not all come back before the credit reset");
    check(!stimulus_empty(), "no mesh traffic left at the credit reset");

    m2s_credit_grant = 1;
    reset_credit_returns = 1'b1;
    core_reset(45 + random_range(30));
    reset_credit_returns = 1'b0;
    request_gap_percent = 0;

    for (int stop = 0; stop < STOPS; stop++) begin
      stimulus[stop].delete();
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 6; index++) begin
          fresh.push_back(pick_line(random_range(3), random_range(63), port));
          push(stop, fresh[$], index % 2 ? OP_STORE : OP_LOAD, random_range(CORES - 1));
        end
      end
    end
    wait_ready();
    expect_defaults();
    configure(32'h20, 16, 128);
    cycles(20);
    for (int stop = 0; stop < STOPS; stop++) begin
      check(ready_seen[stop] && first_ready_taken[stop],
            $sformatf("stop %0d: no request taken in the first cycle of ready after the credit reset", stop));
    end
    drain(20000);
    foreach (fresh[index]) begin
      check(model.transaction_count(fresh[index]) == 1,
            $sformatf("line %h after the credit reset has %0d M2S transactions", fresh[index],
                      model.transaction_count(fresh[index])));
    end
  endtask

  // Core reset alone, twice in mid-traffic, then the credit reset
  task automatic run_core_reset();
    // Few credits, returned late, so that a counter that kept its credits over the reset overdraws.
    // The controllers leave reset at different times, one long after the tracker's table clear.
    ctl_ready_delay = '{4, 150, 400, 30};
    credit_return_delay = 40;
    resend_in_order = 1'b0;
    hold_back_new = 1'b0;
    for (int round = 0; round < 2; round++) begin
      bit [39:0] stale[4];
      longint retries_before;
      int waited;
      resend_t leftover;

      configure(32'h21 + round, 20 + round, 100);
      response_delay_min = 20;
      response_delay_max = 150;
      foreach (stale[index]) begin
        stale[index] = pick_line(random_range(3), random_range(63), -1);
        hold_line[stale[index]] = 1'b1;
        push(index, stale[index], OP_LOAD, index);
      end
      for (int stop = 0; stop < STOPS; stop++) begin
        for (int index = 0; index < 1500; index++) begin
          push(stop, {random_word(), 8'(random_word())}, random_opcode(50, 40, 10), random_range(CORES - 1));
        end
      end
      cycles(1200 + random_range(500));

      // Retries are in flight at the reset: port 1 runs out of credit, and stop 0 is left with
      // resends only. A stop that has nothing on its port once the reset has emptied the resend
      // queues gets one of its retried loads back, so that it presents a resend through the reset.
      retries_before = model.retries;
      stall_port[1] = 1'b1;
      cycles(300);
      stimulus[0].delete();
      waited = 0;
      leftover.request = '0;
      while (waited < 2000) begin
        foreach (resend_queue[0][position]) begin
          if (resend_queue[0][position].request.opcode == OP_LOAD) begin
            leftover = resend_queue[0][position];
          end
        end
        if (leftover.request.opcode == OP_LOAD && leftover.request.line != 0) begin
          break;
        end
        @(posedge clk);
        waited++;
      end
      check(waited < 2000, "stop 0 had no retried load before the reset");
      check(model.retries - retries_before >= 50,
            $sformatf("only %0d retries in the 300 cycles before the reset", model.retries - retries_before));
      fork
        core_reset(45 + random_range(30));
        begin
          cycles(5);
          if (mesh_req_valid[0] !== 1'b1) begin
            leftover.due = cycle;
            resend_queue[0].push_back(leftover);
            waiting_resends[leftover.request.core][port_of(leftover.request.line, interleave)]++;
          end
        end
      join

      // The held lines are asked for again, from a table that must have been cleared.
      for (int stop = 0; stop < STOPS; stop++) begin
        stimulus[stop].delete();
        push(stop, stale[stop], OP_LOAD, stop);
      end
      for (int stop = 0; stop < STOPS; stop++) begin
        for (int index = 0; index < 300; index++) begin
          push(stop, {random_word(), 8'(random_word())}, random_opcode(50, 40, 10), random_range(CORES - 1));
        end
      end
      wait_ready();
      expect_defaults();
      configure(32'h20, 16, 128);
      cycles(20);
      for (int stop = 0; stop < STOPS; stop++) begin
        check(ready_seen[stop] && first_ready_taken[stop],
              $sformatf("stop %0d: no request taken in the first cycle of ready", stop));
      end
      check(first_ready_data[0][73], "stop 0 did not send a resend in the first cycle of ready");
      drain(20000);
      for (int stop = 0; stop < STOPS; stop++) begin
        check(model.transaction_count(stale[stop]) == 1, "a line in flight at reset did not go out again");
      end

      // Holds and tickets start afresh: the first request of every stop, a resend from before the
      // reset on stop 0, is taken.
      for (int stop = 0; stop < STOPS; stop++) begin
        foreach (model.attempts[position]) begin
          if (model.attempts[position].stop == stop) begin
            check(!model.attempts[position].retried,
                  $sformatf("stop %0d: the first request after the reset was retried with cause %0d", stop,
                            model.attempts[position].retry_cause));
            break;
          end
        end
      end
    end

    reset_credits();
  endtask

  // Ring reset alone in mid-traffic, with an access in flight and one in the first cycle after
  task automatic run_ring_reset();
    bit [31:0] value;

    configure(32'h20, 24, 128);
    response_delay_min = 20;
    response_delay_max = 120;
    for (int stop = 0; stop < STOPS; stop++) begin
      for (int index = 0; index < 2500; index++) begin
        push(stop, {random_word(), 8'(random_word())}, random_opcode(50, 40, 10), random_range(CORES - 1));
      end
    end
    cycles(1000);

    // Port 2 out of credit keeps retries and resends going through every ring reset.
    stall_port[2] = 1'b1;
    for (int round = 0; round < 3; round++) begin
      bit [31:0] result;
      longint retries_before = model.retries;
      fork
        ring_access(1'b1, REG_QUOTA, 32'd24, result);
        begin
          repeat (2 + round) @(posedge ring_clk);
          ring_reset_length = 4 + round;
          ring_read(REG_INTERLEAVE, value);
        end
      join
      check(value == 32'h20, $sformatf("INTERLEAVE %h after a ring reset", value));
      expect_register(REG_QUOTA, 24);
      expect_register(REG_RECORDS, 128);
      expect_register(REG_STATUS, 32'h5);
      check(model.retries - retries_before >= 50, "the stalled port's requests were not retried across the ring reset");
      cycles(300);
    end
    stall_port[2] = 1'b0;
    drain(20000);
  endtask

  // Every register, pass-through traffic, a busy node, and an access during core reset
  task automatic run_ring();
    bit [31:0] value;
    bit [31:0] results[2];
    bit [39:0] held[10];
    bit [7:0] unused[8] = '{8'h05, 8'h06, 8'h07, 8'h10, 8'h1F, 8'h40, 8'h80, 8'hFF};
    bit [31:0] settings[4] = '{32'h00, 32'h15, 32'h32, 32'h27};
    longint start;

    ring_noise_percent = 40;
    expect_defaults();
    for (int index = 0; index < 8; index++) begin
      expect_register(REG_BANK_LINES + index, 0);
    end
    for (int core = 0; core < CORES; core++) begin
      expect_register(REG_CORE_COUNT + core, 0);
    end
    foreach (unused[position]) begin
      ring_write(unused[position], 32'hFFFF_FFFF);
      expect_register(unused[position], 0);
    end

    // Writable fields
    ring_write(REG_INTERLEAVE, 32'hFFFF_FFFF);
    expect_register(REG_INTERLEAVE, 32'h37);
    ring_write(REG_QUOTA, 32'hFFFF_FFFF);
    expect_register(REG_QUOTA, 32'h3F);
    ring_write(REG_RECORDS, 32'hFFFF_FFFF);
    expect_register(REG_RECORDS, 32'h1FF);
    ring_write(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'h1);
    expect_register(REG_STATUS, 32'h5);
    ring_write(REG_CONTROL, 32'h0);
    expect_register(REG_STATUS, 32'h1);

    // Back-to-back packets to the node: the second comes back with done clear and is sent again
    for (int round = 0; round < 4; round++) begin
      int bounces_before = ring_bounce_count;
      bit [31:0] quota_value = random_range(63);
      bit [31:0] records_value = random_range(511);
      fork
        ring_write(REG_QUOTA, quota_value);
        ring_write(REG_RECORDS, records_value);
      join
      check(ring_bounce_count > bounces_before, "second write to the busy node was not passed on");
      bounces_before = ring_bounce_count;
      fork
        ring_access(1'b0, REG_QUOTA, 32'd0, results[0]);
        ring_access(1'b0, REG_RECORDS, 32'd0, results[1]);
      join
      check(results[0] == quota_value && results[1] == records_value, "back-to-back writes did not both take effect");
      check(ring_bounce_count > bounces_before, "second read to the busy node was not passed on");
    end

    // Interleave decodes under one, two and four ports
    foreach (settings[position]) begin
      configure(settings[position], 16, 128);
      for (int stop = 0; stop < STOPS; stop++) begin
        for (int index = 0; index < 200; index++) begin
          push(stop, {random_word(), 8'(random_word())}, random_opcode(50, 40, 10), random_range(CORES - 1));
        end
      end
      drain(5000);
    end

    // Status of held lines
    // Bank k holds k + 1 lines.
    start = model.accepted;
    foreach (held[index]) begin
      int bank = (index < 1) ? 0 : (index < 3) ? 1 : (index < 6) ? 2 : 3;
      held[index] = pick_line(bank, 5 * index, -1);
      hold_line[held[index]] = 1'b1;
      push(index % STOPS, held[index], OP_LOAD, 3 + index % 2);
    end
    wait_accepted(start + 10, 1000);
    cycles(100);

    // Core c joins them with 1 to 3 loads, so every core count differs from its neighbours.
    for (int core = 0; core < CORES; core++) begin
      for (int index = 0; index <= core % 3; index++) begin
        push(core / 8, held[random_range(9)], OP_LOAD, core);
      end
    end
    wait_accepted(start + 73, 1000);
    cycles(300);
    for (int bank = 0; bank < 4; bank++) begin
      expect_register(REG_BANK_LINES + bank, bank + 1);
    end
    for (int core = 0; core < CORES; core++) begin
      expect_register(REG_CORE_COUNT + core, model.core_outstanding[core]);
    end
    hold_line.delete();
    drain(3000);

    // Enable cleared: requests wait at the port
    ring_write(REG_CONTROL, 32'h0);
    push(0, {random_word(), 8'(random_word())}, OP_LOAD, 1);
    cycles(200);
    check(model.stop_pending(0) == 0 && mesh_req_valid[0] === 1'b1, "request taken with CONTROL.enable clear");
    ring_write(REG_CONTROL, 32'h1);
    drain(2000);

    // A read and a write while the core domain is in reset come back with done clear, and are
    // carried out once the reset ends.
    @(posedge clk);
    #(INPUT_DELAY) rst_n = 1'b0;
    cycles(60);
    begin
      int bounces_before = ring_bounce_count;
      fork
        ring_read(REG_STATUS, value);
        ring_write(REG_QUOTA, 9);
        begin
          repeat (12) @(posedge ring_clk);
          @(posedge clk);
          #(INPUT_DELAY) rst_n = 1'b1;
        end
      join
      check(ring_bounce_count >= bounces_before + 2, "ring accesses were carried out while the core was in reset");
    end
    wait_ready();
    expect_register(REG_CONTROL, 32'h0);
    expect_register(REG_INTERLEAVE, 32'h20);
    expect_register(REG_QUOTA, 32'd9);
    expect_register(REG_RECORDS, 32'd128);
    configure(32'h20, 16, 128);
    for (int stop = 0; stop < STOPS; stop++) begin
      for (int index = 0; index < 100; index++) begin
        push(stop, {random_word(), 8'(random_word())}, random_opcode(50, 40, 10), random_range(CORES - 1));
      end
    end
    drain(3000);
    ring_noise_percent = 0;
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    model = new;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // M2S credits granted per port, up to the 127 that a controller may grant
    case (test_name)
      "random", "ring": m2s_credit_grant = 127;
      "collide": m2s_credit_grant = 4;
      "hotset": m2s_credit_grant = 2;
      "badtag_quota": m2s_credit_grant = 1;
      "s2m_pairs": m2s_credit_grant = 64;
      "core_reset": m2s_credit_grant = 8;
      default: m2s_credit_grant = 32;
    endcase

    power_up();
    wait_ready();
    if (test_name != "ring") begin
      expect_register(REG_CONTROL, 32'h0);
    end

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "collide": run_collide();
      "fullset": run_fullset();
      "records": run_records();
      "hotset": run_hotset();
      "port_stall": run_port_stall();
      "s2m_pairs": run_s2m_pairs();
      "badtag_quota": run_badtag_quota();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain(20000);
    cycles(200);
    model.finish();
    u_cxl.check_idle();
    $display("accepted %0d completed %0d abandoned %0d reads %0d writes %0d nofill %0d errors %0d dropped %0d cycles %0d",
             model.accepted, model.completed, model.abandoned, model.m2s_reads, model.m2s_writes, model.nofills,
             model.errors_returned, model.dropped, cycle);
    if (model.errors != 0) begin
      $display("BENCH FAIL %0d errors", model.errors);
      $error("test %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
