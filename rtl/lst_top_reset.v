// Reset synchronizers, partition resets and readiness of the tracker
module lst_top_reset (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       ring_clk,
  input  wire       ring_rst_n,
  input  wire [3:0] bank_sts_ready,
  input  wire       port_sts_ready,
  output wire       top_rst_n,
  output reg  [3:0] bank_rst_n,
  output reg        port_rst_n,
  output wire       ring_node_rst_n,
  output reg  [3:0] bank_ready,
  output reg        banks_ready,
  output reg        port_ready,
  output reg        core_up
);

  // Synchronizers
  lst_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (top_rst_n)
  );

  lst_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_node_rst_n)
  );

  // Partition resets. The partitions register theirs again at the pin and enter and leave
  // reset two cycles after the top's own logic. The top closes the mesh ports from the
  // first edge, and the partitions' outputs of those two cycles fall into top registers
  // that are already in reset.
  always @(posedge clk) begin
    bank_rst_n <= {4{top_rst_n}};
    port_rst_n <= top_rst_n;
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
