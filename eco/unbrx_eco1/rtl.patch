--- a/rtl/detector.sv
+++ b/rtl/detector.sv
@@ -473,13 +473,14 @@
       if (push_valid && !queue_full) begin
         queued <= queued + 32'd1;
       end
-      if (push_valid && queue_full) begin
+      // The overrun counts hold at 65,535 rather than wrap, so a slow reader never sees a small count.
+      if (push_valid && queue_full && lost != 16'hFFFF) begin
         lost <= lost + 16'd1;
       end
       if (deciding && masked) begin
         suppressed <= suppressed + 32'd1;
       end
-      if (block_done && detector_enable && phase != IDLE) begin
+      if (block_done && detector_enable && phase != IDLE && skipped != 16'hFFFF) begin
         skipped <= skipped + 16'd1;
       end
     end
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -136,7 +136,7 @@
   // METAL REVISION
   logic [3:0]  metal_revision;
 
-  revision_bit u_revision0 (.value (metal_revision[0]));
+  revision_bit #(.VALUE (1'b1)) u_revision0 (.value (metal_revision[0]));
   revision_bit u_revision1 (.value (metal_revision[1]));
   revision_bit u_revision2 (.value (metal_revision[2]));
   revision_bit u_revision3 (.value (metal_revision[3]));
