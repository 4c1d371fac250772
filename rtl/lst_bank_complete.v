// No-fill queue and the completion output, shared with the walk engine
module lst_bank_complete (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        nofill_push,
  input  wire [24:0] nofill_push_data,
  output wire [2:0]  nofill_free,
  input  wire        done_valid,
  input  wire [50:0] done_data,
  output wire        done_pop,
  input  wire        credit,
  output reg         cpl_valid,
  output wire [65:0] cpl_data
);

  wire        nofill_valid;
  wire [24:0] nofill_data;
  wire [2:0]  nofill_count;
  wire        nofill_pop;
  wire [50:0] nofill_word;
  wire        send;
  reg  [7:0]  credits;

  lst_fifo #(
    .WIDTH (25),
    .DEPTH (4)
  ) u_nofill (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (nofill_push),
    .push_data (nofill_push_data),
    .pop       (nofill_pop),
    .not_empty (nofill_valid),
    .head      (nofill_data),
    .count     (nofill_count)
  );

  assign nofill_free = 3'd4 - nofill_count;

  // Prefetch completion: opcode 2, nofill set, tag and wbuf zero
  assign nofill_word = {nofill_data[24:23], 22'd0, nofill_data[22:21], 1'b0, 1'b1, 2'd2, nofill_data[20:0]};

  // Header bits 63:49 are reserved and always zero, so they get no register
  reg  [50:0] cpl_word;

  assign cpl_data = {cpl_word[50:49], 15'd0, cpl_word[48:0]};

  // No-fill completions go ahead of the walk engine while a top slot is free
  assign nofill_pop = nofill_valid && (credits != 8'd0);
  assign done_pop   = done_valid && !nofill_valid && (credits != 8'd0);
  assign send       = nofill_pop || done_pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits   <= 8'd0;
      cpl_valid <= 1'b0;
    end else begin
      credits   <= credits + {7'd0, credit} - {7'd0, send};
      cpl_valid <= send;
    end
  end

  // The completion is zero in every cycle without a send
  always @(posedge clk) begin
    cpl_word <= (nofill_word & {51{nofill_pop}}) | (done_data & {51{done_pop}});
  end

endmodule
