// Flop-based FIFO. The write side must hold a credit: a push into a full FIFO
// is a protocol fault of the sender and is not guarded here.
module lst_fifo #(
  parameter WIDTH = 64,
  parameter DEPTH = 4
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             not_empty,
  output wire [WIDTH-1:0] head,
  output wire [$clog2(DEPTH+1)-1:0] count
);

  localparam PTR = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam integer LAST = DEPTH - 1;

  reg [WIDTH-1:0]  slots [0:DEPTH-1];
  reg [PTR-1:0]    rd_ptr;
  reg [PTR-1:0]    wr_ptr;
  reg [$clog2(DEPTH+1)-1:0] used;

  // Pointers and count
  always @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= {PTR{1'b0}};
      wr_ptr <= {PTR{1'b0}};
      used   <= 0;
    end else begin
      if (push) begin
        wr_ptr <= (wr_ptr == LAST[PTR-1:0]) ? {PTR{1'b0}} : wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= (rd_ptr == LAST[PTR-1:0]) ? {PTR{1'b0}} : rd_ptr + 1'b1;
      end
      used <= used + push - pop;
    end
  end

  // Storage
  always @(posedge clk) begin
    if (push) begin
      slots[wr_ptr] <= push_data;
    end
  end

  assign not_empty = (used != 0);
  assign head      = slots[rd_ptr];
  assign count     = used;

endmodule
