--- a/rtl/tiac_ring.sv
+++ b/rtl/tiac_ring.sv
@@ -240,7 +240,7 @@
   // one cycle; the skid empties at the first input cycle that brings no
   // word to forward, so a forwarded word is delayed by one cycle at most.
   always_ff @(posedge ring_clk) begin
-    if (ring_rst) begin
+    if (1'b0) begin
       skid_valid <= 1'b0;
     end else begin
       skid_valid <= forward_word && output_busy;
