// Two-port 64x64 register file, one word a set of one way
module lst_tag_ram (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        rd_en,
  input  wire [5:0]  rd_addr,
  output wire [63:0] rd_data,
  input  wire        wr_en,
  input  wire [5:0]  wr_addr,
  input  wire [63:0] wr_data
);

  // Clock gates
  // Each port's clock runs only in cycles that its enable is high, since the
  // macro draws its power at the clock pins whether it is accessed or not.
  wire read_gate_enable;
  wire write_gate_enable;
  wire read_clk;
  wire write_clk;

  assign read_gate_enable  = rd_en;
  assign write_gate_enable = wr_en;

  lst_clock_gate #(.MACRO(1)) u_read_gate (
    .clk       (clk),
    .enable    (read_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  lst_clock_gate #(.MACRO(1)) u_write_gate (
    .clk       (clk),
    .enable    (write_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

`ifndef SYNTHESIS
  // Gates against the macro's enables, sampled as the macro samples them
  always @(posedge clk) begin
    if (rd_en === 1'b1 && (read_gate_enable | scan_en) !== 1'b1) begin
      $error("%m: read clock gate shut while the macro's read enable is high");
    end
    if (wr_en === 1'b1 && (write_gate_enable | scan_en) !== 1'b1) begin
      $error("%m: write clock gate shut while the macro's write enable is high");
    end
  end
`endif

endmodule
