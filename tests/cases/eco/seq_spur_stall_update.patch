--- a/rtl/tiac_seq.sv
+++ b/rtl/tiac_seq.sv
@@ -1139,7 +1139,7 @@
 
   logic [2:0] spur_select;
 
-  assign sp_rd_gnt = sp_rd_req & ~lts_read & ~ring_read;
+  assign sp_rd_gnt = sp_rd_req & ~lts_read & ~ring_read & ~update_on;
 
   always_comb begin
     sram_ren   = 6'b000000;
