--- a/rtl/elastic_buf.sv
+++ b/rtl/elastic_buf.sv
@@ -129,7 +129,8 @@
   assign waiting = !release_seen;
   assign running = aligned && !any_fault && !realign_req;
   assign release_now = waiting && (align_count == align_release);
-  assign arrival_now = waiting && head_marker && !arrival_valid;
+  // A lane that misses its release compare still records its marker when it arrives.
+  assign arrival_now = !aligned && head_marker && !arrival_valid;
   assign pop_due = running && (pop_timer == 3'd0);
   assign pop = pop_due && head_visible;
 
