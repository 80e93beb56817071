--- a/rtl/tiac_ring.sv
+++ b/rtl/tiac_ring.sv
@@ -225,7 +225,7 @@
 
       // A word to forward that finds the output taken waits in response,
       // which is free once the response data word has left (skid)
-      if (forward_word && output_busy) begin
+      if (forward_word && state == SEND_DATA) begin
         response <= ring_in_data;
       end
     end
