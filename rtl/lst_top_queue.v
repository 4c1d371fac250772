// Small flop queue with one clock gate per entry
module lst_top_queue #(
  parameter WIDTH = 75,
  parameter DEPTH = 2
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             not_empty,
  output wire             has_space,
  output wire [WIDTH-1:0] head
);

  localparam PTR   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam COUNT = $clog2(DEPTH + 1);
  localparam SLOTS = 1 << PTR;
  /* verilator lint_off WIDTHTRUNC */
  localparam [PTR-1:0]   LAST = DEPTH - 1;
  /* verilator lint_on WIDTHTRUNC */
  localparam [COUNT-1:0] FULL = DEPTH;

  reg  [PTR-1:0]   rd_ptr;
  reg  [PTR-1:0]   wr_ptr;
  reg  [COUNT-1:0] used;
  wire [WIDTH-1:0] slot_data [0:SLOTS-1];

  // Pointers and count
  always @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= {PTR{1'b0}};
      wr_ptr <= {PTR{1'b0}};
      used   <= {COUNT{1'b0}};
    end else begin
      if (push) begin
        wr_ptr <= (wr_ptr == LAST) ? {PTR{1'b0}} : wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= (rd_ptr == LAST) ? {PTR{1'b0}} : rd_ptr + 1'b1;
      end
      if (push && !pop) begin
        used <= used + 1'b1;
      end else if (pop && !push) begin
        used <= used - 1'b1;
      end
    end
  end

  // Entries
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] data;

      lst_clock_gate u_gate (
        .clk       (clk),
        .enable    (push && (wr_ptr == i)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign slot_data[i] = data;
    end

    // Slots past DEPTH read as zero, so that the read mux is a plain tree.
    for (i = DEPTH; i < SLOTS; i = i + 1) begin : g_pad
      assign slot_data[i] = {WIDTH{1'b0}};
    end
  endgenerate

  assign not_empty = (used != {COUNT{1'b0}});
  assign has_space = (used != FULL);
  assign head      = slot_data[rd_ptr];

endmodule
