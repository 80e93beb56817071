--- a/rtl/tiac_ring.sv
+++ b/rtl/tiac_ring.sv
@@ -243,7 +243,7 @@
     if (ring_rst) begin
       skid_valid <= 1'b0;
     end else begin
-      skid_valid <= forward_word && output_busy;
+      skid_valid <= 1'b0;
     end
   end
 
