// Ready queues of M2S headers, one for each CXL port, and the M2S output register.
// Header bit 63 is the high opcode bit, always zero, so it is neither queued nor registered.
module lst_bank_ready (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        push,
  input  wire [1:0]  push_port,
  input  wire [62:0] push_header,
  output wire [11:0] free,
  input  wire [3:0]  credit,
  output reg  [3:0]  m2s_valid,
  output wire [63:0] m2s_data
);

  wire [3:0]   queued;
  wire [251:0] heads;
  reg  [62:0]  header;
  wire [3:0]   can_send;
  wire [3:0]   grant;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : gen_port
      wire [2:0] count;
      reg  [7:0] credits;

      lst_fifo #(
        .WIDTH (63),
        .DEPTH (4)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (push && (push_port == port)),
        .push_data (push_header),
        .pop       (grant[port]),
        .not_empty (queued[port]),
        .head      (heads[63*port +: 63]),
        .count     (count)
      );

      assign free[3*port +: 3] = 3'd4 - count;
      assign can_send[port]    = queued[port] && (credits != 8'd0);

      // Port-unit slots, granted by pulses from zero
      always @(posedge clk) begin
        if (!rst_n) begin
          credits <= 8'd0;
        end else begin
          credits <= credits + {7'd0, credit[port]} - {7'd0, grant[port]};
        end
      end
    end
  endgenerate

  lst_rr_arbiter #(
    .N (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (can_send),
    .advance (1'b1),
    .grant   (grant)
  );

  // Output register
  always @(posedge clk) begin
    if (!rst_n) begin
      m2s_valid <= 4'd0;
    end else begin
      m2s_valid <= grant;
    end
  end

  // The header is zero in every cycle without a send
  always @(posedge clk) begin
    header <= (heads[62:0] & {63{grant[0]}}) | (heads[125:63] & {63{grant[1]}})
            | (heads[188:126] & {63{grant[2]}}) | (heads[251:189] & {63{grant[3]}});
  end

  assign m2s_data = {1'b0, header};

endmodule
