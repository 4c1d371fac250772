// Completion path from the four banks to the four mesh stops. Each bank's completions pass a
// channel register into a queue at the top, and the bank holds one credit for every free
// queue slot. Each stop takes one completion a cycle into a two-entry output buffer whose head
// drives the mesh pins: round-robin over the banks whose head completion is for it, or else the
// stop's retry completion.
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
  input  wire [3:0]   retry_valid,
  input  wire [171:0] retry_data,
  output wire [3:0]   retry_sent,
  output reg  [3:0]   depart,
  output reg  [11:0]  depart_slot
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
      wire            channel_clk;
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

      lst_clock_gate u_channel_gate (
        .clk       (clk),
        .enable    (bank_cpl_valid[b]),
        .scan_en   (scan_en),
        .gated_clk (channel_clk)
      );

      always @(posedge channel_clk) begin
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
      wire        retry_wins;
      wire [42:0] retry;
      wire [57:0] retry_header;
      wire [48:0] chosen;
      wire        push;
      wire [57:0] push_data;
      wire        pop;
      wire        head_valid;
      wire        skid_valid;
      wire [57:0] head;

      // Bank completions go first, since they lower the counts and keep the walk engines
      // running. A retry completion that waits holds back only the stop's retries.
      assign request[0] = queue_valid[0] && (queue_head[0][50:49] == s) && !skid_valid;
      assign request[1] = queue_valid[1] && (queue_head[1][50:49] == s) && !skid_valid;
      assign request[2] = queue_valid[2] && (queue_head[2][50:49] == s) && !skid_valid;
      assign request[3] = queue_valid[3] && (queue_head[3][50:49] == s) && !skid_valid;

      assign retry_wins    = retry_valid[s] && !skid_valid && (request == 4'd0);
      assign retry_sent[s] = retry_wins;

      // Fields of a retry completion: ticket, cause, retry, wbuf, tag 0, port, error 0,
      // nofill 0, opcode, core and id.
      assign retry        = retry_data[43*s +: 43];
      assign retry_header = {retry[42:35], 1'b1, retry[34:25], 12'd0, retry[24:23], 2'd0, retry[22:0]};

      // Bank arbitration
      lst_rr_arbiter #(
        .N (4)
      ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (1'b1),
        .grant   (grant[4*s +: 4])
      );

      assign push   = (grant[4*s +: 4] != 4'd0) || retry_wins;
      assign chosen = ({49{grant[4*s]}}     & queue_head[0][48:0])
                    | ({49{grant[4*s + 1]}} & queue_head[1][48:0])
                    | ({49{grant[4*s + 2]}} & queue_head[2][48:0])
                    | ({49{grant[4*s + 3]}} & queue_head[3][48:0]);

      assign push_data = retry_wins ? retry_header : {9'd0, chosen};

      // Output buffer
      assign pop = head_valid && mesh_cpl_ready[s];

      lst_top_skid #(
        .WIDTH       (58),
        .CLEAR_EMPTY (1)
      ) u_output (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (push),
        .push_data  (push_data),
        .pop        (pop),
        .head_valid (head_valid),
        .head       (head),
        .skid_valid (skid_valid)
      );

      assign mesh_cpl_valid[s]         = head_valid;
      assign mesh_cpl_data[64*s +: 64] = {6'd0, head};

      // Departures of bank completions, which lower the core's count a cycle later
      always @(posedge clk) begin
        if (!rst_n) begin
          depart[s] <= 1'b0;
        end else begin
          depart[s] <= pop && !head[49];
        end
      end

      always @(posedge clk) begin
        depart_slot[3*s +: 3] <= head[18:16];
      end
    end
  endgenerate

endmodule
