// Single-port 256x64 RAM, one read or one write a cycle
module lst_record_ram (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        en,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wr_data,
  output wire [63:0] rd_data
);

  // Clock gate
  // The clock runs only in cycles that the macro is enabled, since the macro
  // draws its power at the clock pin whether it is accessed or not.
  wire gate_enable;
  wire ram_clk;

  assign gate_enable = en;

  lst_clock_gate #(.MACRO(1)) u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (ram_clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

`ifndef SYNTHESIS
  // Gate against the macro's enable, sampled as the macro samples it
  always @(posedge clk) begin
    if (en === 1'b1 && (gate_enable | scan_en) !== 1'b1) begin
      $error("%m: clock gate shut while the macro's enable is high");
    end
  end
`endif

endmodule
