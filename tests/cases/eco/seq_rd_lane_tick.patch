--- a/rtl/tiac_seq.sv
+++ b/rtl/tiac_seq.sv
@@ -313,11 +313,7 @@
   assign bcast_sub     = active & (tick >= T_BCAST_SUB) & (tick < T_BCAST_SUB + 7'd32);
   assign bcast_round   = active & (tick >= T_BCAST_ROUND) & (tick < T_BCAST_ROUND + 7'd32);
 
-  // The totals pass adds the lanes that rd_lane selects in the seq_start
-  // cycle and at ticks 1 to 3. A window update that restarts a running ring
-  // commit finds tick at 44 to 80 in its seq_start cycle, so the select
-  // reads lane 0 there, as it does from idle.
-  assign rd_lane  = seq_start ? 2'd0 : tick[1:0];
+  assign rd_lane  = tick[1:0];
 
   // Totals pass, decoded one cycle ahead
   // Each flop takes its decode of the counter's next state, so it equals the
