--- a/rtl/tiac_ring.sv
+++ b/rtl/tiac_ring.sv
@@ -113,6 +113,15 @@
     end
   end
 
+  // A word to forward: a header for another node or a response, or the data
+  // word of a forwarded packet
+  logic forward_word;
+  logic skid_valid;
+  logic output_busy;
+
+  assign forward_word = (is_header && !names_node) || (is_data && forward_packet);
+  assign output_busy  = (state == SEND_DATA) || skid_valid;
+
   // ==========================================================================
   // Ring side: request service
   // ==========================================================================
@@ -213,18 +222,36 @@
           state <= IDLE;
         end
       endcase
+
+      // A word to forward that finds the output taken waits in response,
+      // which is free once the response data word has left (skid)
+      if (forward_word && output_busy) begin
+        response <= ring_in_data;
+      end
     end
   end
 
   // ==========================================================================
-  // Ring side: output register
+  // Ring side: skid and output register
   // ==========================================================================
 
+  // The output is taken by the response data word (SEND_DATA) or by a word
+  // waiting in the skid. A word to forward that arrives then is held for
+  // one cycle; the skid empties at the first input cycle that brings no
+  // word to forward, so a forwarded word is delayed by one cycle at most.
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      skid_valid <= 1'b0;
+    end else begin
+      skid_valid <= forward_word && output_busy;
+    end
+  end
+
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       ring_out_valid <= 1'b0;
       ring_out_data  <= '0;
-    end else if (state == SEND_DATA) begin
+    end else if (output_busy) begin
       ring_out_valid <= 1'b1;
       ring_out_data  <= response;
     end else if (is_header && !names_node) begin
--- a/rtl/tiac_seq.sv
+++ b/rtl/tiac_seq.sv
@@ -1023,10 +1023,15 @@
   // LTS word 0 loads the holding register from the newest bank
   assign ring_read = (acc_stage == 3'd1) & acc_lts & ~acc_is_write & (acc_part == 2'd0) & (acc_q != 2'd3);
 
+  // Words 1 and 2 read bits 45:16 alone, which a compute reset clears, so
+  // that they read 0 until the first word-0 read after the reset
   always_ff @(posedge clk) begin
     if (acc_stage == 3'd2 && acc_lts && !acc_is_write && acc_part == 2'd0 && acc_q != 2'd3) begin
       holding <= sram_word[2*int'(acc_q) + int'(acc_bank)];
     end
+    if (rst) begin
+      holding[45:16] <= 30'd0;
+    end
   end
 
   // Commit request and spur start
@@ -1041,6 +1046,15 @@
       if (seq_start || commit_launch) begin
         commit_pending <= 1'b0;
       end
+      // A ring commit whose commit request meets the link up gets no
+      // ctl_commit (commit_ring in tiac_ctl needs link_idle): it is pending
+      // again, and is launched once the link is idle or merged into the next
+      // window update. A window update whose seq_start falls in the last two
+      // cycles of the ring commit carries it already: commit_mode is low in
+      // the cycle after that seq_start, and seq_start is high in its own.
+      if (seq_commit_req && commit_mode && !link_idle && !seq_start) begin
+        commit_pending <= 1'b1;
+      end
       if (spur_busy) begin
         spur_wait <= 1'b0;
       end
