// Completion path from the four banks to the four mesh stops. Each bank's completions pass a
// channel register into a queue at the top, and the bank holds one credit for every free
// queue slot. Each stop takes one completion a cycle, round-robin over the banks whose head
// completion is for it, into a two-entry output buffer whose head drives the mesh pins.
module lst_top_completion #(
  parameter CPL_QUEUE_DEPTH = 12
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   bank_ready,
  input  wire [3:0]   bank_cpl_valid,
  // Header bits 63:49 are reserved and tied to 0 in the bank. They are neither registered
  // nor queued, because the bank's timing view has no arc to them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [263:0] bank_cpl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   bank_cpl_credit,
  output wire [3:0]   mesh_cpl_valid,
  input  wire [3:0]   mesh_cpl_ready,
  output wire [255:0] mesh_cpl_data,
  output reg  [3:0]   depart,
  output reg  [19:0]  depart_core
);

  localparam OWED = $clog2(CPL_QUEUE_DEPTH + 1);
  localparam [OWED-1:0] SLOTS = CPL_QUEUE_DEPTH;

  wire [3:0]  queue_valid;
  wire [50:0] queue_head [0:3];
  wire [3:0]  queue_pop;
  wire [15:0] grant;

  // Bank side
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      reg             channel_valid;
      reg  [50:0]     channel_data;
      reg  [OWED-1:0] owed;
      reg             credit;
      wire            send_credit;

      // Channel register
      always @(posedge clk) begin
        if (!rst_n) begin
          channel_valid <= 1'b0;
        end else begin
          channel_valid <= bank_cpl_valid[b];
        end
      end

      always @(posedge clk) begin
        channel_data <= {bank_cpl_data[66*b + 64 +: 2], bank_cpl_data[66*b +: 49]};
      end

      // Queue, never full while the bank keeps to its credits
      /* verilator lint_off PINCONNECTEMPTY */
      lst_top_queue #(
        .WIDTH (51),
        .DEPTH (CPL_QUEUE_DEPTH)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (channel_valid),
        .push_data (channel_data),
        .pop       (queue_pop[b]),
        .not_empty (queue_valid[b]),
        .has_space (),
        .head      (queue_head[b])
      );
      /* verilator lint_on PINCONNECTEMPTY */

      assign queue_pop[b] = grant[b] | grant[4 + b] | grant[8 + b] | grant[12 + b];

      // Credits owed to the bank. The initial grant waits for the bank's table clear so
      // that no pulse reaches a bank that is still in reset.
      assign send_credit = bank_ready[b] && (queue_pop[b] || (owed != {OWED{1'b0}}));

      always @(posedge clk) begin
        if (!rst_n) begin
          owed   <= SLOTS;
          credit <= 1'b0;
        end else begin
          credit <= send_credit;
          if (queue_pop[b] && !send_credit) begin
            owed <= owed + 1'b1;
          end else if (send_credit && !queue_pop[b]) begin
            owed <= owed - 1'b1;
          end
        end
      end

      assign bank_cpl_credit[b] = credit;
    end
  endgenerate

  // Stop side
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_stop
      wire [3:0]  request;
      wire [48:0] chosen;
      wire        push;
      wire        pop;
      wire        head_valid;
      wire        skid_valid;
      wire [48:0] head;

      // Bank arbitration
      assign request[0] = queue_valid[0] && (queue_head[0][50:49] == s) && !skid_valid;
      assign request[1] = queue_valid[1] && (queue_head[1][50:49] == s) && !skid_valid;
      assign request[2] = queue_valid[2] && (queue_head[2][50:49] == s) && !skid_valid;
      assign request[3] = queue_valid[3] && (queue_head[3][50:49] == s) && !skid_valid;

      lst_rr_arbiter #(
        .N (4)
      ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (1'b1),
        .grant   (grant[4*s +: 4])
      );

      assign push   = (grant[4*s +: 4] != 4'd0);
      assign chosen = ({49{grant[4*s]}}     & queue_head[0][48:0])
                    | ({49{grant[4*s + 1]}} & queue_head[1][48:0])
                    | ({49{grant[4*s + 2]}} & queue_head[2][48:0])
                    | ({49{grant[4*s + 3]}} & queue_head[3][48:0]);

      // Output buffer
      assign pop = head_valid && mesh_cpl_ready[s];

      lst_top_skid #(
        .WIDTH       (49),
        .CLEAR_EMPTY (1)
      ) u_output (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (push),
        .push_data  (chosen),
        .pop        (pop),
        .head_valid (head_valid),
        .head       (head),
        .skid_valid (skid_valid)
      );

      assign mesh_cpl_valid[s]         = head_valid;
      assign mesh_cpl_data[64*s +: 64] = {15'd0, head};

      // Departures, which lower the core's count a cycle later
      always @(posedge clk) begin
        if (!rst_n) begin
          depart[s] <= 1'b0;
        end else begin
          depart[s] <= pop;
        end
      end

      always @(posedge clk) begin
        depart_core[5*s +: 5] <= head[20:16];
      end
    end
  endgenerate

endmodule
