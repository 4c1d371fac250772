// Channel registers between one bank and the port unit, and the bank's status
module lst_top_channel (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  bank_m2s_valid,
  // Bit 63 is the upper opcode bit, which the bank ties to 0. It is not registered,
  // because the bank's timing view has no arc to it.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] bank_m2s_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg  [3:0]  bank_m2s_credit,
  output reg         bank_s2m_valid,
  output reg  [11:0] bank_s2m_data,
  input  wire        bank_s2m_credit,
  output reg  [3:0]  port_m2s_valid,
  output wire [63:0] port_m2s_data,
  input  wire [3:0]  port_m2s_credit,
  input  wire        port_s2m_valid,
  input  wire [11:0] port_s2m_data,
  output reg         port_s2m_credit,
  input  wire [11:0] bank_sts_lines,
  input  wire [4:0]  bank_sts_retries,
  output reg  [11:0] lines,
  output reg  [4:0]  retries
);

  reg  [62:0] m2s_data;
  wire        m2s_clk;
  wire        s2m_clk;

  // Valids and credits
  always @(posedge clk) begin
    if (!rst_n) begin
      port_m2s_valid  <= 4'd0;
      bank_m2s_credit <= 4'd0;
      bank_s2m_valid  <= 1'b0;
      port_s2m_credit <= 1'b0;
    end else begin
      port_m2s_valid  <= bank_m2s_valid;
      bank_m2s_credit <= port_m2s_credit;
      bank_s2m_valid  <= port_s2m_valid;
      port_s2m_credit <= bank_s2m_credit;
    end
  end

  // Headers
  lst_clock_gate u_m2s_gate (
    .clk       (clk),
    .enable    (bank_m2s_valid != 4'd0),
    .scan_en   (scan_en),
    .gated_clk (m2s_clk)
  );

  always @(posedge m2s_clk) begin
    m2s_data <= bank_m2s_data[62:0];
  end

  lst_clock_gate u_s2m_gate (
    .clk       (clk),
    .enable    (port_s2m_valid),
    .scan_en   (scan_en),
    .gated_clk (s2m_clk)
  );

  always @(posedge s2m_clk) begin
    bank_s2m_data <= port_s2m_data;
  end

  assign port_m2s_data = {1'b0, m2s_data};

  // Status
  always @(posedge clk) begin
    if (!rst_n) begin
      lines   <= 12'd0;
      retries <= 5'd0;
    end else begin
      lines   <= bank_sts_lines;
      retries <= bank_sts_retries;
    end
  end

endmodule
