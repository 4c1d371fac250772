// Single-port 256x64 RAM, one read or one write a cycle
module lst_record_ram (
  input  wire        clk,
  input  wire        en,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wr_data,
  output wire [63:0] rd_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
