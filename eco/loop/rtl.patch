diff --git a/rtl/lane/freq_estimator.sv b/rtl/lane/freq_estimator.sv
index 735b3a2..2283bea 100644
--- a/rtl/lane/freq_estimator.sv
+++ b/rtl/lane/freq_estimator.sv
@@ -157,20 +157,25 @@ module freq_estimator (
     .out_valid (angle_word_valid)
   );
 
-  // Filter the loop, f(b) = f(b-1) + ((f_raw - f(b-1)) >>> 2)
+  // Filter the loop, f(b) = f(b-1) + (sext14((f_raw - f(b-1)) mod 16384) >>> 2)
+  // The error is taken on the 90-degree branch nearest the estimate, so f
+  // follows an offset at the edge of the range, where f_raw falls on either
+  // side of it from block to block, and may pass plus or minus 8192.
   // Form the step on the last word of the block and apply it on the next
   // valid word. The estimate then changes in word time, so a gap in the
   // traffic cannot let it overtake the word that the accumulator loads it on.
   logic signed [13:0] raw_estimate;
-  logic signed [13:0] filter_step;
+  logic signed [13:0] loop_error;
+  logic signed [11:0] filter_step;
   logic               step_pending;
   logic signed [15:0] filtered;
 
   assign raw_estimate = angle;
+  assign loop_error = raw_estimate - filtered[13:0];
 
   always_ff @(posedge core_clk) begin
     if (angle_valid) begin
-      filter_step <= 14'((16'(raw_estimate) - filtered) >>> 2);
+      filter_step <= 12'(loop_error >>> 2);
     end
   end
 
