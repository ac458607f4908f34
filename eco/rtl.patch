--- a/rtl/cgra_array_control.v
+++ b/rtl/cgra_array_control.v
@@ -210,6 +210,7 @@
     end
 
     // Kernel end, once the last word is collected and the output has taken it
+    // A START drops the previous kernel's pending end, and no done leaves in the START's own cycle.
     reg ended;
 
     always @(posedge clk) begin
@@ -217,8 +218,8 @@
             ended <= 1'b0;
             done_set <= 1'b0;
         end else begin
-            done_set <= ended & output_idle;
-            if (kernel_start | (ended & output_idle)) begin
+            done_set <= ended & output_idle & !start;
+            if (start | (ended & output_idle)) begin
                 ended <= 1'b0;
             end else if (last_pipe[RESULT_STAGES]) begin
                 ended <= 1'b1;
--- a/rtl/cgra_register_map.v
+++ b/rtl/cgra_register_map.v
@@ -250,8 +250,10 @@
     end
 
     // Sticky status bits set by the array, cleared by writing 1
-    // A set in the same cycle as the clearing write wins.
+    // A set in the same cycle as the clearing write wins. A done that meets a START, in the cycle of its
+    // decode or the next, is the previous kernel's and is dropped, so that done belongs to the new kernel.
     wire status_clear = (state == DECODE) & command_write & is_status;
+    wire done_kept = done_set & !start_accepted & !start;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -259,7 +261,7 @@
             window_error <= 1'b0;
             lane_conflict <= 1'b0;
         end else begin
-            done <= (done & !(status_clear & command_data[2]) & !start_accepted) | done_set;
+            done <= (done & !(status_clear & command_data[2]) & !start_accepted) | done_kept;
             window_error <= (window_error & !(status_clear & command_data[3])) | window_error_set;
             lane_conflict <= (lane_conflict & !(status_clear & command_data[4])) | lane_conflict_set;
         end
