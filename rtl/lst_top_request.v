// Request path from the four mesh stops to the four banks. A request waits in its stop's
// input buffer while we decode its CXL port and bank and check its core's quota, and then
// moves into the stop's queue for that bank. Each bank takes one request a cycle, round-robin
// over the stops whose head request has a lane credit for its port, into the channel register
// in front of the bank's pins. The bank returns a lane credit for every lane entry it frees.
module lst_top_request #(
  parameter STOP_QUEUE_DEPTH = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         allow,
  input  wire [3:0]   mesh_req_valid,
  output wire [3:0]   mesh_req_ready,
  // Bits 111:73 of each stop are reserved and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [447:0] mesh_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [2:0]   granule,
  input  wire [1:0]   ports,
  input  wire [5:0]   quota,
  input  wire [3:0]   depart,
  input  wire [19:0]  depart_core,
  output wire [191:0] core_counts,
  output wire [3:0]   bank_req_valid,
  output wire [307:0] bank_req_data,
  input  wire [15:0]  bank_req_credit
);

  localparam ENTRY = 75;

  reg  [3:0]       ready;
  wire [3:0]       head_valid;
  wire [3:0]       skid_valid;
  wire [19:0]      head_core;
  wire [3:0]       quota_ok;
  wire [3:0]       accept;
  wire [15:0]      queue_push;
  wire [15:0]      queue_pop;
  wire [15:0]      queue_valid;
  wire [15:0]      queue_space;
  wire [ENTRY-1:0] entry [0:3];
  wire [ENTRY-1:0] queue_head [0:15];

  // Stops
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_stop
      wire        push;
      wire [72:0] head;
      wire [1:0]  port;
      wire [1:0]  bank;
      wire        quota_stall;
      wire        full_next;

      // Input buffer
      assign push = mesh_req_valid[s] && ready[s];

      lst_top_skid #(
        .WIDTH (73)
      ) u_input (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (push),
        .push_data  (mesh_req_data[112*s +: 73]),
        .pop        (accept[s]),
        .head_valid (head_valid[s]),
        .head       (head),
        .skid_valid (skid_valid[s])
      );

      // Decode. The bank folds opcode 3 into a prefetch and clears the write-buffer
      // index of anything but a store, so both pass here as they came.
      lst_top_decode u_decode (
        .line    (head[39:0]),
        .granule (granule),
        .ports   (ports),
        .port    (port),
        .bank    (bank)
      );

      assign head_core[5*s +: 5] = head[46:42];
      assign entry[s] = {port, head[72:0]};

      // Admission
      assign accept[s] = head_valid[s] && quota_ok[s] && queue_space[4*s + bank];
      assign queue_push[4*s +: 4] = {4{accept[s]}} & (4'b0001 << bank);

      // Ready for the next cycle
      assign quota_stall = head_valid[s] && !quota_ok[s];
      assign full_next   = (skid_valid[s] || (push && head_valid[s])) && !accept[s];

      always @(posedge clk) begin
        if (!rst_n) begin
          ready[s] <= 1'b0;
        end else begin
          ready[s] <= allow && !quota_stall && !full_next;
        end
      end

      assign mesh_req_ready[s] = ready[s];
    end
  endgenerate

  // Quota
  lst_top_quota u_quota (
    .clk         (clk),
    .rst_n       (rst_n),
    .quota       (quota),
    .head_valid  (head_valid[2:0]),
    .head_core   (head_core),
    .accept      (accept),
    .depart      (depart),
    .depart_core (depart_core),
    .quota_ok    (quota_ok),
    .core_counts (core_counts)
  );

  // Stop queues, index 4*stop + bank
  genvar q;
  generate
    for (q = 0; q < 16; q = q + 1) begin : g_queue
      lst_top_queue #(
        .WIDTH (ENTRY),
        .DEPTH (STOP_QUEUE_DEPTH)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (queue_push[q]),
        .push_data (entry[q / 4]),
        .pop       (queue_pop[q]),
        .not_empty (queue_valid[q]),
        .has_space (queue_space[q]),
        .head      (queue_head[q])
      );
    end
  endgenerate

  // Crossbar and channel registers, one per bank
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      reg  [3:0]       credit_in;
      reg  [2:0]       credit [0:3];
      wire [3:0]       credit_ok;
      wire [3:0]       request;
      wire [3:0]       grant;
      wire             send;
      wire [1:0]       stop;
      wire [ENTRY-1:0] chosen;
      wire [1:0]       chosen_port;
      reg              channel_valid;
      reg  [76:0]      channel_data;
      wire             channel_clk;

      // Lane credits
      always @(posedge clk) begin
        if (!rst_n) begin
          credit_in <= 4'd0;
        end else begin
          credit_in <= bank_req_credit[4*b +: 4];
        end
      end

      genvar p;
      for (p = 0; p < 4; p = p + 1) begin : g_lane
        wire taken;

        assign taken        = send && (chosen_port == p);
        assign credit_ok[p] = (credit[p] != 3'd0);

        always @(posedge clk) begin
          if (!rst_n) begin
            credit[p] <= 3'd0;
          end else if (credit_in[p] && !taken) begin
            credit[p] <= credit[p] + 1'b1;
          end else if (taken && !credit_in[p]) begin
            credit[p] <= credit[p] - 1'b1;
          end
        end
      end

      // Stop arbitration
      assign request[0] = queue_valid[b]      && credit_ok[queue_head[b][74:73]];
      assign request[1] = queue_valid[4 + b]  && credit_ok[queue_head[4 + b][74:73]];
      assign request[2] = queue_valid[8 + b]  && credit_ok[queue_head[8 + b][74:73]];
      assign request[3] = queue_valid[12 + b] && credit_ok[queue_head[12 + b][74:73]];

      lst_rr_arbiter #(
        .N (4)
      ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (1'b1),
        .grant   (grant)
      );

      assign send = (grant != 4'd0);
      assign stop = {grant[3] | grant[2], grant[3] | grant[1]};

      assign queue_pop[b]      = grant[0];
      assign queue_pop[4 + b]  = grant[1];
      assign queue_pop[8 + b]  = grant[2];
      assign queue_pop[12 + b] = grant[3];

      assign chosen = ({ENTRY{grant[0]}} & queue_head[b])
                    | ({ENTRY{grant[1]}} & queue_head[4 + b])
                    | ({ENTRY{grant[2]}} & queue_head[8 + b])
                    | ({ENTRY{grant[3]}} & queue_head[12 + b]);
      assign chosen_port = chosen[74:73];

      // Channel register
      always @(posedge clk) begin
        if (!rst_n) begin
          channel_valid <= 1'b0;
        end else begin
          channel_valid <= send;
        end
      end

      lst_clock_gate u_channel_gate (
        .clk       (clk),
        .enable    (send),
        .scan_en   (scan_en),
        .gated_clk (channel_clk)
      );

      always @(posedge channel_clk) begin
        channel_data <= {chosen[74:47], stop, chosen[46:0]};
      end

      assign bank_req_valid[b]         = channel_valid;
      assign bank_req_data[77*b +: 77] = channel_data;
    end
  endgenerate

endmodule
