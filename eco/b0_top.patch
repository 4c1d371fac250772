B0 change of the top: the banks' no-entry flags, their synchronizer and STATUS bit 1

--- a/rtl/lst_top.v
+++ b/rtl/lst_top.v
@@ -200,6 +200,17 @@
     .record_limit    (record_limit)
   );
 
+  // No-entry flags of the banks on their spare output 0, registered once in
+  // the core domain for the ring node's synchronizer
+  /* verilator lint_off UNUSEDSIGNAL */
+  wire [15:0]  bank_spare;
+  /* verilator lint_on UNUSEDSIGNAL */
+  reg          orphan_any;
+
+  always @(posedge clk) begin
+    orphan_any <= bank_spare[0] || bank_spare[4] || bank_spare[8] || bank_spare[12];
+  end
+
   lst_top_ring u_ring (
     .ring_clk       (ring_clk),
     .ring_rst_n     (ring_node_rst_n),
@@ -213,7 +224,8 @@
     .write_data     (ring_write_data),
     .core_ack       (core_ack),
     .core_read_data (core_read_data),
-    .core_up        (core_up)
+    .core_up        (core_up),
+    .orphan         (orphan_any)
   );
 
   // The output register clears only at the next ring clock edge. The reset also gates
@@ -274,7 +286,7 @@
     .s2m_data         (bank_s2m_data[11:0]),
     .s2m_credit       (bank_s2m_credit[0]),
     .spare_in         (4'd0),
-    .spare_out        ()
+    .spare_out        (bank_spare[3:0])
   );
 
   lst_bank u_bank1 (
@@ -300,7 +312,7 @@
     .s2m_data         (bank_s2m_data[23:12]),
     .s2m_credit       (bank_s2m_credit[1]),
     .spare_in         (4'd0),
-    .spare_out        ()
+    .spare_out        (bank_spare[7:4])
   );
 
   lst_bank u_bank2 (
@@ -326,7 +338,7 @@
     .s2m_data         (bank_s2m_data[35:24]),
     .s2m_credit       (bank_s2m_credit[2]),
     .spare_in         (4'd0),
-    .spare_out        ()
+    .spare_out        (bank_spare[11:8])
   );
 
   lst_bank u_bank3 (
@@ -352,7 +364,7 @@
     .s2m_data         (bank_s2m_data[47:36]),
     .s2m_credit       (bank_s2m_credit[3]),
     .spare_in         (4'd0),
-    .spare_out        ()
+    .spare_out        (bank_spare[15:12])
   );
 
   // Port unit
--- a/rtl/lst_top_ring.v
+++ b/rtl/lst_top_ring.v
@@ -16,10 +16,12 @@
   output wire [8:0]  write_data,
   input  wire        core_ack,
   input  wire [11:0] core_read_data,
-  input  wire        core_up
+  input  wire        core_up,
+  input  wire        orphan
 );
 
   localparam [5:0] NODE = 6'h15;
+  localparam [7:0] STATUS = 8'h04;
 
   localparam [1:0] IDLE    = 2'd0;
   localparam [1:0] ACCESS  = 2'd1;
@@ -46,6 +48,19 @@
     .out   ({core_running, ack})
   );
 
+  // No-entry flag of the banks. Its synchronizer has no reset, since it
+  // follows the flag of the core domain whatever the ring domain does.
+  wire orphan_seen;
+
+  lst_sync #(
+    .WIDTH (1)
+  ) u_orphan_sync (
+    .clk   (ring_clk),
+    .rst_n (1'b1),
+    .in    (orphan),
+    .out   (orphan_seen)
+  );
+
   // Take, pass and emit. A stale acknowledge after a ring reset must fall before we take a packet.
   assign take = ring_in_valid && (ring_in_data[63:58] == NODE) && !ring_in_data[56]
               && (state == IDLE) && core_running && !ack;
@@ -94,6 +109,11 @@
     end
   end
 
+  // Bit 1 of a STATUS read carries the no-entry flag
+  wire [11:0] read_word;
+
+  assign read_word = {core_read_data[11:2], core_read_data[1] || (orphan_seen && (index == STATUS)), core_read_data[0]};
+
   // Held packet, without its done bit, which is clear in every packet that we take.
   // Read data is taken while the synchronized acknowledge is high, when the core
   // domain holds it still.
@@ -102,7 +122,7 @@
       packet_head <= ring_in_data[63:57];
       packet_body <= ring_in_data[55:0];
     end else if ((state == ACCESS) && core_running && ack && !write) begin
-      packet_body[31:0] <= {20'd0, core_read_data};
+      packet_body[31:0] <= {20'd0, read_word};
     end
   end
 
