// One mesh stop. A request waits in the two-entry input register and is decided in one stage:
// it is retried for its core's hold, for the quota or for want of a pool entry, or else it is
// accepted into the pool and counted. A retried request leaves a retry completion in the retry
// register. A request that would be retried waits while that register holds one that is not
// being sent, so a busy completion output slows the stop's retries but never its accepts.
module lst_top_stop #(
  parameter       POOL_ENTRIES = 12,
  parameter       PORT_KEPT    = 2,
  parameter [1:0] STOP         = 2'd0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        allow,
  input  wire        mesh_req_valid,
  output reg         mesh_req_ready,
  input  wire [79:0] mesh_req_data,
  input  wire [2:0]  granule,
  input  wire [1:0]  ports,
  input  wire [5:0]  quota,
  input  wire        depart,
  input  wire [2:0]  depart_slot,
  output wire [47:0] counts,
  input  wire [15:0] lane_ok,
  input  wire [1:0]  phase,
  input  wire        taken,
  output wire        offer_valid,
  output wire [1:0]  offer_bank,
  output wire [1:0]  offer_port,
  output wire [72:0] offer_data,
  output reg         retry_valid,
  output wire [42:0] retry_data,
  input  wire        retry_sent
);

  wire        push;
  wire        head_valid;
  wire        skid_valid;
  wire [79:0] head;
  wire [1:0]  port;
  wire [1:0]  bank;
  wire [3:0]  free_one;
  wire [3:0]  free_two;
  wire        held_back;
  wire        space_ok;
  wire [5:0]  ticket_out;
  wire        decide;
  wire        quota_full;
  wire        passes;
  wire        accept;
  wire        retry;
  wire        retry_quota;
  wire        retry_space;
  wire [1:0]  cause;
  wire [1:0]  opcode;
  wire [9:0]  wbuf;
  wire        full_next;
  wire        retry_clk;
  reg  [42:0] retry_word;

  // Input register
  assign push = mesh_req_valid && mesh_req_ready;

  lst_top_skid #(
    .WIDTH    (80),
    .LATE_POP (1)
  ) u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (mesh_req_data),
    .pop        (decide),
    .head_valid (head_valid),
    .head       (head),
    .skid_valid (skid_valid)
  );

  // Decode. The bank folds opcode 3 into a prefetch and clears the write-buffer index of
  // anything but a store, so accepted requests pass as they came.
  lst_top_decode u_decode (
    .line    (head[39:0]),
    .granule (granule),
    .ports   (ports),
    .port    (port),
    .bank    (bank)
  );

  // Checks
  lst_top_quota u_quota (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot        (head[44:42]),
    .port        (port),
    .quota       (quota),
    .accept      (accept),
    .retry_quota (retry_quota),
    .depart      (depart),
    .depart_slot (depart_slot),
    .quota_full  (quota_full),
    .counts      (counts)
  );

  lst_top_holds u_holds (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .decide      (decide),
    .slot        (head[44:42]),
    .port        (port),
    .resend      (head[73]),
    .ticket      (head[79:74]),
    .accept      (accept),
    .retry       (retry),
    .retry_quota (retry_quota),
    .retry_space (retry_space),
    .free_one    (free_one),
    .free_two    (free_two),
    .held_back   (held_back),
    .space_ok    (space_ok),
    .ticket_out  (ticket_out)
  );

  // Decision
  assign passes      = !held_back && !quota_full && space_ok;
  assign accept      = head_valid && passes;
  assign retry       = head_valid && !passes && (!retry_valid || retry_sent);
  assign decide      = accept || retry;
  assign retry_quota = retry && !held_back && quota_full;
  assign retry_space = retry && !held_back && !quota_full && !space_ok;
  assign cause       = held_back ? 2'd2 : (quota_full ? 2'd1 : 2'd0);

  // Pool
  lst_top_pool #(
    .ENTRIES (POOL_ENTRIES),
    .KEPT    (PORT_KEPT),
    .STOP    (STOP)
  ) u_pool (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (accept),
    .push_bank   (bank),
    .push_port   (port),
    .push_data   (head[72:0]),
    .lane_ok     (lane_ok),
    .phase       (phase),
    .taken       (taken),
    .free_one    (free_one),
    .free_two    (free_two),
    .offer_valid (offer_valid),
    .offer_bank  (offer_bank),
    .offer_port  (offer_port),
    .offer_data  (offer_data)
  );

  // Retry register
  assign opcode = {head[41], head[40] && !head[41]};
  assign wbuf   = (head[41:40] == 2'd1) ? head[72:63] : 10'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
    end else begin
      retry_valid <= retry || (retry_valid && !retry_sent);
    end
  end

  lst_clock_gate u_retry_gate (
    .clk       (clk),
    .enable    (retry),
    .scan_en   (scan_en),
    .gated_clk (retry_clk)
  );

  always @(posedge retry_clk) begin
    retry_word <= {ticket_out, cause, wbuf, port, opcode, head[46:42], head[62:47]};
  end

  assign retry_data = retry_word;

  // Ready for the next cycle
  assign full_next = (skid_valid || (push && head_valid)) && !decide;

  always @(posedge clk) begin
    if (!rst_n) begin
      mesh_req_ready <= 1'b0;
    end else begin
      mesh_req_ready <= allow && !full_next;
    end
  end

endmodule
