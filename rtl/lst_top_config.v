// Configuration and status registers in the core domain. The ring node holds the index and
// write data still while its request is up. We copy them once the synchronized request is
// high, carry out the access from that copy in the next cycle and then raise the acknowledge,
// holding the read data until the request falls. The read select and its data stay local,
// because the bank status is copied next to the read mux as well.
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
  reg         pending;
  reg  [7:0]  index;
  reg         write;
  reg  [8:0]  write_data;
  reg  [47:0] lines;
  reg  [19:0] retries;
  reg  [11:0] selected;
  wire        request;
  wire        capture;

  // Request synchronizer
  lst_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (ring_request),
    .out   (request)
  );

  assign capture = request && !ack && !pending;

  // Handshake
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ack     <= 1'b0;
    end else if (capture) begin
      pending <= 1'b1;
    end else if (pending) begin
      pending <= 1'b0;
      ack     <= 1'b1;
    end else if (!request) begin
      ack <= 1'b0;
    end
  end

  // Copy of the held request
  always @(posedge clk) begin
    if (capture) begin
      index      <= ring_index;
      write      <= ring_write;
      write_data <= ring_write_data;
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
    end else if (pending && write) begin
      case (index)
        CONTROL: begin
          enable <= write_data[0];
        end
        INTERLEAVE: begin
          granule <= write_data[2:0];
          ports   <= write_data[5:4];
        end
        QUOTA: begin
          quota <= write_data[5:0];
        end
        RECORDS: begin
          records <= write_data[8:0];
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

  // Bank status, copied again beside the read mux
  always @(posedge clk) begin
    lines   <= bank_lines;
    retries <= bank_retries;
  end

  // Read select
  always @(*) begin
    selected = 12'd0;
    casez (index)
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
        selected[11:0] = lines[12*index[1:0] +: 12];
      end
      8'b0000_11??: begin
        selected[4:0] = retries[5*index[1:0] +: 5];
      end
      8'b001?_????: begin
        selected[5:0] = core_counts[6*index[4:0] +: 6];
      end
      default: begin
      end
    endcase
  end

  always @(posedge clk) begin
    if (pending) begin
      read_data <= selected;
    end
  end

endmodule
