B0 change of the bank: the prefetch rule in the allocate term, and the no-entry flag on spare_out[0]

--- a/rtl/lst_bank.v
+++ b/rtl/lst_bank.v
@@ -36,9 +36,8 @@
   output wire [3:0]   spare_out
 );
 
-  // Scan is inserted by the flow, and the spare outputs wait for an ECO
+  // Scan is inserted by the flow. Spare output 0 carries the dropped-response flag.
   assign scan_out  = 4'd0;
-  assign spare_out = 4'd0;
 
   // Reset and input registers
   reg         rst_q;
@@ -156,6 +155,7 @@
   wire         nofill_push;
   wire [24:0]  nofill_push_data;
   wire [11:0]  lines;
+  wire         resp_dropped;
   wire [4:0]   occupancy;
 
   lst_bank_lookup #(
@@ -215,9 +215,23 @@
     .nofill_free         (nofill_free),
     .nofill_push         (nofill_push),
     .nofill_push_data    (nofill_push_data),
-    .lines               (lines)
+    .lines               (lines),
+    .resp_dropped        (resp_dropped)
   );
 
+  // Dropped-response flag, cleared only by reset
+  reg orphan_flag;
+
+  always @(posedge clk) begin
+    if (!rst_q) begin
+      orphan_flag <= 1'b0;
+    end else if (resp_dropped) begin
+      orphan_flag <= 1'b1;
+    end
+  end
+
+  assign spare_out = {3'd0, orphan_flag};
+
   // Retry queue
   lst_bank_retry u_retry (
     .clk              (clk),
--- a/rtl/lst_bank_lookup.v
+++ b/rtl/lst_bank_lookup.v
@@ -71,7 +71,8 @@
   output wire          nofill_push,
   output wire [24:0]   nofill_push_data,
 
-  output reg  [11:0]   lines
+  output reg  [11:0]   lines,
+  output wire          resp_dropped
 );
 
   // Bundle fields: set 80:75, wbuf 74:65, id 64:49, stop 48:47, core 46:42,
@@ -412,7 +413,22 @@
                         || (line_same_l3 && l3_retry && (l1_new || l3_woken));
   assign readable     = any_hit && !hit_write && !hit_waiting;
 
-  assign l1_allocate = l1_request && !l1_order && !any_hit && any_free && l1_record_ok;
+  // A prefetch leaves a set's last two free ways to loads and stores
+  wire [3:0] free_terms [0:WAYS];
+  wire       fetch_room;
+
+  assign free_terms[0] = 4'd0;
+
+  generate
+    for (way = 0; way < WAYS; way = way + 1) begin : gen_free_count
+      assign free_terms[way + 1] = free_terms[way] + {3'd0, free[way]};
+    end
+  endgenerate
+
+  assign fetch_room = (free_terms[WAYS] >= 4'd3);
+
+  assign l1_allocate = l1_request && !l1_order && !any_hit && any_free && l1_record_ok
+                       && (!l1_fetch || fetch_room);
 
   assign joining      = l1_request && !l1_order && l1_load && readable && l1_record_ok;
   assign set_waiting  = l1_request && !l1_order && l1_store && readable;
@@ -558,9 +574,10 @@
   assign resleep_awake    = l2_awake;
   assign release_slot     = l2_slot & {16{l2_woken && !l2_retry}};
 
-  // L2: responses
+  // L2: responses. One that found no valid entry of its state is dropped.
   assign walk_push      = l2_resp_hit;
   assign walk_push_data = {l2_error, l2_head};
+  assign resp_dropped   = l2_resp && !l2_resp_hit;
 
   // Wake-ups of cause line and set, in the response lookup's own L1 cycle
   assign wake_set_valid = resp_hit;
