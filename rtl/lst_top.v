// Top level of the load-store tracker. Requests from the four mesh stops are decoded,
// held to their cores' quotas and hashed to one of four banks, which send M2S headers
// to the port unit. Completions come back from the banks to the stops. Every crossing
// between the partitions passes one channel register here, and credits make those
// registers invisible to the protocol.
module lst_top #(
  parameter POOL_ENTRIES    = 12,
  parameter PORT_KEPT       = 2,
  parameter CPL_QUEUE_DEPTH = 12
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  input  wire [3:0]   mesh_req_valid,
  output wire [3:0]   mesh_req_ready,
  input  wire [447:0] mesh_req_data,
  output wire [3:0]   mesh_cpl_valid,
  input  wire [3:0]   mesh_cpl_ready,
  output wire [255:0] mesh_cpl_data,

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
  input  wire [3:0]   cxl_ctl_ready,

  input  wire         ring_in_valid,
  input  wire [63:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [63:0]  ring_out_data,

  input  wire         scan_en,
  // Chains 20 to 23 are the top's own and are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [23:0]  scan_out
);

  // Resets and readiness
  wire         top_rst_n;
  wire [3:0]   bank_rst_n;
  wire         port_rst_n;
  wire         ring_node_rst_n;
  wire [3:0]   bank_ready;
  wire         banks_ready;
  wire         port_ready;
  wire         core_up;

  // Configuration
  wire         enable;
  wire [2:0]   granule;
  wire [1:0]   ports;
  wire [5:0]   quota;
  wire [8:0]   record_limit;
  wire [191:0] core_counts;
  wire [47:0]  lines;
  wire [19:0]  retries;

  // Ring handshake
  wire         ring_request;
  wire [7:0]   ring_index;
  wire         ring_write;
  wire [8:0]   ring_write_data;
  wire         core_ack;
  wire [11:0]  core_read_data;
  wire         ring_valid;

  // Request and completion channels
  wire [3:0]   depart;
  wire [11:0]  depart_slot;
  wire [3:0]   retry_valid;
  wire [171:0] retry_data;
  wire [3:0]   retry_sent;
  wire [3:0]   req_valid;
  wire [307:0] req_data;
  wire [15:0]  req_credit;
  wire [3:0]   cpl_valid;
  wire [263:0] cpl_data;
  wire [3:0]   cpl_credit;

  // Bank side of the port channels
  wire [15:0]  bank_m2s_valid;
  wire [255:0] bank_m2s_data;
  wire [15:0]  bank_m2s_credit;
  wire [3:0]   bank_s2m_valid;
  wire [47:0]  bank_s2m_data;
  wire [3:0]   bank_s2m_credit;

  // Port side of the port channels
  wire [15:0]  port_m2s_valid;
  wire [255:0] port_m2s_data;
  wire [15:0]  port_m2s_credit;
  wire [3:0]   port_s2m_valid;
  wire [47:0]  port_s2m_data;
  wire [3:0]   port_s2m_credit;

  // Bit 63 of every M2S header is the upper opcode bit and always 0. The top drives
  // those four pins itself, because the port unit ties them and its timing view has
  // no arc to them.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [255:0] port_cxl_m2s_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Bank status and limits
  wire [3:0]   bank_sts_ready;
  wire [47:0]  bank_sts_lines;
  wire [19:0]  bank_sts_retries;
  wire         port_sts_ready;

  lst_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .bank_sts_ready  (bank_sts_ready),
    .port_sts_ready  (port_sts_ready),
    .top_rst_n       (top_rst_n),
    .bank_rst_n      (bank_rst_n),
    .port_rst_n      (port_rst_n),
    .ring_node_rst_n (ring_node_rst_n),
    .bank_ready      (bank_ready),
    .banks_ready     (banks_ready),
    .port_ready      (port_ready),
    .core_up         (core_up)
  );

  lst_top_request #(
    .POOL_ENTRIES    (POOL_ENTRIES),
    .PORT_KEPT       (PORT_KEPT)
  ) u_request (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .allow           (banks_ready && port_ready && enable),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_ready  (mesh_req_ready),
    .mesh_req_data   (mesh_req_data),
    .granule         (granule),
    .ports           (ports),
    .quota           (quota),
    .depart          (depart),
    .depart_slot     (depart_slot),
    .core_counts     (core_counts),
    .retry_valid     (retry_valid),
    .retry_data      (retry_data),
    .retry_sent      (retry_sent),
    .bank_req_valid  (req_valid),
    .bank_req_data   (req_data),
    .bank_req_credit (req_credit)
  );

  lst_top_completion #(
    .CPL_QUEUE_DEPTH (CPL_QUEUE_DEPTH)
  ) u_completion (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .bank_ready      (bank_ready),
    .bank_cpl_valid  (cpl_valid),
    .bank_cpl_data   (cpl_data),
    .bank_cpl_credit (cpl_credit),
    .mesh_cpl_valid  (mesh_cpl_valid),
    .mesh_cpl_ready  (mesh_cpl_ready),
    .mesh_cpl_data   (mesh_cpl_data),
    .retry_valid     (retry_valid),
    .retry_data      (retry_data),
    .retry_sent      (retry_sent),
    .depart          (depart),
    .depart_slot     (depart_slot)
  );

  lst_top_config u_config (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .ring_request    (ring_request),
    .ring_index      (ring_index),
    .ring_write      (ring_write),
    .ring_write_data (ring_write_data),
    .ack             (core_ack),
    .read_data       (core_read_data),
    .banks_ready     (banks_ready),
    .bank_lines      (lines),
    .bank_retries    (retries),
    .core_counts     (core_counts),
    .enable          (enable),
    .granule         (granule),
    .ports           (ports),
    .quota           (quota),
    .record_limit    (record_limit)
  );

  lst_top_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_node_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid),
    .ring_out_data  (ring_out_data),
    .request        (ring_request),
    .index          (ring_index),
    .write          (ring_write),
    .write_data     (ring_write_data),
    .core_ack       (core_ack),
    .core_read_data (core_read_data),
    .core_up        (core_up)
  );

  // The output register clears only at the next ring clock edge. The reset also gates
  // it to keep ring_out_valid low for the whole of a ring reset.
  assign ring_out_valid = ring_valid && ring_node_rst_n;

  // Banks and their channels
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_channel
      lst_top_channel u_channel (
        .clk              (clk),
        .rst_n            (top_rst_n),
        .scan_en          (scan_en),
        .bank_m2s_valid   (bank_m2s_valid[4*b +: 4]),
        .bank_m2s_data    (bank_m2s_data[64*b +: 64]),
        .bank_m2s_credit  (bank_m2s_credit[4*b +: 4]),
        .bank_s2m_valid   (bank_s2m_valid[b]),
        .bank_s2m_data    (bank_s2m_data[12*b +: 12]),
        .bank_s2m_credit  (bank_s2m_credit[b]),
        .port_m2s_valid   (port_m2s_valid[4*b +: 4]),
        .port_m2s_data    (port_m2s_data[64*b +: 64]),
        .port_m2s_credit  (port_m2s_credit[4*b +: 4]),
        .port_s2m_valid   (port_s2m_valid[b]),
        .port_s2m_data    (port_s2m_data[12*b +: 12]),
        .port_s2m_credit  (port_s2m_credit[b]),
        .bank_sts_lines   (bank_sts_lines[12*b +: 12]),
        .bank_sts_retries (bank_sts_retries[5*b +: 5]),
        .lines            (lines[12*b +: 12]),
        .retries          (retries[5*b +: 5])
      );
    end
  endgenerate

  // Spare outputs stay open in this stepping.
  /* verilator lint_off PINCONNECTEMPTY */

  lst_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .req_valid        (req_valid[0]),
    .req_data         (req_data[76:0]),
    .req_credit       (req_credit[3:0]),
    .cpl_valid        (cpl_valid[0]),
    .cpl_data         (cpl_data[65:0]),
    .cpl_credit       (cpl_credit[0]),
    .cfg_record_limit (record_limit),
    .sts_ready        (bank_sts_ready[0]),
    .sts_lines        (bank_sts_lines[11:0]),
    .sts_retries      (bank_sts_retries[4:0]),
    .m2s_valid        (bank_m2s_valid[3:0]),
    .m2s_data         (bank_m2s_data[63:0]),
    .m2s_credit       (bank_m2s_credit[3:0]),
    .s2m_valid        (bank_s2m_valid[0]),
    .s2m_data         (bank_s2m_data[11:0]),
    .s2m_credit       (bank_s2m_credit[0]),
    .spare_in         (4'd0),
    .spare_out        ()
  );

  lst_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .req_valid        (req_valid[1]),
    .req_data         (req_data[153:77]),
    .req_credit       (req_credit[7:4]),
    .cpl_valid        (cpl_valid[1]),
    .cpl_data         (cpl_data[131:66]),
    .cpl_credit       (cpl_credit[1]),
    .cfg_record_limit (record_limit),
    .sts_ready        (bank_sts_ready[1]),
    .sts_lines        (bank_sts_lines[23:12]),
    .sts_retries      (bank_sts_retries[9:5]),
    .m2s_valid        (bank_m2s_valid[7:4]),
    .m2s_data         (bank_m2s_data[127:64]),
    .m2s_credit       (bank_m2s_credit[7:4]),
    .s2m_valid        (bank_s2m_valid[1]),
    .s2m_data         (bank_s2m_data[23:12]),
    .s2m_credit       (bank_s2m_credit[1]),
    .spare_in         (4'd0),
    .spare_out        ()
  );

  lst_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .req_valid        (req_valid[2]),
    .req_data         (req_data[230:154]),
    .req_credit       (req_credit[11:8]),
    .cpl_valid        (cpl_valid[2]),
    .cpl_data         (cpl_data[197:132]),
    .cpl_credit       (cpl_credit[2]),
    .cfg_record_limit (record_limit),
    .sts_ready        (bank_sts_ready[2]),
    .sts_lines        (bank_sts_lines[35:24]),
    .sts_retries      (bank_sts_retries[14:10]),
    .m2s_valid        (bank_m2s_valid[11:8]),
    .m2s_data         (bank_m2s_data[191:128]),
    .m2s_credit       (bank_m2s_credit[11:8]),
    .s2m_valid        (bank_s2m_valid[2]),
    .s2m_data         (bank_s2m_data[35:24]),
    .s2m_credit       (bank_s2m_credit[2]),
    .spare_in         (4'd0),
    .spare_out        ()
  );

  lst_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .req_valid        (req_valid[3]),
    .req_data         (req_data[307:231]),
    .req_credit       (req_credit[15:12]),
    .cpl_valid        (cpl_valid[3]),
    .cpl_data         (cpl_data[263:198]),
    .cpl_credit       (cpl_credit[3]),
    .cfg_record_limit (record_limit),
    .sts_ready        (bank_sts_ready[3]),
    .sts_lines        (bank_sts_lines[47:36]),
    .sts_retries      (bank_sts_retries[19:15]),
    .m2s_valid        (bank_m2s_valid[15:12]),
    .m2s_data         (bank_m2s_data[255:192]),
    .m2s_credit       (bank_m2s_credit[15:12]),
    .s2m_valid        (bank_s2m_valid[3]),
    .s2m_data         (bank_s2m_data[47:36]),
    .s2m_credit       (bank_s2m_credit[3]),
    .spare_in         (4'd0),
    .spare_out        ()
  );

  // Port unit
  lst_port u_port (
    .clk              (clk),
    .rst_n            (port_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .bank0_m2s_valid  (port_m2s_valid[3:0]),
    .bank0_m2s_data   (port_m2s_data[63:0]),
    .bank0_m2s_credit (port_m2s_credit[3:0]),
    .bank0_s2m_valid  (port_s2m_valid[0]),
    .bank0_s2m_data   (port_s2m_data[11:0]),
    .bank0_s2m_credit (port_s2m_credit[0]),
    .bank1_m2s_valid  (port_m2s_valid[7:4]),
    .bank1_m2s_data   (port_m2s_data[127:64]),
    .bank1_m2s_credit (port_m2s_credit[7:4]),
    .bank1_s2m_valid  (port_s2m_valid[1]),
    .bank1_s2m_data   (port_s2m_data[23:12]),
    .bank1_s2m_credit (port_s2m_credit[1]),
    .bank2_m2s_valid  (port_m2s_valid[11:8]),
    .bank2_m2s_data   (port_m2s_data[191:128]),
    .bank2_m2s_credit (port_m2s_credit[11:8]),
    .bank2_s2m_valid  (port_s2m_valid[2]),
    .bank2_s2m_data   (port_s2m_data[35:24]),
    .bank2_s2m_credit (port_s2m_credit[2]),
    .bank3_m2s_valid  (port_m2s_valid[15:12]),
    .bank3_m2s_data   (port_m2s_data[255:192]),
    .bank3_m2s_credit (port_m2s_credit[15:12]),
    .bank3_s2m_valid  (port_s2m_valid[3]),
    .bank3_s2m_data   (port_s2m_data[47:36]),
    .bank3_s2m_credit (port_s2m_credit[3]),
    .cxl_req_valid    (cxl_req_valid),
    .cxl_rwd_valid    (cxl_rwd_valid),
    .cxl_m2s_data     (port_cxl_m2s_data),
    .cxl_req_credit   (cxl_req_credit),
    .cxl_rwd_credit   (cxl_rwd_credit),
    .cxl_ndr_valid    (cxl_ndr_valid),
    .cxl_ndr_data     (cxl_ndr_data),
    .cxl_drs_valid    (cxl_drs_valid),
    .cxl_drs_data     (cxl_drs_data),
    .cxl_ndr_credit   (cxl_ndr_credit),
    .cxl_drs_credit   (cxl_drs_credit),
    .cxl_lst_ready    (cxl_lst_ready),
    .cxl_ctl_ready    (cxl_ctl_ready),
    .cfg_banks_ready  (banks_ready),
    .sts_ready        (port_sts_ready),
    .spare_in         (4'd0),
    .spare_out        ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign cxl_m2s_data[255]     = 1'b0;
  assign cxl_m2s_data[254:192] = port_cxl_m2s_data[254:192];
  assign cxl_m2s_data[191]     = 1'b0;
  assign cxl_m2s_data[190:128] = port_cxl_m2s_data[190:128];
  assign cxl_m2s_data[127]     = 1'b0;
  assign cxl_m2s_data[126:64]  = port_cxl_m2s_data[126:64];
  assign cxl_m2s_data[63]      = 1'b0;
  assign cxl_m2s_data[62:0]    = port_cxl_m2s_data[62:0];

  // Top chains
  assign scan_out[23:20] = 4'd0;

endmodule
