// Reset synchronizers, partition resets and readiness of the tracker
module lst_top_reset (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       ring_clk,
  input  wire       ring_rst_n,
  input  wire [3:0] bank_sts_ready,
  input  wire       port_sts_ready,
  output reg        mesh_rst_n,
  output reg        top_rst_n,
  output reg  [3:0] bank_rst_n,
  output reg        port_rst_n,
  output wire       ring_node_rst_n,
  output reg  [3:0] bank_ready,
  output reg        banks_ready,
  output reg        port_ready,
  output reg        core_up
);

  wire core_rst_n;

  // Synchronizers
  lst_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  lst_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_node_rst_n)
  );

  // Partition resets. The partitions register theirs again at the pin, so the top's own
  // logic takes a second flop too and leaves reset in the same cycle as they do. The
  // first flop also closes the mesh handshakes from the first edge of a reset.
  always @(posedge clk) begin
    bank_rst_n <= {4{core_rst_n}};
    port_rst_n <= core_rst_n;
    mesh_rst_n <= core_rst_n;
    top_rst_n  <= mesh_rst_n;
  end

  // Readiness
  always @(posedge clk) begin
    if (!top_rst_n) begin
      bank_ready  <= 4'd0;
      banks_ready <= 1'b0;
      port_ready  <= 1'b0;
      core_up     <= 1'b0;
    end else begin
      bank_ready  <= bank_sts_ready;
      banks_ready <= &bank_ready;
      port_ready  <= port_sts_ready;
      core_up     <= 1'b1;
    end
  end

endmodule
