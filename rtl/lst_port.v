// Port issue unit. Each CXL port has its own request path (lst_port_m2s) and response
// path (lst_port_s2m), and one response arbiter per bank (lst_port_response) gives that
// bank one header a cycle from the four response paths. The bank-side request pins are
// registered here once and shared by the four request paths.
module lst_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  // Scan is stitched after synthesis, and the spare pins are kept for ECOs.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   scan_in,
  input  wire [3:0]   spare_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out,
  output wire [3:0]   spare_out,
  input  wire         cfg_banks_ready,
  output reg          sts_ready,

  // Bit 63 of bankK_m2s_data is the high opcode bit, which is always 0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   bank0_m2s_valid,
  input  wire [63:0]  bank0_m2s_data,
  output wire [3:0]   bank0_m2s_credit,
  output wire         bank0_s2m_valid,
  output wire [11:0]  bank0_s2m_data,
  input  wire         bank0_s2m_credit,

  input  wire [3:0]   bank1_m2s_valid,
  input  wire [63:0]  bank1_m2s_data,
  output wire [3:0]   bank1_m2s_credit,
  output wire         bank1_s2m_valid,
  output wire [11:0]  bank1_s2m_data,
  input  wire         bank1_s2m_credit,

  input  wire [3:0]   bank2_m2s_valid,
  input  wire [63:0]  bank2_m2s_data,
  output wire [3:0]   bank2_m2s_credit,
  output wire         bank2_s2m_valid,
  output wire [11:0]  bank2_s2m_data,
  input  wire         bank2_s2m_credit,

  input  wire [3:0]   bank3_m2s_valid,
  input  wire [63:0]  bank3_m2s_data,
  output wire [3:0]   bank3_m2s_credit,
  output wire         bank3_s2m_valid,
  output wire [11:0]  bank3_s2m_data,
  input  wire         bank3_s2m_credit,
  /* verilator lint_on UNUSEDSIGNAL */

  output wire [3:0]   cxl_req_valid,
  output wire [3:0]   cxl_rwd_valid,
  output wire [255:0] cxl_m2s_data,
  input  wire [3:0]   cxl_req_credit,
  input  wire [3:0]   cxl_rwd_credit,
  input  wire [3:0]   cxl_ndr_valid,
  input  wire [127:0] cxl_ndr_data,
  input  wire [3:0]   cxl_drs_valid,
  input  wire [127:0] cxl_drs_data,
  output wire [3:0]   cxl_ndr_credit,
  output wire [3:0]   cxl_drs_credit,
  output wire [3:0]   cxl_lst_ready,
  input  wire [3:0]   cxl_ctl_ready
);

  // Reset and status
  reg reset_n;
  reg banks_ready;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      banks_ready <= 1'b0;
      sts_ready   <= 1'b0;
    end else begin
      banks_ready <= cfg_banks_ready;
      sts_ready   <= 1'b1;
    end
  end

  // Scan and spare outputs
  assign scan_out  = 4'd0;
  assign spare_out = 4'd0;

  // Bank request registers
  reg [15:0]  m2s_valid_in;
  reg [251:0] m2s_data_in;

  always @(posedge clk) begin
    if (!reset_n) begin
      m2s_valid_in <= 16'd0;
    end else begin
      m2s_valid_in <= {bank3_m2s_valid, bank2_m2s_valid, bank1_m2s_valid, bank0_m2s_valid};
    end
  end

  always @(posedge clk) begin
    m2s_data_in <= {bank3_m2s_data[62:0], bank2_m2s_data[62:0], bank1_m2s_data[62:0], bank0_m2s_data[62:0]};
  end

  // Per CXL port
  // port_credit and port_grant are indexed 4*port+bank, bank_credit 4*bank+port.
  wire [15:0] port_credit;
  wire [15:0] bank_credit;
  wire [3:0]  head_valid;
  wire [7:0]  head_bank;
  wire [47:0] head_response;
  wire [3:0]  head_taken;
  wire [15:0] port_grant;
  wire [15:0] bank_grant;

  genvar port;
  genvar bank;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_port
      lst_port_m2s u_m2s (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .banks_ready    (banks_ready),
        .bank_valid     ({m2s_valid_in[12+port], m2s_valid_in[8+port], m2s_valid_in[4+port], m2s_valid_in[port]}),
        .bank_data      (m2s_data_in),
        .bank_credit    (port_credit[4*port+3:4*port]),
        .cxl_req_credit (cxl_req_credit[port]),
        .cxl_rwd_credit (cxl_rwd_credit[port]),
        .cxl_req_valid  (cxl_req_valid[port]),
        .cxl_rwd_valid  (cxl_rwd_valid[port]),
        .cxl_m2s_data   (cxl_m2s_data[64*port+63:64*port]),
        .cxl_lst_ready  (cxl_lst_ready[port])
      );

      lst_port_s2m u_s2m (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .banks_ready    (banks_ready),
        .cxl_ndr_valid  (cxl_ndr_valid[port]),
        .cxl_ndr_data   (cxl_ndr_data[32*port+31:32*port]),
        .cxl_drs_valid  (cxl_drs_valid[port]),
        .cxl_drs_data   (cxl_drs_data[32*port+31:32*port]),
        .cxl_ctl_ready  (cxl_ctl_ready[port]),
        .cxl_ndr_credit (cxl_ndr_credit[port]),
        .cxl_drs_credit (cxl_drs_credit[port]),
        .head_valid     (head_valid[port]),
        .head_bank      (head_bank[2*port+1:2*port]),
        .head_response  (head_response[12*port+11:12*port]),
        .head_taken     (head_taken[port])
      );

      for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
        assign bank_credit[4*bank+port] = port_credit[4*port+bank];
        assign port_grant[4*port+bank]  = bank_grant[4*bank+port];
      end

      assign head_taken[port] = |port_grant[4*port+3:4*port];
    end
  endgenerate

  assign bank0_m2s_credit = bank_credit[3:0];
  assign bank1_m2s_credit = bank_credit[7:4];
  assign bank2_m2s_credit = bank_credit[11:8];
  assign bank3_m2s_credit = bank_credit[15:12];

  // Per bank
  wire [3:0]  s2m_credit_pins;
  wire [3:0]  s2m_valid_pins;
  wire [47:0] s2m_data_pins;

  assign s2m_credit_pins = {bank3_s2m_credit, bank2_s2m_credit, bank1_s2m_credit, bank0_s2m_credit};

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_response
      localparam [1:0] INDEX = bank;
      wire [3:0] request;

      for (port = 0; port < 4; port = port + 1) begin : g_request
        assign request[port] = head_valid[port] & (head_bank[2*port+1:2*port] == INDEX);
      end

      lst_port_response u_response (
        .clk         (clk),
        .reset_n     (reset_n),
        .request     (request),
        .response    (head_response),
        .grant       (bank_grant[4*bank+3:4*bank]),
        .bank_credit (s2m_credit_pins[bank]),
        .bank_valid  (s2m_valid_pins[bank]),
        .bank_data   (s2m_data_pins[12*bank+11:12*bank])
      );
    end
  endgenerate

  assign bank0_s2m_valid = s2m_valid_pins[0];
  assign bank1_s2m_valid = s2m_valid_pins[1];
  assign bank2_s2m_valid = s2m_valid_pins[2];
  assign bank3_s2m_valid = s2m_valid_pins[3];
  assign bank0_s2m_data  = s2m_data_pins[11:0];
  assign bank1_s2m_data  = s2m_data_pins[23:12];
  assign bank2_s2m_data  = s2m_data_pins[35:24];
  assign bank3_s2m_data  = s2m_data_pins[47:36];

endmodule
