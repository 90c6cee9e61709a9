--- a/tb/unbrx_tb.sv
+++ b/tb/unbrx_tb.sv
@@ -321,7 +321,7 @@
 
     read_register(CAPABILITY, value);
     hypotheses = int'(value[3:0]);
-    if (value[31:16] !== 16'h5542 || !(hypotheses inside {1, 2, 4})) begin
+    if (value[31:4] !== 28'h5542_001 || !(hypotheses inside {1, 2, 4})) begin
       fail($sformatf("CAPABILITY reads 0x%08h", value));
     end
   endtask
@@ -1061,7 +1061,7 @@
     write_register(RAW_CONTROL, 32'h0123_0000);
 
     access_through_reset(1'b0, CAPABILITY, 32'h0, value);
-    if (value[31:16] !== 16'h5542 || !(value[15:0] inside {16'h1, 16'h2, 16'h4})) begin
+    if (value[31:16] !== 16'h5542 || !(value[15:0] inside {16'h11, 16'h12, 16'h14})) begin
       fail($sformatf("read raised during the core reset returns 0x%08h", value));
     end
     expect_register(BUFFER_SAMPLE, 32'h0, 32'hFFFF_FFFF, "BUFFER_SAMPLE restarts");
@@ -1293,7 +1293,7 @@
 
     watchdog_cycles = 150000;
     table_entries = '{
-      '{CAPABILITY,        32'h5542_0000, 32'h0},
+      '{CAPABILITY,        32'h5542_0010, 32'h0},
       '{CONTROL,           32'h0000_0A0F, 32'h0000_0F0F},
       '{RAW_CONTROL,       32'h05FF_0000, 32'h07FF_0000},
       '{RAW_STATUS,        32'h0,         32'h0},
@@ -1328,7 +1328,7 @@
     read_hypotheses();
     foreach (table_entries[i]) begin
       if (table_entries[i].address == CAPABILITY) begin
