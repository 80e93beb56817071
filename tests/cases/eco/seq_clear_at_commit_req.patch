--- a/rtl/tiac_seq.sv
+++ b/rtl/tiac_seq.sv
@@ -1052,9 +1052,12 @@
       // window update. A window update whose seq_start falls in the last two
       // cycles of the ring commit carries it already: commit_mode is low in
       // the cycle after that seq_start, and seq_start is high in its own.
-      if (seq_commit_req && commit_mode && !link_idle && !seq_start) begin
+      if (commit_launch) begin
         commit_pending <= 1'b1;
       end
+      if (seq_commit_req && link_idle) begin
+        commit_pending <= 1'b0;
+      end
       if (spur_busy) begin
         spur_wait <= 1'b0;
       end
