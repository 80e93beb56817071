--- a/rtl/tiac_ring.sv
+++ b/rtl/tiac_ring.sv
@@ -120,7 +120,7 @@
   logic output_busy;
 
   assign forward_word = (is_header && !names_node) || (is_data && forward_packet);
-  assign output_busy  = (state == SEND_DATA) || skid_valid;
+  assign output_busy  = (state == SEND_DATA);
 
   // ==========================================================================
   // Ring side: request service
