--- a/rtl/fsa_deskew.sv
+++ b/rtl/fsa_deskew.sv
@@ -83,9 +83,13 @@
       if (!aligned) begin
         if (all_frame) begin
           pop_next = pop_next | group;
-          take_next = group;
-          aligned_next = 1'b1;
           stopped_next = 1'b1;
+          // markers met above the resume level are dropped, so that the group starts from
+          // drained buffers at the next marker and keeps its margin for skew and wander
+          if (min_fill <= FILL_RESUME) begin
+            take_next = group;
+            aligned_next = 1'b1;
+          end
         end else begin
           pop_next = pop_next | (group & frame_head & early);
         end
