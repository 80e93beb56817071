--- a/rtl/tiac_ring.sv
+++ b/rtl/tiac_ring.sv
@@ -7,6 +7,8 @@
   input  logic         clk,
   input  logic         ring_rst,
   input  logic         rst,
+  input  logic         ring_rst_cross,
+  input  logic         rst_cross,
   input  logic [1:0]   ring_node_id,
   input  logic         ring_in_valid,
   input  logic [15:0]  ring_in_data,
@@ -85,6 +87,21 @@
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
+  // ring_rst_cross and rst_cross instead: each comes from one register of
+  // its own clock without an asynchronous clear (tiac_rst_sync, rst_n_cross),
+  // so it asserts at an edge, one edge after the reset, and every bit of
+  // such a register takes it at the same edge. rst_cross releases at the
+  // same edge as rst, ring_rst_cross one ring_clk edge after ring_rst.
+
+  // ==========================================================================
   // Ring side: word tracking and forwarding
   // ==========================================================================
 
@@ -113,6 +130,15 @@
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
@@ -156,7 +182,6 @@
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       state    <= IDLE;
-      req_ring <= 1'b0;
       response <= '0;
       ctrl     <= CTRL_RESET;
       step     <= STEP_RESET;
@@ -213,18 +238,40 @@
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
@@ -251,7 +298,7 @@
   logic [SET_W-1:0] settings_ring;
 
   always_ff @(posedge ring_clk) begin
-    if (ring_rst) begin
+    if (ring_rst_cross) begin
       settings_ring <= SET_RESET;
       toggle_ring   <= 1'b0;
     end else if (toggle_back == toggle_ring) begin
@@ -266,6 +313,8 @@
 
   // In reset the side follows the toggle without taking the snapshot, so
   // after reset it takes only a snapshot launched after its last look.
+  // toggle_compute, which crosses back, takes toggle_seen in and out of
+  // reset, so the reset does not decide its next value.
   logic [SET_W-1:0] settings_compute;
 
   always_ff @(posedge clk) begin
@@ -300,7 +349,7 @@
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
@@ -90,15 +90,20 @@
   logic       rst_feed;
   logic       rst_seq;
   logic       rst_spur;
+  logic       rst_n_cross;
+  logic       ring_rst_n_cross;
+  logic       rst_cross;
+  logic       ring_rst_cross;
 
   // Copies of the compute reset: tiles, time base and ring node; feeders;
   // sequencer; spur monitor
   tiac_rst_sync #(
     .COPIES (4)
   ) u_rst_sync (
-    .clk    (clk_free),
-    .arst_n (rst_n),
-    .rst_n  (rst_n_copies)
+    .clk         (clk_free),
+    .arst_n      (rst_n),
+    .rst_n       (rst_n_copies),
+    .rst_n_cross (rst_n_cross)
   );
 
   assign rst_n_sync = rst_n_copies[0];
@@ -107,14 +112,19 @@
   assign rst_spur   = !rst_n_copies[3];
 
   tiac_rst_sync u_ring_rst_sync (
-    .clk    (ring_clk_free),
-    .arst_n (ring_rst_n),
-    .rst_n  (ring_rst_n_sync)
+    .clk         (ring_clk_free),
+    .arst_n      (ring_rst_n),
+    .rst_n       (ring_rst_n_sync),
+    .rst_n_cross (ring_rst_n_cross)
   );
 
   assign rst      = !rst_n_sync;
   assign ring_rst = !ring_rst_n_sync;
 
+  // Resets of the ring node's crossing source registers (tiac_ring)
+  assign rst_cross      = !rst_n_cross;
+  assign ring_rst_cross = !ring_rst_n_cross;
+
   // ==========================================================================
   // Feeders
   // ==========================================================================
@@ -224,6 +234,8 @@
     .clk            (clk_free),
     .ring_rst       (ring_rst),
     .rst            (rst),
+    .ring_rst_cross (ring_rst_cross),
+    .rst_cross      (rst_cross),
     .ring_node_id   (ring_node_id),
     .ring_in_valid  (ring_in_valid),
     .ring_in_data   (ring_in_data),
@@ -417,7 +429,9 @@
 
   assign cor_valid = q_valid[4];
 
-  tiac_tile u_tile_0 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_0 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd0),
@@ -447,7 +461,9 @@
     .scan_out   (scan_out[3:0])
   );
 
-  tiac_tile u_tile_1 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_1 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd1),
@@ -477,7 +493,9 @@
     .scan_out   (scan_out[7:4])
   );
 
-  tiac_tile u_tile_2 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_2 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd2),
@@ -507,7 +525,9 @@
     .scan_out   (scan_out[11:8])
   );
 
-  tiac_tile u_tile_3 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_3 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd3),
@@ -537,7 +557,9 @@
     .scan_out   (scan_out[15:12])
   );
 
-  tiac_tile u_tile_4 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_4 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd4),
@@ -567,7 +589,9 @@
     .scan_out   (scan_out[19:16])
   );
 
-  tiac_tile u_tile_5 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_5 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd5),
@@ -597,7 +621,9 @@
     .scan_out   (scan_out[23:20])
   );
 
-  tiac_tile u_tile_6 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_6 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd6),
@@ -627,7 +653,9 @@
     .scan_out   (scan_out[27:24])
   );
 
-  tiac_tile u_tile_7 (
+  tiac_tile #(
+    .N_STAT (N_STAT)
+  ) u_tile_7 (
     .clk        (clk),
     .rst_n      (rst_n_sync),
     .tile_id    (3'd7),
--- a/rtl/tiac_rst_sync.sv
+++ b/rtl/tiac_rst_sync.sv
@@ -6,14 +6,25 @@
 // flop drives the whole die. The copies sample the second stage, so the
 // first stage feeds exactly one flop, and every copy leaves reset in the same
 // cycle. Release latency: two cycles of clk with COPIES = 1, three with
-// COPIES above 1. Every stage is asserted asynchronously.
+// COPIES above 1. Every stage but the crossing copy is asserted
+// asynchronously.
+//
+// Crossing copy (rst_n_cross): one register without an asynchronous clear
+// that samples the second stage, so the first stage still feeds one flop
+// only. It asserts at the first edge after arst_n falls, so a register that
+// it resets takes the reset at one edge for every bit; it serves the
+// registers that another clock domain reads. With COPIES above 1 it
+// releases at the same edge as rst_n; with COPIES = 1 one edge after it. An
+// assertion inside its setup window resolves to the old or the new value of
+// this one flop.
 
 module tiac_rst_sync #(
   parameter int COPIES = 1
 ) (
   input  logic              clk,
   input  logic              arst_n,
-  output logic [COPIES-1:0] rst_n
+  output logic [COPIES-1:0] rst_n,
+  output logic              rst_n_cross
 );
 
   logic meta;
@@ -29,6 +40,10 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    rst_n_cross <= sync;
+  end
+
   if (COPIES == 1) begin : g_single
     assign rst_n = sync;
   end else begin : g_copies
