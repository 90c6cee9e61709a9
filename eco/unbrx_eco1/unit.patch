--- a/tests/unit/detector_tb.sv
+++ b/tests/unit/detector_tb.sv
@@ -147,6 +147,7 @@
   int          model_suppressed = 0;
   int          model_lost = 0;
   int          model_skipped = 0;
+  localparam int COUNT_TOP = 65535;     // both overrun counts hold here
   int          model_flagged = 0;
   int          model_stages = 9;
   int          model_ties = 0;
@@ -293,7 +294,7 @@
         if (model_masked(k)) begin
           model_suppressed++;
         end else if (model_count == 64) begin
-          model_lost++;
+          model_lost += int'(model_lost < COUNT_TOP);
         end else begin
           model_queue_bin[model_count]   = k;
           model_queue_block[model_count] = block_number;
@@ -479,6 +480,102 @@
     end
   end
 
+  // OVERRUN COUNTS
+  // Equal impulses half a block apart put power in every even bin and none in
+  // the odd ones, so at K = 1 and floor 0 every block flags the 256 even bins.
+  // Nothing is popped: the first block queues bins 0 to 126, and every block
+  // after it finds them in the pending mask and loses the other 192. While a
+  // block is analysed, a block end every other cycle is skipped. Both counts
+  // run from zero past 65,535: the skipped count to 65,000, the lost count to
+  // the top, the skipped count on to the top, and after a reset the skipped
+  // count to the top again while the lost count climbs.
+  int overrun_block = 0;
+
+  task automatic overrun_pass(input int skips, input string label);
+    int announced = 0;
+    int wrong = 0;
+
+    complete_block(overrun_block);
+    model_block(overrun_block);
+    overrun_block++;
+    while (announced < skips) begin
+      @(negedge clock);
+      if (!analysing) begin
+        break;
+      end
+      sample_count  = 32'((overrun_block + 1) * 512);
+      block_done    = 1'b1;
+      model_skipped += int'(model_skipped < COUNT_TOP);
+      overrun_block++;
+      announced++;
+      @(negedge clock);
+      block_done = 1'b0;
+      if (skipped !== 16'(model_skipped) && wrong++ == 0) begin
+        fail($sformatf("%s: skipped count %0d, model %0d", label, skipped, model_skipped));
+      end
+    end
+    wait_blocks(model_blocks);
+    repeat (20) @(negedge clock);
+    check_counters(label);
+  endtask
+
+  task automatic run_overrun();
+    int top_blocks;
+
+    $display("overrun: impulse blocks at K = 1 and floor 0, nothing popped");
+    for (int n = 0; n < 512; n++) begin
+      block_words[n] = n % 256 == 0 ? {8'h00, 8'd64, 8'h00, 8'd64} : 32'h0;
+    end
+    factor          = 8'd1;
+    floor           = 24'd0;
+    detector_enable = 1'b1;
+
+    while (model_skipped < 65000 && errors == 0) begin
+      overrun_pass(65000 - model_skipped, "skipped count below the top");
+    end
+    check_memory("impulse block");
+    $display("  %0d blocks analysed, %0d skipped, %0d lost", blocks, skipped, lost);
+
+    top_blocks = 0;
+    while ((top_blocks == 0 || model_blocks < top_blocks + 3) && errors == 0) begin
+      overrun_pass(0, "lost count");
+      if (top_blocks == 0 && model_lost == COUNT_TOP) begin
+        top_blocks = model_blocks;
+      end
+    end
+    $display("  lost count at %0d since analysed block %0d, %0d blocks analysed", lost, top_blocks, blocks);
+
+    overrun_pass(3000, "skipped count with the lost count held");
+    $display("  3,000 more blocks skipped: skipped count at %0d, lost count at %0d", skipped, lost);
+
+    // A core reset clears both counts
+    @(negedge clock);
+    reset_n = 1'b0;
+    @(negedge clock);
+    reset_n          = 1'b1;
+    model_count      = 0;
+    model_blocks     = 0;
+    model_queued     = 0;
+    model_suppressed = 0;
+    model_lost       = 0;
+    model_skipped    = 0;
+    check_counters("after a core reset");
+    while (model_skipped < COUNT_TOP && errors == 0) begin
+      overrun_pass(COUNT_TOP + 1 - model_skipped, "skipped count to the top");
+    end
+    overrun_pass(1000, "lost count with the skipped count held");
+    overrun_pass(0, "lost count with the skipped count held");
+    $display("  after a core reset: skipped count at %0d, lost count at %0d, %0d blocks analysed", skipped, lost,
+             blocks);
+
+    // The queue still holds the first block's bins in order, and fills again once emptied
+    pop_entries(model_count);
+    check_counters("queue emptied");
+    overrun_pass(0, "queue filled again");
+    check_memory("last impulse block");
+    $display("  %0d queued, %0d suppressed, %0d lost, %0d skipped", queued, suppressed, lost, skipped);
+  endtask
+
   // SEQUENCE
   // Each scenario completes one block; the numbers below are the block, the tone bins, amplitude and noise.
   localparam int SCENARIOS = 9;
@@ -507,6 +604,16 @@
     reset_n = 1'b1;
     repeat (3) @(negedge clock);
 
+    if ($test$plusargs("overrun")) begin
+      run_overrun();
+      if (errors == 0) begin
+        $display("BENCH PASS");
+      end else begin
+        $error("BENCH FAIL %0d errors", errors);
+      end
+      $finish;
+    end
+
     // Test writes fill every byte with a pattern, so the first analysed block must overwrite all of it.
     for (int k = 0; k < 512; k++) begin
       model_word[k] = {8'hA5 ^ 8'(k), 24'hC3C3C3 ^ 24'(k * 7919)};
@@ -579,7 +686,7 @@
         1: begin
           repeat (3000) @(negedge clock);
           announce_block(8);
-          model_skipped++;
+          model_skipped += int'(model_skipped < COUNT_TOP);
         end
         4: begin
           repeat (1000) @(negedge clock);
@@ -653,7 +760,11 @@
   end
 
   initial begin
-    #20ms;
+    if ($test$plusargs("overrun")) begin
+      #100ms;
+    end else begin
+      #20ms;
+    end
     $error("BENCH FAIL watchdog");
     $finish;
   end
--- a/tests/unit/reg_port_tb.sv
+++ b/tests/unit/reg_port_tb.sv
@@ -433,7 +433,7 @@
   endtask
 
   task automatic check_status();
-    expect_read(16'h00, {16'h5542, 12'd0, 4'(HYPOTHESES)});
+    expect_read(16'h00, {16'h5542, 8'd0, 4'd1, 4'(HYPOTHESES)});   // METAL_REVISION 1
     expect_read(16'h02, {5'd0, raw_count, 15'd0, raw_busy});
     expect_read(16'h03, {4'd0, raw_words, 14'd0, raw_done, raw_busy});
     expect_read(16'h04, {16'd0, lane_aligned, lane_skew_error, lane_overflow, lane_present});
