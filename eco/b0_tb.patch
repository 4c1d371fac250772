B0 change of the testbench: the prefetch rule in the reference model, and runs of that rule and of the no-entry flag

diff --git a/tb/lst_ref_pkg.sv b/tb/lst_ref_pkg.sv
index 5d5220b..6be6cf6 100644
--- a/tb/lst_ref_pkg.sv
+++ b/tb/lst_ref_pkg.sv
@@ -691,7 +691,8 @@ package lst_ref_pkg;
           end
         end
       end
-      return busy_lines >= WAYS;
+      // B0 leaves a set's last two free ways to loads and stores
+      return busy_lines >= WAYS - 2;
     endfunction
 
     // Earliest transaction that a load or a filled prefetch may have been served by
diff --git a/tb/lst_tb.sv b/tb/lst_tb.sv
index ea1e926..79360c3 100644
--- a/tb/lst_tb.sv
+++ b/tb/lst_tb.sv
@@ -955,6 +955,119 @@ module lst_tb;
     drain(3000);
   endtask
 
+  // Stepping B0: a prefetch allocates only where three or more ways of its set are free
+  task automatic b0_prefetch(int bank);
+    int set = random_range(63);
+    bit [39:0] held[$];
+    bit [39:0] merged;
+    bit [39:0] fetched;
+    request_record record;
+
+    // Six lines in the set: the prefetch completes no-fill, and loads still take the two free ways
+    for (int way = 0; way < 6; way++) begin
+      held.push_back(pick_line(bank, set, -1));
+      hold_line[held[way]] = 1'b1;
+      push(way % STOPS, held[way], OP_LOAD, 8 * (way % STOPS) + way / STOPS);
+    end
+    foreach (held[way]) begin
+      wait_transactions(held[way], 1, 1000);
+    end
+    fetched = pick_line(bank, set, -1);
+    push(1, fetched, OP_PREFETCH, 10);
+    wait_completed(fetched, 1, 500, "prefetch to a set with two free ways did not complete");
+    record = request_of(fetched, OP_PREFETCH, 0);
+    check(record != null && record.nofill && model.transaction_count(fetched) == 0,
+          $sformatf("bank %0d: a prefetch took one of the last two free ways of its set", bank));
+    for (int way = 6; way < WAYS; way++) begin
+      held.push_back(pick_line(bank, set, -1));
+      hold_line[held[way]] = 1'b1;
+      push(2, held[way], OP_LOAD, 16 + way);
+      wait_transactions(held[way], 1, 500);
+    end
+    expect_register(REG_BANK_LINES + bank, WAYS);
+    hold_line.delete();
+    drain(3000);
+
+    // Five lines, one of them with merged loads: a prefetch to the merged line completes no-fill,
+    // and one to a new line finds three free ways and allocates
+    held.delete();
+    merged = pick_line(bank, set, -1);
+    hold_line[merged] = 1'b1;
+    for (int stop = 0; stop < STOPS; stop++) begin
+      push(stop, merged, OP_LOAD, 8 * stop + 1);
+    end
+    for (int way = 0; way < 4; way++) begin
+      held.push_back(pick_line(bank, set, -1));
+      hold_line[held[way]] = 1'b1;
+      push(way, held[way], OP_LOAD, 8 * way + 2);
+    end
+    wait_transactions(merged, 1, 1000);
+    foreach (held[way]) begin
+      wait_transactions(held[way], 1, 1000);
+    end
+    cycles(50);
+    push(3, merged, OP_PREFETCH, 27);
+    wait_completed(merged, 1, 500, "prefetch to a line with merged loads did not complete");
+    record = request_of(merged, OP_PREFETCH, 0);
+    check(record != null && record.nofill, $sformatf("bank %0d: a prefetch to a line in flight allocated", bank));
+    fetched = pick_line(bank, set, -1);
+    push(0, fetched, OP_PREFETCH, 3);
+    wait_transactions(fetched, 1, 500);
+    expect_register(REG_BANK_LINES + bank, 6);
+    hold_line.delete();
+    drain(3000);
+    record = request_of(fetched, OP_PREFETCH, 0);
+    check(record != null && !record.nofill, $sformatf("bank %0d: a prefetch to a set with three free ways did not fill",
+                                                      bank));
+    check(model.transaction_count(merged) == 1, "merged loads took more than one read");
+  endtask
+
+  // Stepping B0: a dropped response sets a sticky flag, read in STATUS bit 1 through two ring_clk
+  // flops. Only a core reset clears it.
+  task automatic b0_orphan_flag();
+    bit [31:0] status;
+    injection_t orphan;
+
+    // This run's dropped responses have set it, and reads leave it set
+    for (int read = 0; read < 2; read++) begin
+      ring_read(REG_STATUS, status);
+      check(status == 32'h7, $sformatf("STATUS %h after dropped responses, expected 7", status));
+    end
+
+    // A ring reset alone leaves it set
+    ring_reset_length = 5;
+    repeat (20) @(posedge ring_clk);
+    ring_read(REG_STATUS, status);
+    check(status == 32'h7, $sformatf("STATUS %h after a ring reset, expected 7", status));
+
+    // A core reset clears it, and one dropped response in any bank sets it again
+    for (int bank = 0; bank < 4; bank++) begin
+      core_reset(40);
+      wait_ready();
+      configure(32'h20, 16, 128);
+      orphan.write = bank[0];
+      orphan.error = 1'b0;
+      orphan.tag = {4'(random_word()), 2'(bank), 6'(random_word()), 1'b0, 3'(random_word())};
+      injections[random_range(3)].push_back(orphan);
+      cycles(300);
+      ring_read(REG_STATUS, status);
+      check(status == 32'h7, $sformatf("STATUS %h after a response dropped in bank %0d, expected 7", status, bank));
+    end
+
+    // Responses that find their entries leave it clear
+    core_reset(40);
+    wait_ready();
+    configure(32'h20, 16, 128);
+    for (int stop = 0; stop < STOPS; stop++) begin
+      for (int index = 0; index < 100; index++) begin
+        push(stop, {random_word(), 8'(random_word())}, random_opcode(50, 40, 10), 8 * stop + index % 8);
+      end
+    end
+    drain(5000);
+    cycles(300);
+    expect_register(REG_STATUS, 32'h5);
+  endtask
+
   // Runs
   task automatic run_workload();
     bit [39:0] base[STOPS];
@@ -1357,6 +1470,11 @@ module lst_tb;
       lane_turns(bank);
       admission_turns(bank);
     end
+
+    // B0 prefetch rule
+    for (int bank = 0; bank < 4; bank++) begin
+      b0_prefetch(bank);
+    end
   endtask
 
   // Every port fills its share of the retry queue with loads asleep in a held full set and with
@@ -2011,6 +2129,9 @@ module lst_tb;
 
     // A store that waits for its credit, and a core reset with the walk engines stalled
     credit_turns();
+
+    // B0 no-entry flag
+    b0_orphan_flag();
     walk_reset();
 
     // Stores that keep one RwD credit busy
