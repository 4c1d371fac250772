// The bank partition, placed four times with no parameter override. Every
// port is registered next to its pin, the reset included. After reset the
// bank clears its table for 64 cycles and then grants its lane and response
// credits by pulses.
module lst_bank #(
  parameter WAYS = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,

  input  wire         req_valid,
  input  wire [76:0]  req_data,
  output reg  [3:0]   req_credit,

  output wire         cpl_valid,
  output wire [65:0]  cpl_data,
  input  wire         cpl_credit,

  input  wire [8:0]   cfg_record_limit,
  output reg          sts_ready,
  output reg  [11:0]  sts_lines,
  output reg  [4:0]   sts_retries,

  output wire [3:0]   m2s_valid,
  output wire [63:0]  m2s_data,
  input  wire [3:0]   m2s_credit,

  input  wire         s2m_valid,
  input  wire [11:0]  s2m_data,
  output reg          s2m_credit,

  input  wire [3:0]   spare_in,
  output wire [3:0]   spare_out
);

  // Scan is inserted by the flow, and the spare outputs wait for an ECO
  assign scan_out  = 4'd0;
  assign spare_out = 4'd0;

  // Reset and input registers
  reg         rst_q;
  reg         req_valid_q;
  reg  [76:0] req_data_q;
  reg         cpl_credit_q;
  reg  [8:0]  record_limit_q;
  reg  [3:0]  m2s_credit_q;
  reg         s2m_valid_q;
  reg  [11:0] s2m_data_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      req_valid_q  <= 1'b0;
      cpl_credit_q <= 1'b0;
      m2s_credit_q <= 4'd0;
      s2m_valid_q  <= 1'b0;
    end else begin
      req_valid_q  <= req_valid;
      cpl_credit_q <= cpl_credit;
      m2s_credit_q <= m2s_credit;
      s2m_valid_q  <= s2m_valid;
    end
  end

  always @(posedge clk) begin
    req_data_q     <= req_data;
    record_limit_q <= cfg_record_limit;
    s2m_data_q     <= s2m_data;
  end

  // Lanes
  wire [3:0]   lane_valid;
  wire [323:0] lane_data;
  wire [3:0]   lane_take;

  lst_bank_lanes u_lanes (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .in_valid   (req_valid_q),
    .in_data    (req_data_q),
    .take       (lane_take),
    .head_valid (lane_valid),
    .head_data  (lane_data)
  );

  // Response queue
  wire        resp_valid;
  wire [11:0] resp_data;
  wire        resp_take;

  lst_fifo #(
    .WIDTH (12),
    .DEPTH (8)
  ) u_responses (
    .clk       (clk),
    .rst_n     (rst_q),
    .push      (s2m_valid_q),
    .push_data (s2m_data_q),
    .pop       (resp_take),
    .not_empty (resp_valid),
    .head      (resp_data),
    .count     ()
  );

  // Lookup pipeline
  wire         table_ready;
  wire         retry_valid;
  wire [15:0]  retry_slot;
  wire [1:0]   retry_port;
  wire [80:0]  retry_data;
  wire         retry_take;
  wire [3:0]   port_room;
  wire         nofill_room;
  wire [39:2]  compare_line;
  wire [15:0]  compare_match;
  wire [11:0]  retry_free;
  wire [1:0]   insert_port;
  wire [15:0]  insert_slot;
  wire         insert;
  wire [80:0]  insert_data;
  wire [1:0]   insert_cause;
  wire         insert_awake;
  wire [15:0]  insert_same_line;
  wire [15:0]  resleep_slot;
  wire [1:0]   resleep_cause;
  wire         resleep_awake;
  wire [15:0]  release_slot;
  wire         wake_set_valid;
  wire [5:0]   wake_set;
  wire [3:0]   record_avail;
  wire [8:0]   record_candidate;
  wire         record_freed;
  wire         record_reserve;
  wire [1:0]   record_reserve_port;
  wire         record_write;
  wire [8:0]   record_write_index;
  wire [63:0]  record_write_data;
  wire         record_return;
  wire [8:0]   record_return_index;
  wire [1:0]   record_return_port;
  wire [3:0]   walk_free;
  wire         walk_push;
  wire [9:0]   walk_push_data;
  wire [11:0]  ready_free;
  wire         ready_push;
  wire [1:0]   ready_push_port;
  wire [62:0]  ready_push_header;
  wire [2:0]   nofill_free;
  wire         nofill_push;
  wire [24:0]  nofill_push_data;
  wire [11:0]  lines;
  wire [4:0]   occupancy;

  lst_bank_lookup #(
    .WAYS (WAYS)
  ) u_lookup (
    .clk                 (clk),
    .rst_n               (rst_q),
    .scan_en             (scan_en),
    .table_ready         (table_ready),
    .resp_valid          (resp_valid),
    .resp_data           (resp_data),
    .resp_take           (resp_take),
    .lane_valid          (lane_valid),
    .lane_data           (lane_data),
    .lane_take           (lane_take),
    .retry_valid         (retry_valid),
    .retry_slot          (retry_slot),
    .retry_port          (retry_port),
    .retry_data          (retry_data),
    .retry_take          (retry_take),
    .port_room           (port_room),
    .nofill_room         (nofill_room),
    .compare_line        (compare_line),
    .compare_match       (compare_match),
    .retry_free          (retry_free),
    .insert_port         (insert_port),
    .insert_slot         (insert_slot),
    .insert              (insert),
    .insert_data         (insert_data),
    .insert_cause        (insert_cause),
    .insert_awake        (insert_awake),
    .insert_same_line    (insert_same_line),
    .resleep_slot        (resleep_slot),
    .resleep_cause       (resleep_cause),
    .resleep_awake       (resleep_awake),
    .release_slot        (release_slot),
    .wake_set_valid      (wake_set_valid),
    .wake_set            (wake_set),
    .record_avail        (record_avail),
    .record_candidate    (record_candidate),
    .record_freed        (record_freed),
    .record_reserve      (record_reserve),
    .record_reserve_port (record_reserve_port),
    .record_write        (record_write),
    .record_write_index  (record_write_index),
    .record_write_data   (record_write_data),
    .record_return       (record_return),
    .record_return_index (record_return_index),
    .record_return_port  (record_return_port),
    .walk_free           (walk_free),
    .walk_push           (walk_push),
    .walk_push_data      (walk_push_data),
    .ready_free          (ready_free),
    .ready_push          (ready_push),
    .ready_push_port     (ready_push_port),
    .ready_push_header   (ready_push_header),
    .nofill_free         (nofill_free),
    .nofill_push         (nofill_push),
    .nofill_push_data    (nofill_push_data),
    .lines               (lines)
  );

  // Retry queue
  lst_bank_retry u_retry (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .port_room        (port_room),
    .nofill_room      (nofill_room),
    .take             (retry_take),
    .pick_valid       (retry_valid),
    .pick_slot        (retry_slot),
    .pick_port        (retry_port),
    .pick_data        (retry_data),
    .compare_line     (compare_line),
    .compare_match    (compare_match),
    .insert_port      (insert_port),
    .insert_slot      (insert_slot),
    .insert           (insert),
    .insert_data      (insert_data),
    .insert_cause     (insert_cause),
    .insert_awake     (insert_awake),
    .insert_same_line (insert_same_line),
    .resleep_slot     (resleep_slot),
    .resleep_cause    (resleep_cause),
    .resleep_awake    (resleep_awake),
    .release_slot     (release_slot),
    .wake_set_valid   (wake_set_valid),
    .wake_set         (wake_set),
    .wake_record      (record_freed),
    .free_count       (retry_free),
    .occupancy        (occupancy)
  );

  // Waiter records and walk engine
  wire        done_valid;
  wire [50:0] done_data;
  wire        done_pop;

  lst_bank_records u_records (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .record_limit    (record_limit_q),
    .reserve         (record_reserve),
    .reserve_port    (record_reserve_port),
    .avail           (record_avail),
    .candidate       (record_candidate),
    .write           (record_write),
    .write_index     (record_write_index),
    .write_data      (record_write_data),
    .give_back       (record_return),
    .give_back_index (record_return_index),
    .give_back_port  (record_return_port),
    .walk_push       (walk_push),
    .walk_push_data  (walk_push_data),
    .walk_free       (walk_free),
    .record_freed    (record_freed),
    .done_valid      (done_valid),
    .done_data       (done_data),
    .done_pop        (done_pop)
  );

  // Completions
  lst_bank_complete u_complete (
    .clk              (clk),
    .rst_n            (rst_q),
    .nofill_push      (nofill_push),
    .nofill_push_data (nofill_push_data),
    .nofill_free      (nofill_free),
    .done_valid       (done_valid),
    .done_data        (done_data),
    .done_pop         (done_pop),
    .credit           (cpl_credit_q),
    .cpl_valid        (cpl_valid),
    .cpl_data         (cpl_data)
  );

  // Ready queues and M2S output
  lst_bank_ready u_ready (
    .clk         (clk),
    .rst_n       (rst_q),
    .push        (ready_push),
    .push_port   (ready_push_port),
    .push_header (ready_push_header),
    .free        (ready_free),
    .credit      (m2s_credit_q),
    .m2s_valid   (m2s_valid),
    .m2s_data    (m2s_data)
  );

  // Credits owed to the top and the port unit. They start at the lane and
  // queue depths, and go out one a cycle once the table is clear.
  reg  [3:0] resp_owed;
  wire [3:0] lane_pulse;
  wire       resp_pulse;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : gen_lane_credit
      reg [2:0] lane_owed;

      assign lane_pulse[port] = table_ready && (lane_owed != 3'd0);

      always @(posedge clk) begin
        if (!rst_q) begin
          lane_owed <= 3'd4;
        end else begin
          lane_owed <= lane_owed + {2'b00, lane_take[port]} - {2'b00, lane_pulse[port]};
        end
      end
    end
  endgenerate

  assign resp_pulse = table_ready && (resp_owed != 4'd0);

  always @(posedge clk) begin
    if (!rst_q) begin
      resp_owed <= 4'd8;
    end else begin
      resp_owed <= resp_owed + {3'b000, resp_take} - {3'b000, resp_pulse};
    end
  end

  // Output registers
  always @(posedge clk) begin
    if (!rst_q) begin
      req_credit  <= 4'd0;
      s2m_credit  <= 1'b0;
      sts_ready   <= 1'b0;
      sts_lines   <= 12'd0;
      sts_retries <= 5'd0;
    end else begin
      req_credit  <= lane_pulse;
      s2m_credit  <= resp_pulse;
      sts_ready   <= table_ready;
      sts_lines   <= lines;
      sts_retries <= occupancy;
    end
  end

endmodule
