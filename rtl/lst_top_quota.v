// Outstanding requests of the eight cores of one mesh stop. A core whose held request was
// retried for quota keeps one unit of its quota for that request's port: its requests to the
// other ports then need a count below QUOTA - 1 until the kept port's request is accepted.
module lst_top_quota (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  slot,
  input  wire [1:0]  port,
  input  wire [5:0]  quota,
  input  wire        accept,
  input  wire        retry_quota,
  input  wire        depart,
  input  wire [2:0]  depart_slot,
  output wire        quota_full,
  output wire [47:0] counts
);

  reg  [5:0] value [0:7];
  reg  [7:0] keep_valid;
  reg  [1:0] keep_port [0:7];
  wire [5:0] count;
  wire       reserve;
  wire       at_quota;
  wire       near_quota;

  // Check. Both compares run beside the port decode, which picks one of them.
  assign count      = value[slot];
  assign at_quota   = (count >= quota);
  assign near_quota = ({1'b0, count} + 7'd1 >= {1'b0, quota});
  assign reserve    = keep_valid[slot] && (keep_port[slot] != port);
  assign quota_full = reserve ? near_quota : at_quota;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_core
      wire rise;
      wire fall;

      assign rise = accept && (slot == c);
      assign fall = depart && (depart_slot == c);

      // Count
      always @(posedge clk) begin
        if (!rst_n) begin
          value[c] <= 6'd0;
        end else if (rise && !fall) begin
          value[c] <= value[c] + 1'b1;
        end else if (fall && !rise) begin
          value[c] <= value[c] - 1'b1;
        end
      end

      // Quota keep
      always @(posedge clk) begin
        if (!rst_n) begin
          keep_valid[c] <= 1'b0;
        end else if (slot == c) begin
          if (retry_quota && !keep_valid[c]) begin
            keep_valid[c] <= 1'b1;
          end else if (accept && (keep_port[c] == port)) begin
            keep_valid[c] <= 1'b0;
          end
        end
      end

      always @(posedge clk) begin
        if ((slot == c) && retry_quota && !keep_valid[c]) begin
          keep_port[c] <= port;
        end
      end

      assign counts[6*c +: 6] = value[c];
    end
  endgenerate

endmodule
