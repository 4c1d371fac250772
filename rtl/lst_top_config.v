// Configuration and status registers in the core domain. The ring node holds the index and
// write data still while its request is up, so we sample them only while the synchronized
// request is high and our acknowledge is low, and hold the read data until the request falls.
module lst_top_config (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_request,
  input  wire [7:0]   ring_index,
  input  wire         ring_write,
  input  wire [8:0]   ring_write_data,
  output reg          ack,
  output reg  [11:0]  read_data,
  input  wire         banks_ready,
  input  wire [47:0]  bank_lines,
  input  wire [19:0]  bank_retries,
  input  wire [191:0] core_counts,
  output reg          enable,
  output reg  [2:0]   granule,
  output reg  [1:0]   ports,
  output reg  [5:0]   quota,
  output reg  [8:0]   record_limit
);

  localparam [7:0] CONTROL    = 8'h00;
  localparam [7:0] INTERLEAVE = 8'h01;
  localparam [7:0] QUOTA      = 8'h02;
  localparam [7:0] RECORDS    = 8'h03;
  localparam [7:0] STATUS     = 8'h04;

  reg  [8:0]  records;
  reg  [11:0] selected;
  wire        request;
  wire        access;
  wire        write;

  // Request synchronizer
  lst_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (ring_request),
    .out   (request)
  );

  assign access = request && !ack;
  assign write  = access && ring_write;

  // Handshake
  always @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!request) begin
      ack <= 1'b0;
    end
  end

  // Registers
  always @(posedge clk) begin
    if (!rst_n) begin
      enable  <= 1'b0;
      granule <= 3'd0;
      ports   <= 2'd2;
      quota   <= 6'd16;
      records <= 9'd128;
    end else if (write) begin
      case (ring_index)
        CONTROL: begin
          enable <= ring_write_data[0];
        end
        INTERLEAVE: begin
          granule <= ring_write_data[2:0];
          ports   <= ring_write_data[5:4];
        end
        QUOTA: begin
          quota <= ring_write_data[5:0];
        end
        RECORDS: begin
          records <= ring_write_data[8:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Waiter records per port, limited to 1 to 256
  always @(posedge clk) begin
    if (!rst_n) begin
      record_limit <= 9'd128;
    end else if (records == 9'd0) begin
      record_limit <= 9'd1;
    end else if (records[8]) begin
      record_limit <= 9'd256;
    end else begin
      record_limit <= records;
    end
  end

  // Read select
  always @(*) begin
    selected = 12'd0;
    casez (ring_index)
      CONTROL: begin
        selected[0] = enable;
      end
      INTERLEAVE: begin
        selected[2:0] = granule;
        selected[5:4] = ports;
      end
      QUOTA: begin
        selected[5:0] = quota;
      end
      RECORDS: begin
        selected[8:0] = records;
      end
      STATUS: begin
        selected[0] = banks_ready;
        selected[2] = enable;
      end
      8'b0000_10??: begin
        selected[11:0] = bank_lines[12*ring_index[1:0] +: 12];
      end
      8'b0000_11??: begin
        selected[4:0] = bank_retries[5*ring_index[1:0] +: 5];
      end
      8'b001?_????: begin
        selected[5:0] = core_counts[6*ring_index[4:0] +: 6];
      end
      default: begin
      end
    endcase
  end

  always @(posedge clk) begin
    if (access) begin
      read_data <= selected;
    end
  end

endmodule
