--- a/rtl/tiac_ring.sv
+++ b/rtl/tiac_ring.sv
@@ -85,6 +85,35 @@
   );
 
   // ==========================================================================
+  // Resets of the crossings' source registers
+  // ==========================================================================
+
+  // ring_rst and rst are asserted asynchronously (tiac_rst_sync clears its
+  // flops at once), so as a synchronous reset they could reach the bits of
+  // a register that the other domain reads at different edges. Those
+  // registers (req_ring, settings_ring and toggle_ring; ack_compute and
+  // read_compute, with the access registers that share their block) take
+  // ring_rst_cross and rst_cross instead: the reset ANDed with its copy
+  // registered once more in the same domain. Each asserts one edge after
+  // the reset, from a register of its own clock, and releases with it,
+  // where tiac_rst_sync releases the reset at an edge of that clock.
+  logic ring_rst_q;
+  logic rst_q;
+  logic ring_rst_cross;
+  logic rst_cross;
+
+  always_ff @(posedge ring_clk) begin
+    ring_rst_q <= ring_rst;
+  end
+
+  always_ff @(posedge clk) begin
+    rst_q <= rst;
+  end
+
+  assign ring_rst_cross = ring_rst & ring_rst_q;
+  assign rst_cross      = rst & rst_q;
+
+  // ==========================================================================
   // Ring side: word tracking and forwarding
   // ==========================================================================
 
@@ -113,6 +142,15 @@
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
@@ -156,7 +194,6 @@
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       state    <= IDLE;
-      req_ring <= 1'b0;
       response <= '0;
       ctrl     <= CTRL_RESET;
       step     <= STEP_RESET;
@@ -213,18 +250,40 @@
           state <= IDLE;
         end
       endcase
+
+      // A word to forward that finds the output taken waits in response,
+      // which is free once the response data word has left (skid)
+      if (forward_word && output_busy) begin
+        response <= ring_in_data;
+      end
+    end
+    // A request crosses to the compute side: cleared by the registered reset
+    if (ring_rst_cross) begin
+      req_ring <= 1'b0;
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
@@ -251,7 +310,7 @@
   logic [SET_W-1:0] settings_ring;
 
   always_ff @(posedge ring_clk) begin
-    if (ring_rst) begin
+    if (ring_rst_cross) begin
       settings_ring <= SET_RESET;
       toggle_ring   <= 1'b0;
     end else if (toggle_back == toggle_ring) begin
@@ -266,6 +325,8 @@
 
   // In reset the side follows the toggle without taking the snapshot, so
   // after reset it takes only a snapshot launched after its last look.
+  // toggle_compute, which crosses back, takes toggle_seen in and out of
+  // reset, so the reset does not decide its next value.
   logic [SET_W-1:0] settings_compute;
 
   always_ff @(posedge clk) begin
@@ -300,7 +361,7 @@
   logic withdrawn;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst_cross) begin
       acc_req     <= 1'b0;
       withdrawn   <= 1'b0;
       ack_compute <= req_seen;
--- a/rtl/tiac_seq.sv
+++ b/rtl/tiac_seq.sv
@@ -313,7 +313,11 @@
   assign bcast_sub     = active & (tick >= T_BCAST_SUB) & (tick < T_BCAST_SUB + 7'd32);
   assign bcast_round   = active & (tick >= T_BCAST_ROUND) & (tick < T_BCAST_ROUND + 7'd32);
 
-  assign rd_lane  = tick[1:0];
+  // The totals pass adds the lanes that rd_lane selects in the seq_start
+  // cycle and at ticks 1 to 3. A window update that restarts a running ring
+  // commit finds tick at 44 to 80 in its seq_start cycle, so the select
+  // reads lane 0 there, as it does from idle.
+  assign rd_lane  = seq_start ? 2'd0 : tick[1:0];
 
   // Totals pass, decoded one cycle ahead
   // Each flop takes its decode of the counter's next state, so it equals the
@@ -1023,10 +1027,15 @@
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
@@ -1041,6 +1050,15 @@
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
--- a/rtl/tiac_top.sv
+++ b/rtl/tiac_top.sv
@@ -417,7 +417,9 @@
 
   assign cor_valid = q_valid[4];
 
-  tiac_tile u_tile_0 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_0 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd0),
@@ -447,7 +449,9 @@
     .scan_out   (scan_out[3:0])
   );
 
-  tiac_tile u_tile_1 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_1 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd1),
@@ -477,7 +481,9 @@
     .scan_out   (scan_out[7:4])
   );
 
-  tiac_tile u_tile_2 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_2 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd2),
@@ -507,7 +513,9 @@
     .scan_out   (scan_out[11:8])
   );
 
-  tiac_tile u_tile_3 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_3 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd3),
@@ -537,7 +545,9 @@
     .scan_out   (scan_out[15:12])
   );
 
-  tiac_tile u_tile_4 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_4 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd4),
@@ -567,7 +577,9 @@
     .scan_out   (scan_out[19:16])
   );
 
-  tiac_tile u_tile_5 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_5 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd5),
@@ -597,7 +609,9 @@
     .scan_out   (scan_out[23:20])
   );
 
-  tiac_tile u_tile_6 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_6 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd6),
@@ -627,7 +641,9 @@
     .scan_out   (scan_out[27:24])
   );
 
-  tiac_tile u_tile_7 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_7 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd7),
