// Ring node of the tracker, in the ring clock domain. Every packet is passed on after one
// register, except a request for this node that arrives while the node is idle and the
// core domain is out of reset. We hold that packet, carry out its access through a
// four-phase request and acknowledge handshake with the core domain, and send it on with
// done set in the first cycle in which no other packet has to pass.
module lst_top_ring (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in_valid,
  input  wire [63:0] ring_in_data,
  output reg         ring_out_valid,
  output reg  [63:0] ring_out_data,
  output reg         request,
  output wire [7:0]  index,
  output wire        write,
  output wire [8:0]  write_data,
  input  wire        core_ack,
  input  wire [11:0] core_read_data,
  input  wire        core_up
);

  localparam [5:0] NODE = 6'h15;

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] ACCESS  = 2'd1;
  localparam [1:0] RELEASE = 2'd2;
  localparam [1:0] SEND    = 2'd3;

  reg  [1:0]  state;
  reg  [6:0]  packet_head;
  reg  [55:0] packet_body;
  reg         abandoned;
  wire        ack;
  wire        core_running;
  wire        take;
  wire        pass;
  wire        emit;

  // Synchronizers from the core domain
  lst_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .in    ({core_up, core_ack}),
    .out   ({core_running, ack})
  );

  // Take, pass and emit. A stale acknowledge after a ring reset must fall before we take a packet.
  assign take = ring_in_valid && (ring_in_data[63:58] == NODE) && !ring_in_data[56]
              && (state == IDLE) && core_running && !ack;
  assign pass = ring_in_valid && !take;
  assign emit = (state == SEND) && !ring_in_valid;

  // Access
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state     <= IDLE;
      request   <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state   <= ACCESS;
            request <= 1'b1;
          end
        end
        ACCESS: begin
          if (!core_running) begin
            state     <= RELEASE;
            request   <= 1'b0;
            abandoned <= 1'b1;
          end else if (ack) begin
            state   <= RELEASE;
            request <= 1'b0;
          end
        end
        RELEASE: begin
          if (!core_running) begin
            abandoned <= 1'b1;
          end
          if (!ack) begin
            state <= SEND;
          end
        end
        default: begin
          if (emit) begin
            state     <= IDLE;
            abandoned <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held packet, without its done bit, which is clear in every packet that we take.
  // Read data is taken while the synchronized acknowledge is high, when the core
  // domain holds it still.
  always @(posedge ring_clk) begin
    if (take) begin
      packet_head <= ring_in_data[63:57];
      packet_body <= ring_in_data[55:0];
    end else if ((state == ACCESS) && core_running && ack && !write) begin
      packet_body[31:0] <= {20'd0, core_read_data};
    end
  end

  assign index      = packet_body[55:48];
  assign write      = packet_head[0];
  assign write_data = packet_body[8:0];

  // Output register
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pass || emit;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data <= 64'd0;
    end else if (emit) begin
      ring_out_data <= {packet_head, !abandoned, packet_body};
    end else if (pass) begin
      ring_out_data <= ring_in_data;
    end else begin
      ring_out_data <= 64'd0;
    end
  end

endmodule
