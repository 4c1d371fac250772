// Request path from the four mesh stops to the four banks. Each stop decides its requests and
// offers at most one pooled request a cycle, and each bank takes one of the offers made to it
// into the channel register in front of its pins. A two-bit phase rotates which stop and bank
// go first. The top counts every lane's credits, and a stop offers only where a lane has one.
module lst_top_request #(
  parameter POOL_ENTRIES = 12,
  parameter PORT_KEPT    = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         allow,
  input  wire [3:0]   mesh_req_valid,
  output wire [3:0]   mesh_req_ready,
  // Bits 111:80 of each stop are reserved and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [447:0] mesh_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [2:0]   granule,
  input  wire [1:0]   ports,
  input  wire [5:0]   quota,
  input  wire [3:0]   depart,
  input  wire [11:0]  depart_slot,
  output wire [191:0] core_counts,
  output wire [3:0]   retry_valid,
  output wire [171:0] retry_data,
  input  wire [3:0]   retry_sent,
  output wire [3:0]   bank_req_valid,
  output wire [307:0] bank_req_data,
  input  wire [15:0]  bank_req_credit
);

  wire [15:0] lane_ok;
  wire [3:0]  taken;
  wire [3:0]  offer_valid;
  wire [7:0]  offer_bank;
  wire [7:0]  offer_port;
  wire [72:0] offer_data [0:3];
  wire [15:0] grant;
  reg  [1:0]  phase;

  // Crossbar phase
  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // Stops
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_stop
      lst_top_stop #(
        .POOL_ENTRIES (POOL_ENTRIES),
        .PORT_KEPT    (PORT_KEPT),
        .STOP         (s)
      ) u_stop (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .allow          (allow),
        .mesh_req_valid (mesh_req_valid[s]),
        .mesh_req_ready (mesh_req_ready[s]),
        .mesh_req_data  (mesh_req_data[112*s +: 80]),
        .granule        (granule),
        .ports          (ports),
        .quota          (quota),
        .depart         (depart[s]),
        .depart_slot    (depart_slot[3*s +: 3]),
        .counts         (core_counts[48*s +: 48]),
        .lane_ok        (lane_ok),
        .phase          (phase),
        .taken          (taken[s]),
        .offer_valid    (offer_valid[s]),
        .offer_bank     (offer_bank[2*s +: 2]),
        .offer_port     (offer_port[2*s +: 2]),
        .offer_data     (offer_data[s]),
        .retry_valid    (retry_valid[s]),
        .retry_data     (retry_data[43*s +: 43]),
        .retry_sent     (retry_sent[s])
      );

      assign taken[s] = grant[s] | grant[4 + s] | grant[8 + s] | grant[12 + s];
    end
  endgenerate

  // Crossbar, lane credits and channel registers, one per bank
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      reg  [3:0]  credit_in;
      reg  [2:0]  credit [0:3];
      wire [3:0]  request;
      wire [3:0]  pick;
      wire        send;
      wire [1:0]  stop;
      wire [72:0] chosen;
      wire [1:0]  chosen_port;
      reg         channel_valid;
      reg  [76:0] channel_data;
      wire        channel_clk;

      // Offers for this bank
      assign request[0] = offer_valid[0] && (offer_bank[1:0] == b);
      assign request[1] = offer_valid[1] && (offer_bank[3:2] == b);
      assign request[2] = offer_valid[2] && (offer_bank[5:4] == b);
      assign request[3] = offer_valid[3] && (offer_bank[7:6] == b);

      // Bank b starts from the stop whose turn it is, the one that starts from bank b.
      lst_top_pick u_pick (
        .request (request),
        .start   (b - phase),
        .grant   (pick)
      );

      assign grant[4*b +: 4] = pick;
      assign send = (pick != 4'd0);
      assign stop = {pick[3] | pick[2], pick[3] | pick[1]};

      assign chosen = ({73{pick[0]}} & offer_data[0])
                    | ({73{pick[1]}} & offer_data[1])
                    | ({73{pick[2]}} & offer_data[2])
                    | ({73{pick[3]}} & offer_data[3]);

      assign chosen_port = ({2{pick[0]}} & offer_port[1:0])
                         | ({2{pick[1]}} & offer_port[3:2])
                         | ({2{pick[2]}} & offer_port[5:4])
                         | ({2{pick[3]}} & offer_port[7:6]);

      // Lane credits
      always @(posedge clk) begin
        if (!rst_n) begin
          credit_in <= 4'd0;
        end else begin
          credit_in <= bank_req_credit[4*b +: 4];
        end
      end

      // The lane's credit and its nonzero flag are both kept in registers, and the send of
      // this cycle selects between values made ahead of it, because the send closes a loop
      // through every stop's offer and this bank's pick.
      genvar p;
      for (p = 0; p < 4; p = p + 1) begin : g_lane
        wire       used;
        wire [2:0] credit_kept;
        wire [2:0] credit_used;
        reg        nonzero;

        assign used        = send && (chosen_port == p);
        assign credit_kept = credit_in[p] ? credit[p] + 1'b1 : credit[p];
        assign credit_used = credit_in[p] ? credit[p] : credit[p] - 1'b1;

        always @(posedge clk) begin
          if (!rst_n) begin
            credit[p] <= 3'd0;
            nonzero   <= 1'b0;
          end else begin
            credit[p] <= used ? credit_used : credit_kept;
            nonzero   <= used ? (credit_used != 3'd0) : (credit_kept != 3'd0);
          end
        end

        assign lane_ok[4*b + p] = nonzero;
      end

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
        channel_data <= {chosen_port, chosen[72:47], stop, chosen[46:0]};
      end

      assign bank_req_valid[b]         = channel_valid;
      assign bank_req_data[77*b +: 77] = channel_data;
    end
  endgenerate

endmodule
