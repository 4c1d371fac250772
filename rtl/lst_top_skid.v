// Two-entry buffer whose oldest entry always sits in the head register
module lst_top_skid #(
  parameter WIDTH       = 64,
  parameter CLEAR_EMPTY = 0,
  parameter LATE_POP    = 0
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output reg              head_valid,
  output wire [WIDTH-1:0] head,
  output reg              skid_valid
);

  reg  [WIDTH-1:0] head_data;
  reg  [WIDTH-1:0] skid_data;
  wire [WIDTH-1:0] head_next;
  wire             head_load;
  wire             skid_load;

  // Entry loads. With CLEAR_EMPTY the head loads zeros in reset and when it empties, so
  // that an output taken straight from it reads 0 while not valid, and then holds them.
  generate
    if (CLEAR_EMPTY) begin : g_clear
      assign head_load = !rst_n || pop || (!head_valid && push);
      assign head_next = {WIDTH{rst_n}} & (skid_valid ? skid_data : ({WIDTH{push}} & push_data));
    end else begin : g_hold
      assign head_load = (!head_valid || pop) && (push || skid_valid);
      assign head_next = skid_valid ? skid_data : push_data;
    end
  endgenerate

  assign skid_load = push && head_valid && (!pop || skid_valid);

  // Occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= skid_valid || push || (head_valid && !pop);
      skid_valid <= skid_load || (skid_valid && !pop);
    end
  end

  // Entries. With LATE_POP the gates open on any data that may load and the loads are plain
  // enables behind them, for a pop that arrives too late for a clock gate's enable. The skid
  // entry then loads on every push, which is harmless while it stays empty.
  wire head_clk;
  wire skid_clk;

  lst_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (LATE_POP ? (push || skid_valid) : head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  lst_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (LATE_POP ? push : skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  generate
    if (LATE_POP) begin : g_late
      always @(posedge head_clk) begin
        if (head_load) begin
          head_data <= head_next;
        end
      end
    end else begin : g_gated
      always @(posedge head_clk) begin
        head_data <= head_next;
      end
    end
  endgenerate

  always @(posedge skid_clk) begin
    skid_data <= push_data;
  end

  assign head = head_data;

endmodule