-        expect_register(CAPABILITY, 32'h5542_0000 | hypotheses, 32'hFFFF_FFFF, "CAPABILITY");
+        expect_register(CAPABILITY, 32'h5542_0010 | hypotheses, 32'hFFFF_FFFF, "CAPABILITY");
       end else if (table_entries[i].address != BUFFER_APPEND) begin
         expect_register(table_entries[i].address, table_entries[i].reset_value, 32'hFFFF_FFFF, "reset value");
       end
@@ -1352,7 +1352,7 @@
       end else if (table_entries[i].address != BUFFER_APPEND && table_entries[i].address != LANE_STATUS) begin
         write_register(table_entries[i].address, 32'hFFFF_FFFF);
         expect_register(table_entries[i].address,
-                        table_entries[i].address == CAPABILITY ? 32'h5542_0000 | hypotheses :
+                        table_entries[i].address == CAPABILITY ? 32'h5542_0010 | hypotheses :
                         table_entries[i].reset_value, 32'hFFFF_FFFF, "write to a read-only register ignored");
       end
     end
@@ -1418,7 +1418,7 @@
       $display("regport: held-input check fired on the deliberate early request");
     end
     expected_hold_violations = 1;
-    expect_register(CAPABILITY, 32'h5542_0000 | hypotheses, 32'hFFFF_FFFF, "port still answers after it");
+    expect_register(CAPABILITY, 32'h5542_0010 | hypotheses, 32'hFFFF_FFFF, "port still answers after it");
 
     // Sticky lane errors, write 1 to clear. Lane 3 runs 12 words late, which
     // is a skew error. Then lane 2 alone runs at 66 MHz, faster than the
@@ -2299,6 +2299,100 @@
     $display("search: bin %0d, threshold %0d, %0d tones", search_bin, threshold, tones);
   endtask
 
+  // TEST: OVERRUN
+  // Equal impulses half a block apart put power in every even bin and none in
+  // the odd ones, so at K = 1 and floor 0 each block flags 256 bins. With the
+  // engine off, block 0 queues bins 0 to 126 and every block loses 192, those
+  // 64 bins being masked after block 0. The lost count reaches 65,535 in block
+  // 341, but a block takes about 16,500 cycles, so the run stops after 12
+  // unless +blocks= asks for more (6 at least, for the admission drops at the
+  // end). The last word of each block waits for the detector, so no block is
+  // skipped but the one skipped on purpose.
+  function automatic int lost_after(input int blocks);
+    return 192 * blocks > 65535 ? 65535 : 192 * blocks;
+  endfunction
+
+  // Every word of the block but its last, which is zero
+  task automatic append_impulses();
+    logic [31:0] impulse;
+
+    impulse = {8'h00, 8'd64, 8'h00, 8'd64};
+    append(impulse);
+    append_zeros(255);
+    append(impulse);
+    append_zeros(254);
+  endtask
+
+  task automatic expect_detector(input int blocks, input int queued, input int suppressed, input int skipped,
+                                 input string what);
+    expect_register(DETECT_BLOCKS, blocks, 32'hFFFF_FFFF, $sformatf("%s: DETECT_BLOCKS", what));
+    expect_register(DETECT_QUEUED, queued, 32'hFFFF_FFFF, $sformatf("%s: DETECT_QUEUED", what));
+    expect_register(DETECT_SUPPRESSED, suppressed, 32'hFFFF_FFFF, $sformatf("%s: DETECT_SUPPRESSED", what));
+    expect_register(DETECT_OVERRUN, {16'(skipped), 16'(lost_after(blocks))}, 32'hFFFF_FFFF,
+                    $sformatf("%s: DETECT_OVERRUN", what));
+    expect_register(DETECT_QUEUE, 32'd64, 32'h7F, $sformatf("%s: DETECT_QUEUE", what));
+  endtask
+
+  task automatic test_overrun();
+    int blocks;
+    int failed_before;
+
+    if (!$value$plusargs("blocks=%d", blocks)) begin
+      blocks = 12;
+    end
+    if (blocks < 6) begin
+      fail($sformatf("+blocks=%0d is under 6", blocks));
+      return;
+    end
+    watchdog_cycles = 25000 * blocks + 200000;
+    read_hypotheses();
+    write_register(CONTROL, UNITS_OFF);
+    write_register(DETECT_FACTOR, 32'd1);
+    write_register(DETECT_FLOOR, 32'd0);
+    expect_register(DETECT_OVERRUN, 32'h0, 32'hFFFF_FFFF, "DETECT_OVERRUN after reset");
+    write_register(CONTROL, UNITS_OFF | DETECTOR_ON);
+
+    // Lost detections, up to the first block that differs
+    failed_before = failures;
+    for (int block = 0; block < blocks && failures == failed_before; block++) begin
+      append_impulses();
+      if (block > 0) begin
+        wait_register(DETECT_BLOCKS, 32'hFFFF_FFFF, block, 40000, "detector analyses the block");
+        expect_detector(block, 64, 64 * (block - 1), 0, $sformatf("block %0d", block - 1));
+      end
+      append(32'h0);
+    end
+    if (failures != failed_before) begin
+      return;
+    end
+    wait_register(DETECT_BLOCKS, 32'hFFFF_FFFF, blocks, 40000, "detector analyses the block");
+    expect_detector(blocks, 64, 64 * (blocks - 1), 0, $sformatf("block %0d", blocks - 1));
+    $display("overrun: %0d blocks, lost count %0d", blocks, lost_after(blocks));
+
+    // A block that ends while the detector is busy counts in bits 31:16 alone
+    for (int block = 0; block < 2; block++) begin
+      append_impulses();
+      append(32'h0);
+    end
+    wait_register(DETECT_BLOCKS, 32'hFFFF_FFFF, blocks + 1, 40000, "detector analyses the first block");
+    expect_detector(blocks + 1, 64, 64 * blocks, 1, "second block skipped");
+
+    // The queue empties and fills again. Its entries are long past their
+    // admission limit, so the engine drops all 64.
+    clear_contexts();
+    write_register(CONTROL, UNITS_OFF | ENGINE_ON);
+    wait_register(DETECT_QUEUE, 32'h7F, 32'h0, 20000, "queue emptied by the engine");
+    wait_units_idle(0, 1'b0);
+    write_register(CONTROL, UNITS_OFF);
+    expect_register(ENGINE_DROPPED, 32'd64, 32'hFFFF_FFFF, "queue entries refused by window admission");
+    expect_register(ENGINE_SEARCHES, 32'h0, 32'hFFFF_FFFF, "no search of a refused entry");
+    write_register(CONTROL, UNITS_OFF | DETECTOR_ON);
+    append_impulses();
+    append(32'h0);
+    wait_register(DETECT_BLOCKS, 32'hFFFF_FFFF, blocks + 2, 40000, "detector analyses the block");
+    expect_detector(blocks + 2, 128, 64 * blocks, 1, "queue filled again");
+  endtask
+
   // RUN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2330,7 +2424,7 @@
 
     // Runs that load the buffer through the register port stop the lane
     // clocks, which roughly halves their simulation time.
-    if (test_name inside {"detector", "admission", "frames", "workload", "search"}) begin
+    if (test_name inside {"detector", "admission", "frames", "workload", "search", "overrun"}) begin
       lane_clocks_on = 1'b0;
     end
 
@@ -2346,6 +2440,7 @@
       "frames":      test_frames();
       "workload":    test_workload();
       "search":      test_search();
+      "overrun":     test_overrun();
       default:       fail($sformatf("unknown test '%s'", test_name));
     endcase
 
