// Integrated clock gate; scan_en opens it during shift
module lst_clock_gate #(
  parameter MACRO = 0
) (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);

  // A macro clock pin loads about 25 fF. An ICGx1 drives that with a 400 ps
  // slew at SS, so a gate that drives a macro pin alone is the x5 cell in
  // LVT, the fastest flavour that synthesis takes sequential cells from
  // (58 ps and a 72 ps slew at SS).
  generate
    if (MACRO) begin : g_cell
      ICGx5_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
      );
    end else begin : g_cell
      ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
      );
    end
  endgenerate

endmodule
