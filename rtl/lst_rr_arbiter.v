// Round-robin arbiter: the grant goes to the first requester above the last winner
module lst_rr_arbiter #(
  parameter N = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [N-1:0] request,
  input  wire         advance,
  output wire [N-1:0] grant
);

  reg  [N-1:0] last;
  wire [N-1:0] above_last;
  wire [N-1:0] request_above;
  wire [N-1:0] pick_above;
  wire [N-1:0] pick_any;

  assign above_last    = ~(last | (last - 1'b1));
  assign request_above = request & above_last;
  assign pick_above    = request_above & (~request_above + 1'b1);
  assign pick_any      = request & (~request + 1'b1);
  assign grant         = (request_above != {N{1'b0}}) ? pick_above : pick_any;

  // Winner of the last granted cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      last <= {1'b1, {(N-1){1'b0}}};
    end else if (advance && (request != {N{1'b0}})) begin
      last <= grant;
    end
  end

endmodule
