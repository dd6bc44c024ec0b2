--- a/rtl/itm_frame_timing.sv
+++ b/rtl/itm_frame_timing.sv
@@ -133,10 +133,10 @@
             replay_first <= 1'b0;
             replay_done <= 1'b0;
         end else begin
-            if (frame_end && !current_first) begin
-                replay_armed <= 1'b1;
-            end else if (line_start || replay_begin) begin
+            if (line_start || replay_begin) begin
                 replay_armed <= 1'b0;
+            end else if (frame_end && !current_first) begin
+                replay_armed <= 1'b1;
             end
             replay_valid <= replay_begin || (replay_pair && !replay_last);
             replay_first <= replay_begin;
