--- a/tb/tiac_tb.sv
+++ b/tb/tiac_tb.sv
@@ -786,6 +786,981 @@
   endtask
 
   // ==========================================================================
+  // Release 1.4 tests
+  // ==========================================================================
+  // Phases played after the vector run of five runs, each written from an
+  // outcome that the interface specification states (findings F-1 to F-5):
+  //
+  //   ring      F-4 spur results across window updates, F-5 framing at the
+  //             end of a ring reset, F-1 worked case
+  //   anticorr  F-1 forwarding around local accesses, random traffic
+  //   linkdown  F-3 ring commit with the link back in x+20 to x+36; CMD
+  //             commit during a running ring commit
+  //   reset     F-3 ring commit dropped, then carried by a window update
+  //   resets    F-2 LTS words 1 and 2 from a random start and after a
+  //             compute reset
+  //
+  // Each test prints one line "ECO <test> PASS|FAIL <detail>" and the run
+  // fails when any of them fails. The phases drive the ports themselves
+  // and count port cycles with cycles_done, as the vector run does.
+
+  localparam int ECO_RING_MAX   = 2048;
+  localparam int ECO_LINK_IDLE  = 17;
+  localparam int ECO_COMMIT     = 38;
+  localparam int ECO_RESET_LOW  = 24;
+  localparam int ECO_RING_RESET = 5;
+  localparam int ECO_F1_TRIALS  = 48;
+  localparam int ECO_LEVEL      = 40;
+  localparam logic [11:0] ECO_CTRL    = 12'h001;
+  localparam logic [11:0] ECO_CMD     = 12'h004;
+  localparam logic [11:0] ECO_STATUS  = 12'h005;
+  localparam logic [11:0] ECO_WINDOWS = 12'h006;
+  localparam logic [11:0] ECO_COMMITS = 12'h007;
+  localparam logic [11:0] ECO_COEF    = 12'h100;
+
+  bit          eco_phase    = 1'b0;
+  int          eco_failures = 0;
+  int          eco_tests    = 0;
+
+  task automatic eco_report(input string name, input bit ok, input string detail);
+    if (detail.len() > 0 && detail[0] == " ") begin
+      detail = detail.substr(1, detail.len() - 1);
+    end
+    eco_tests = eco_tests + 1;
+    if (!ok) begin
+      eco_failures = eco_failures + 1;
+    end
+    $display("ECO %s %s %s", name, ok ? "PASS" : "FAIL", detail);
+  endtask
+
+  // Port cycle n begins at the falling edge after which cycles_done is n
+  task automatic eco_to(input int n);
+    while (int'(cycles_done) < n) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // ADC data: every lane at ECO_LEVEL, or +-ECO_SWING by lane parity
+  // with random noise, which makes every adjacent product negative
+  localparam int ECO_SWING = 100;
+  bit eco_constant = 1'b1;
+
+  always @(negedge clk) begin
+    if (eco_phase) begin
+      if (eco_constant) begin
+        adc_data = {LANES{8'(ECO_LEVEL)}};
+      end else begin
+        for (int lane = 0; lane < LANES; lane++) begin
+          adc_data[8*lane +: 8] = 8'(((lane % 2 == 0) ? ECO_SWING : -ECO_SWING) + $urandom_range(0, 15) - 8);
+        end
+      end
+    end
+  end
+
+  task automatic eco_compute_reset(output int released);
+    int fall;
+    fall = int'(cycles_done) + 1;
+    eco_to(fall);
+    rst_n = 1'b0;
+    eco_to(fall + ECO_RESET_LOW);
+    rst_n = 1'b1;
+    released = fall + ECO_RESET_LOW;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // One register access, as the ring master plays it
+  // --------------------------------------------------------------------------
+  // The packet monitor collects the response. eco_access_start holds the
+  // port cycle in which the header went out.
+
+  int eco_access_start = -1;
+
+  task automatic eco_access(input logic write, input logic [11:0] address, input logic [15:0] value,
+                            output logic [15:0] answer, output bit answered);
+    logic [15:0] header;
+    int          waited;
+    header = {ring_node_id, write, 1'b0, address};
+    @(posedge ring_clk);
+    #(RING_PERIOD / 4.0);
+    ring_got         = 1'b0;
+    ring_outstanding = 1'b1;
+    ring_in_valid    = 1'b1;
+    ring_in_data     = header;
+    eco_access_start = int'(cycles_done);
+    @(posedge ring_clk);
+    #(RING_PERIOD / 4.0);
+    ring_in_data     = value;
+    @(posedge ring_clk);
+    #(RING_PERIOD / 4.0);
+    ring_in_valid    = 1'b0;
+    ring_in_data     = 16'h0000;
+    waited = 0;
+    while (!ring_got && waited < RING_TIMEOUT) begin
+      @(posedge ring_clk);
+      waited = waited + 1;
+    end
+    ring_outstanding = 1'b0;
+    answered = ring_got && (ring_got_header === (header | 16'h1000));
+    answer   = ring_got ? ring_got_data : 16'hxxxx;
+  endtask
+
+  // Read that notes a missing response in the test's detail
+  task automatic eco_read(input logic [11:0] address, output logic [15:0] answer, inout bit ok,
+                          inout string note);
+    bit answered;
+    eco_access(1'b0, address, 16'h0000, answer, answered);
+    if (!answered) begin
+      ok   = 1'b0;
+      note = {note, $sformatf(" [read %03h: no response]", address)};
+    end
+  endtask
+
+  task automatic eco_write(input logic [11:0] address, input logic [15:0] value, inout bit ok,
+                           inout string note);
+    bit          answered;
+    logic [15:0] answer;
+    eco_access(1'b1, address, value, answer, answered);
+    if (!answered || answer !== value) begin
+      ok   = 1'b0;
+      note = {note, $sformatf(" [write %03h: no response or %04h]", address, answer)};
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Output watch
+  // --------------------------------------------------------------------------
+  // Checks the corrected outputs of samples first to last, compared in the
+  // same phase of the cycle as the vector run. Mode 0: every lane equals
+  // eco_old. Mode 1: every lane shows eco_old, then eco_new from one sample
+  // on (eco_switch), and never anything else.
+
+  int          eco_watch_first = 0;
+  int          eco_watch_last  = -1;
+  bit          eco_watch_mode  = 1'b0;
+  logic [9:0]  eco_old    [0:LANES-1];
+  logic [9:0]  eco_new    [0:LANES-1];
+  int          eco_switch [0:LANES-1];
+  int          eco_watch_seen   = 0;
+  int          eco_watch_errors = 0;
+  string       eco_watch_note   = "";
+
+  always @(negedge clk) begin
+    int         sample;
+    logic [9:0] got;
+    if (eco_phase && eco_watch_last >= eco_watch_first) begin
+      #(clk_period / 4.0);
+      sample = int'(cycles_done) - LATENCY_SPEC;
+      if (sample >= eco_watch_first && sample <= eco_watch_last) begin
+        eco_watch_seen = eco_watch_seen + 1;
+        if (cor_valid !== 1'b1 && eco_watch_errors == 0) begin
+          eco_watch_note = $sformatf("sample %0d: cor_valid low", sample);
+        end
+        if (cor_valid !== 1'b1) begin
+          eco_watch_errors = eco_watch_errors + 1;
+        end
+        for (int lane = 0; lane < LANES; lane++) begin
+          got = cor_data[10*lane +: 10];
+          if (eco_watch_mode && eco_switch[lane] < 0 && got === eco_new[lane]) begin
+            eco_switch[lane] = sample;
+          end
+          if ((eco_watch_mode && eco_switch[lane] >= 0) ? (got !== eco_new[lane]) : (got !== eco_old[lane])) begin
+            if (eco_watch_errors == 0) begin
+              eco_watch_note = $sformatf("sample %0d, lane %0d: got %0d, expected %0d",
+                                         sample, lane, $signed(got),
+                                         $signed((eco_watch_mode && eco_switch[lane] >= 0) ? eco_new[lane] : eco_old[lane]));
+            end
+            eco_watch_errors = eco_watch_errors + 1;
+          end
+        end
+      end
+    end
+  end
+
+  task automatic eco_watch(input int first, input int last, input bit mode);
+    eco_watch_first  = first;
+    eco_watch_last   = last;
+    eco_watch_mode   = mode;
+    eco_watch_seen   = 0;
+    eco_watch_errors = 0;
+    eco_watch_note   = "";
+    for (int lane = 0; lane < LANES; lane++) begin
+      eco_switch[lane] = -1;
+    end
+  endtask
+
+  // Waits for the watch to end and adds its result to a test's detail
+  task automatic eco_watch_end(input string what, inout bit ok, inout string note);
+    eco_to(eco_watch_last + LATENCY_SPEC + 2);
+    if (eco_watch_errors > 0 || eco_watch_seen != eco_watch_last - eco_watch_first + 1) begin
+      ok   = 1'b0;
+      note = {note, $sformatf(" [%s: %0d errors in %0d samples; %s]", what, eco_watch_errors,
+                              eco_watch_seen, eco_watch_note)};
+    end
+    eco_watch_last = eco_watch_first - 1;
+  endtask
+
+  // Corrected value of a constant input at gain 1.0 and skew 0: 4x - offset
+  function automatic logic [9:0] eco_output(input logic [9:0] offset);
+    return 10'(4 * ECO_LEVEL) - offset;
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Ring traffic player (F-1, F-5)
+  // --------------------------------------------------------------------------
+  // A schedule gives, for each ring_clk cycle, ring_rst_n and the input
+  // word, and the own responses that the node must send, each with the
+  // cycle of its header. The player frames the input by the protocol
+  // (section 3.1: a word that follows a header is its data word, a cycle
+  // with ring_in_valid low ends any packet, and the node ignores its input
+  // in ring reset and in the two cycles of its synchronizer after it) and
+  // checks every output cycle: an own response word exactly in its cycle;
+  // every other word the next forwarded word in arrival order, unchanged,
+  // one or two cycles after it arrived, and a data word in the cycle after
+  // its header. A forwarded word still inside the node two cycles after it
+  // arrived fails.
+
+  bit          eco_in_valid [0:ECO_RING_MAX-1];
+  logic [15:0] eco_in_data  [0:ECO_RING_MAX-1];
+  bit          eco_in_reset [0:ECO_RING_MAX-1];
+  bit          eco_in_is_data [0:ECO_RING_MAX-1];
+  int          eco_left     [0:ECO_RING_MAX-1];
+  int          eco_in_length = 0;
+  int          eco_resp_at   [$];
+  logic [15:0] eco_resp_word [$];
+
+  task automatic eco_clear();
+    for (int t = 0; t < ECO_RING_MAX; t++) begin
+      eco_in_valid[t]   = 1'b0;
+      eco_in_data[t]    = 16'h0000;
+      eco_in_reset[t]   = 1'b0;
+      eco_in_is_data[t] = 1'b0;
+      eco_left[t]       = -1;
+    end
+    eco_in_length = 0;
+    eco_resp_at.delete();
+    eco_resp_word.delete();
+  endtask
+
+  task automatic eco_put(input int t, input logic [15:0] word);
+    eco_in_valid[t] = 1'b1;
+    eco_in_data[t]  = word;
+    if (t + 1 > eco_in_length) begin
+      eco_in_length = t + 1;
+    end
+  endtask
+
+  // Own response to a request whose header came in cycle h: the header in
+  // the cycle after the first idle input cycle from h+3 on (local registers)
+  task automatic eco_expect_response(input int h, input logic [15:0] header, input logic [15:0] value,
+                                     output int at);
+    int idle;
+    idle = h + 3;
+    while (eco_in_valid[idle]) begin
+      idle = idle + 1;
+    end
+    at = idle + 1;
+    eco_resp_at.push_back(at);
+    eco_resp_word.push_back(header | 16'h1000);
+    eco_resp_at.push_back(at + 1);
+    eco_resp_word.push_back(value);
+    if (at + 2 > eco_in_length) begin
+      eco_in_length = at + 2;
+    end
+  endtask
+
+  task automatic eco_play(output bit ok, output string note);
+    int          forward [$];
+    int          next_response;
+    bit          header_last;
+    bit          forward_packet;
+    bit          ignored;
+    bit          names_node;
+    int          front;
+    logic [15:0] word;
+    ok            = 1'b1;
+    note          = "";
+    next_response = 0;
+    header_last   = 1'b0;
+    forward_packet = 1'b0;
+    ring_outstanding = 1'b1;
+    for (int t = 0; t < eco_in_length + 6 && ok; t++) begin
+      @(posedge ring_clk);
+      #(RING_PERIOD / 4.0);
+
+      // The packet monitor takes each pair of words as an answer
+      ring_got      = 1'b0;
+      ring_rst_n    = !eco_in_reset[t];
+      ring_in_valid = eco_in_valid[t];
+      ring_in_data  = eco_in_data[t];
+
+      // Framing of the input word of cycle t
+      ignored = eco_in_reset[t] || (t >= 1 && eco_in_reset[t-1]) || (t >= 2 && eco_in_reset[t-2]);
+      if (ignored || !eco_in_valid[t]) begin
+        header_last = 1'b0;
+      end else if (!header_last) begin
+        names_node = (eco_in_data[t][15:14] == ring_node_id) && !eco_in_data[t][12];
+        forward_packet = !names_node;
+        if (forward_packet) begin
+          forward.push_back(t);
+        end
+        header_last = 1'b1;
+      end else begin
+        if (forward_packet) begin
+          forward.push_back(t);
+          eco_in_is_data[t] = 1'b1;
+        end
+        header_last = 1'b0;
+      end
+
+      // Output word of cycle t
+      word = ring_out_data;
+      if (next_response < eco_resp_at.size() && eco_resp_at[next_response] == t) begin
+        if (ring_out_valid !== 1'b1 || word !== eco_resp_word[next_response]) begin
+          ok   = 1'b0;
+          note = $sformatf("ring cycle %0d: own response word %04h expected, got valid %0b data %04h",
+                           t, eco_resp_word[next_response], ring_out_valid, word);
+        end
+        next_response = next_response + 1;
+      end else if (ring_out_valid === 1'b1) begin
+        if (forward.size() == 0) begin
+          ok   = 1'b0;
+          note = $sformatf("ring cycle %0d: word %04h out, none expected", t, word);
+        end else begin
+          front = forward[0];
+          if (word !== eco_in_data[front]) begin
+            ok   = 1'b0;
+            note = $sformatf("ring cycle %0d: forwarded word %04h (in at %0d) expected, got %04h",
+                             t, eco_in_data[front], front, word);
+          end else if (t - front > 2) begin
+            ok   = 1'b0;
+            note = $sformatf("ring cycle %0d: word %04h out %0d cycles after it came in", t, word, t - front);
+          end else if (eco_in_is_data[front] && eco_left[front - 1] != t - 1) begin
+            ok   = 1'b0;
+            note = $sformatf("ring cycle %0d: data word %04h not in the cycle after its header", t, word);
+          end
+          eco_left[front] = t;
+          void'(forward.pop_front());
+        end
+      end else if (ring_out_valid !== 1'b0) begin
+        ok   = 1'b0;
+        note = $sformatf("ring cycle %0d: ring_out_valid unknown", t);
+      end
+      if (ok && forward.size() > 0 && t - forward[0] >= 2) begin
+        ok   = 1'b0;
+        note = $sformatf("ring cycle %0d: forwarded word %04h (in at %0d) has not left", t,
+                         eco_in_data[forward[0]], forward[0]);
+      end
+    end
+    if (ok && (forward.size() > 0 || next_response < eco_resp_at.size())) begin
+      ok   = 1'b0;
+      note = $sformatf("%0d forwarded words and %0d own response words not seen", forward.size(),
+                       eco_resp_at.size() - next_response);
+    end
+    @(posedge ring_clk);
+    #(RING_PERIOD / 4.0);
+    ring_in_valid    = 1'b0;
+    ring_in_data     = 16'h0000;
+    ring_rst_n       = 1'b1;
+    ring_got         = 1'b0;
+    ring_outstanding = 1'b0;
+  endtask
+
+  // A packet for another node, or a response, with a random data word
+  task automatic eco_put_forward(input int t);
+    logic [1:0] node;
+    if ($urandom_range(0, 2) == 0) begin
+      eco_put(t, {2'($urandom), 1'($urandom), 1'b1, 12'($urandom)});
+    end else begin
+      node = ring_node_id + 2'($urandom_range(1, 3));
+      eco_put(t, {node, 1'($urandom), 1'b0, 12'($urandom)});
+    end
+    eco_put(t + 1, 16'($urandom));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // F-1 worked case (section 6): own ID read with its header in cycle h, a
+  // packet for another node with its header in the SEND_DATA cycle h+4.
+  // Own response h+4 and h+5, the other packet h+6 and h+7, unchanged.
+  // --------------------------------------------------------------------------
+
+  task automatic eco_f1_case6();
+    int    h;
+    int    at;
+    bit    ok;
+    string note;
+    logic [15:0] other;
+    eco_clear();
+    h     = 4;
+    other = {ring_node_id + 2'd1, 1'b1, 1'b0, 12'h123};
+    eco_put(h, {ring_node_id, 1'b0, 1'b0, 12'h000});
+    eco_put(h + 1, 16'h0000);
+    eco_put(h + 4, other);
+    eco_put(h + 5, 16'hA5C3);
+    eco_expect_response(h, {ring_node_id, 1'b0, 1'b0, 12'h000}, 16'h7AC1, at);
+    eco_play(ok, note);
+    if (ok && (at != h + 4 || eco_left[h + 4] != h + 6 || eco_left[h + 5] != h + 7)) begin
+      ok   = 1'b0;
+      note = $sformatf("other packet out in h+%0d and h+%0d", eco_left[h + 4] - h, eco_left[h + 5] - h);
+    end
+    if (ok) begin
+      note = $sformatf("own response %04h %04h in h+4, h+5; header %04h for node %0d in h+4 out in h+6, data A5C3 in h+7",
+                       eco_resp_word[0], eco_resp_word[1], other, other[15:14]);
+    end else begin
+      note = {note, $sformatf(" (h = ring cycle %0d)", h)};
+    end
+    eco_report("F-1 case6", ok, note);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // F-1 random: local accesses (ID, CTRL, STEP, AVG, read or write) with
+  // packets for other nodes and responses back to back before them, with a
+  // train starting in each cycle h+2 to h+7 of the first twelve accesses,
+  // and at random offsets, lengths and gaps after that. The next trial's
+  // traffic may start in the SEND_DATA cycle of the last response.
+  // --------------------------------------------------------------------------
+
+  task automatic eco_f1_random();
+    int          t;
+    int          h;
+    int          at;
+    int          offset;
+    int          trains;
+    int          earliest;
+    int          meetings;
+    logic [11:0] address;
+    logic        write;
+    logic [15:0] value;
+    logic [15:0] answer;
+    logic [2:0]  ctrl;
+    logic [11:0] step;
+    logic [3:0]  avg;
+    bit          ok;
+    string       note;
+    eco_clear();
+
+    // A ring reset first, so that the settings start from their reset values
+    for (t = 0; t < ECO_RING_RESET; t++) begin
+      eco_in_reset[t] = 1'b1;
+    end
+    ctrl     = 3'h7;
+    step     = 12'h444;
+    avg      = 4'h4;
+    t        = ECO_RING_RESET + 4;
+    earliest = t;
+    meetings = 0;
+    for (int trial = 0; trial < ECO_F1_TRIALS; trial++) begin
+      repeat ($urandom_range(0, 2)) begin
+        eco_put_forward(t);
+        t = t + 2;
+      end
+      t = t + $urandom_range(0, 1);
+      if (t < earliest) begin
+        t = earliest;
+      end
+      h = t;
+
+      // Local access
+      address = 12'($urandom_range(0, 3));
+      write   = 1'($urandom);
+      value   = 16'($urandom);
+      if (write) begin
+        answer = value;
+        if (address == 12'h001) ctrl = value[2:0];
+        if (address == 12'h002) step = value[11:0];
+        if (address == 12'h003) avg  = value[3:0];
+      end else begin
+        case (address[1:0])
+          2'd0:    answer = 16'h7AC1;
+          2'd1:    answer = {13'd0, ctrl};
+          2'd2:    answer = {4'd0, step};
+          default: answer = {12'd0, avg};
+        endcase
+      end
+      eco_put(h, {ring_node_id, write, 1'b0, address});
+      eco_put(h + 1, value);
+
+      // Forwarded traffic after it
+      if (trial < 12) begin
+        offset = 2 + trial % 6;
+        trains = 1 + trial / 6;
+      end else begin
+        offset = $urandom_range(2, 8);
+        trains = $urandom_range(1, 4);
+      end
+      t = h + offset;
+      repeat (trains) begin
+        eco_put_forward(t);
+        t = t + 2;
+      end
+      if (trial >= 12 && $urandom_range(0, 1) == 1) begin
+        t = t + $urandom_range(1, 2);
+        repeat ($urandom_range(1, 3)) begin
+          eco_put_forward(t);
+          t = t + 2;
+        end
+      end
+      eco_expect_response(h, {ring_node_id, write, 1'b0, address}, answer, at);
+
+      // The next request comes from the cycle in which this data word leaves
+      t        = (t > at) ? t : at;
+      earliest = at + 1;
+    end
+
+    // Forwarded words that arrive in a SEND_DATA cycle (own header out)
+    for (int index = 0; index < eco_resp_at.size(); index += 2) begin
+      if (eco_in_valid[eco_resp_at[index]]) begin
+        meetings = meetings + 1;
+      end
+    end
+    eco_play(ok, note);
+    if (ok) begin
+      note = $sformatf("%0d local accesses, %0d ring cycles, %0d forwarded words in a SEND_DATA cycle; every forwarded word out unchanged, in order, 1 or 2 cycles after it came in",
+                       ECO_F1_TRIALS, eco_in_length, meetings);
+    end
+    eco_report("F-1 random", ok, note);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // F-5: framing after a ring reset. The node leaves reset in the third
+  // ring_clk cycle after ring_rst_n rises (two-flop synchronizer), cycle f.
+  // --------------------------------------------------------------------------
+
+  task automatic eco_f5();
+    int          f;
+    int          at;
+    bit          ok;
+    string       note;
+    logic [15:0] other;
+    logic [15:0] request;
+
+    // A header in the first cycle after the reset is served
+    eco_clear();
+    for (int t = 0; t < ECO_RING_RESET; t++) begin
+      eco_in_reset[t] = 1'b1;
+    end
+    f = ECO_RING_RESET + 2;
+    request = {ring_node_id, 1'b0, 1'b0, 12'h000};
+    eco_put(f, request);
+    eco_put(f + 1, 16'h0000);
+    eco_expect_response(f, request, 16'h7AC1, at);
+    eco_play(ok, note);
+    if (ok) begin
+      note = $sformatf("ID read with its header in the first cycle after ring reset: response %04h %04h",
+                       request | 16'h1000, 16'h7AC1);
+    end
+    eco_report("F-5 header", ok, note);
+
+    // A packet across the end of the reset: its data word, a read of AVG,
+    // is taken as a header and served with the word after it as its data.
+    // The header, a CTRL write, is ignored: a later CTRL read gives 0x0007.
+    eco_clear();
+    for (int t = 0; t < ECO_RING_RESET; t++) begin
+      eco_in_reset[t] = 1'b1;
+    end
+    request = {ring_node_id, 1'b0, 1'b0, 12'h003};
+    eco_put(f - 1, {ring_node_id, 1'b1, 1'b0, 12'h001});
+    eco_put(f, request);
+    eco_put(f + 1, 16'h1234);
+    eco_expect_response(f, request, 16'h0004, at);
+    eco_put(at + 4, {ring_node_id, 1'b0, 1'b0, 12'h001});
+    eco_put(at + 5, 16'h0000);
+    eco_expect_response(at + 4, {ring_node_id, 1'b0, 1'b0, 12'h001}, 16'h0007, at);
+    eco_play(ok, note);
+    if (ok) begin
+      note = $sformatf("data word %04h in the first cycle taken as a header and served (AVG 0004); CTRL 0007, header before it ignored",
+                       request);
+    end
+    eco_report("F-5 data-served", ok, note);
+
+    // The same with a data word naming another node: forwarded as a header
+    eco_clear();
+    for (int t = 0; t < ECO_RING_RESET; t++) begin
+      eco_in_reset[t] = 1'b1;
+    end
+    other = {ring_node_id + 2'd1, 1'b0, 1'b0, 12'h055};
+    eco_put(f - 1, {ring_node_id, 1'b1, 1'b0, 12'h001});
+    eco_put(f, other);
+    eco_put(f + 1, 16'h2345);
+    eco_play(ok, note);
+    if (ok && (eco_left[f] != f + 1 || eco_left[f + 1] != f + 2)) begin
+      ok   = 1'b0;
+      note = "not forwarded one cycle later";
+    end
+    if (ok) begin
+      note = $sformatf("data word %04h in the first cycle forwarded as a header, with 2345 as its data", other);
+    end
+    eco_report("F-5 data-forwarded", ok, note);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // F-4: the spur pass's results are compared by the vector run (ring
+  // operations with their model values). This counts the window updates
+  // that the pass spans and the spur results read after it.
+  // --------------------------------------------------------------------------
+
+  task automatic eco_f4();
+    logic [RING_W-1:0] op;
+    int                start;
+    int                reads;
+    int                spanned;
+    bit                ok;
+    start = -1;
+    reads = 0;
+    for (int index = 0; index < ring_count; index++) begin
+      op = ring_mem[index];
+      if (op[45:44] == ring_node_id && op[47] && op[43:32] == ECO_CMD && op[17] && start < 0) begin
+        start = op[79:48];
+      end
+      if (op[45:44] == ring_node_id && !op[47] && op[46] && op[43:32] > 12'h400 && op[43:32] < 12'h430) begin
+        reads = reads + 1;
+      end
+    end
+
+    // Updates whose seq_start (W+21) falls in the pass; the model's
+    // shortest pass is 1,550 cycles
+    spanned = 0;
+    for (int m = 0; m < MAX_WINDOWS && update_mem[m] != '1; m++) begin
+      if (start >= 0 && int'(update_mem[m]) + 21 > start && int'(update_mem[m]) + 21 < start + 1550) begin
+        spanned = spanned + 1;
+      end
+    end
+    ok = (start >= 0) && (reads > 0) && (spanned > 0);
+    eco_report("F-4", ok,
+               $sformatf("spur pass started at cycle %0d spans %0d window updates (spur reads granted outside W+29..W+60); %0d spur results read after it equal the model's",
+                         start, spanned, reads));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // F-3: ring commit with the link down, the link back in cycle x+k
+  // --------------------------------------------------------------------------
+  // The commit request is written while the link is up, so it waits; the
+  // link then falls in cycle d, link_idle rises in d+17 and the commit
+  // launches there (x = d+17), with no access in progress. Input samples
+  // are valid only while the outputs are watched, so no window closes.
+  // k = 20 to 35: no ctl_commit at x+38; the request is pending again
+  // (STATUS bit 7 from x+38), and launched again once the link is idle,
+  // so the written offset reaches its lane then and COMMITS counts once.
+  // k = 36: ctl_commit at x+38 and sample x+36 is the first of the new set.
+
+  task automatic eco_f3_link(input int k);
+    int          released;
+    int          d;
+    int          x;
+    int          lane;
+    logic [9:0]  offset;
+    logic [15:0] value;
+    bit          ok;
+    string       note;
+    ok     = 1'b1;
+    note   = "";
+    lane   = (7 * k) % LANES;
+    offset = 10'(-(4 + k));
+
+    adc_valid   = 1'b0;
+    link_active = 1'b1;
+    eco_compute_reset(released);
+    eco_write(ECO_COEF + 12'(4 * lane), {6'd0, offset}, ok, note);
+    eco_write(ECO_CMD, 16'h0001, ok, note);
+
+    // Link down; the commit launches at x
+    d = int'(cycles_done) + 2;
+    eco_to(d);
+    link_active = 1'b0;
+    x = d + ECO_LINK_IDLE;
+
+    // Link back at x+k with valid samples
+    for (int other = 0; other < LANES; other++) begin
+      eco_old[other] = eco_output(10'd0);
+    end
+    if (k >= 36) begin
+      eco_old[lane] = eco_output(offset);
+    end
+    eco_watch(x + k, x + k + 29, 1'b0);
+    eco_to(x + k);
+    link_active = 1'b1;
+    adc_valid   = 1'b1;
+    eco_to(x + k + 30);
+    adc_valid   = 1'b0;
+    eco_to(x + ECO_COMMIT + 8);
+    eco_read(ECO_STATUS, value, ok, note);
+    if (value[7] !== (k < 36) || value[1] !== 1'b0) begin
+      ok   = 1'b0;
+      note = {note, $sformatf(" [STATUS %04h after x+38: bit 7 expected %0b]", value, k < 36)};
+    end
+    eco_watch_end("outputs from x+k", ok, note);
+
+    // Link down again: a pending request launches at d+17 and commits at
+    // d+55; the lanes show the written offset from the first valid sample
+    d = int'(cycles_done) + 1;
+    eco_to(d);
+    link_active = 1'b0;
+    eco_old[lane] = eco_output(offset);
+    eco_watch(d + ECO_LINK_IDLE + ECO_COMMIT + 5, d + ECO_LINK_IDLE + ECO_COMMIT + 34, 1'b0);
+    eco_to(d + ECO_LINK_IDLE + ECO_COMMIT + 5);
+    link_active = 1'b1;
+    adc_valid   = 1'b1;
+    eco_to(d + ECO_LINK_IDLE + ECO_COMMIT + 35);
+    adc_valid   = 1'b0;
+    eco_watch_end("outputs after the link returns", ok, note);
+    eco_read(ECO_COMMITS, value, ok, note);
+    if (value !== 16'd1) begin
+      ok   = 1'b0;
+      note = {note, $sformatf(" [COMMITS %0d, expected 1]", value)};
+    end
+    eco_read(ECO_STATUS, value, ok, note);
+    if (value[7] !== 1'b0) begin
+      ok   = 1'b0;
+      note = {note, $sformatf(" [STATUS %04h at the end: bit 7 set]", value)};
+    end
+    if (ok && k < 36) begin
+      note = $sformatf("lane %0d offset %0d: STATUS bit 7 set after x+38, relaunched with the link down, all 32 lanes right from the first valid sample; COMMITS 1, STATUS bit 7 clear at the end",
+                       lane, $signed(offset));
+    end else if (ok) begin
+      note = $sformatf("lane %0d offset %0d: committed at x+38, sample x+36 the first of the new set at all 32 lanes; COMMITS 1, STATUS bit 7 clear at the end",
+                       lane, $signed(offset));
+    end
+    eco_report($sformatf("F-3 link x+%0d", k), ok, note);
+  endtask
+
+  // A CMD commit taken during a running ring commit (x+1 to x+37) is
+  // pending again and a second ring commit follows: COMMITS rises by 2.
+  // The second request's header goes out in cycle h0 and the link falls in
+  // h0+3, so x = h0+20. Its access stage 1 follows h0 by three ring_clk
+  // cycles to the crossing (33.75 cycles) plus the synchronizer and the
+  // take, about x+15, inside x+1 to x+37 with a margin of one ring_clk
+  // cycle of crossing phase either way.
+  task automatic eco_f3_second();
+    int          released;
+    int          d;
+    int          x;
+    logic [15:0] value;
+    bit          answered;
+    bit          ok;
+    string       note;
+    ok   = 1'b1;
+    note = "";
+    adc_valid   = 1'b0;
+    link_active = 1'b1;
+    eco_compute_reset(released);
+    eco_write(ECO_COEF + 12'h00C, 16'h03F0, ok, note);
+    eco_write(ECO_CMD, 16'h0001, ok, note);
+    eco_access_start = -1;
+    d = -1;
+    fork
+      eco_access(1'b1, ECO_CMD, 16'h0001, value, answered);
+      begin
+        wait (eco_access_start >= 0);
+        d = eco_access_start + 3;
+        eco_to(d);
+        link_active = 1'b0;
+      end
+    join
+    if (!answered) begin
+      ok   = 1'b0;
+      note = {note, " [second CMD write: no response]"};
+    end
+    x = d + ECO_LINK_IDLE;
+    eco_to(x + 2 * ECO_COMMIT + 20);
+    eco_read(ECO_COMMITS, value, ok, note);
+    if (value !== 16'd2) begin
+      ok   = 1'b0;
+      note = {note, $sformatf(" [COMMITS %0d, expected 2]", value)};
+    end
+    eco_read(ECO_STATUS, value, ok, note);
+    if (value[7] !== 1'b0) begin
+      ok   = 1'b0;
+      note = {note, $sformatf(" [STATUS %04h: bit 7 set]", value)};
+    end
+    link_active = 1'b1;
+    if (ok) begin
+      note = "second CMD commit written during the ring commit: COMMITS 2, STATUS bit 7 clear";
+    end
+    eco_report("F-3 second-commit", ok, note);
+  endtask
+
+  // Dropped ring commit (link back in x+28) carried by the next window
+  // update: CTRL = 0, so the update commits the masters as written. All 32
+  // offsets differ from the reset set; every lane switches on one sample.
+  task automatic eco_f3_window();
+    int          released;
+    int          d;
+    int          x;
+    int          first;
+    logic [9:0]  offset;
+    logic [15:0] value;
+    bit          same;
+    bit          ok;
+    string       note;
+    ok   = 1'b1;
+    note = "";
+    adc_valid   = 1'b0;
+    link_active = 1'b1;
+    eco_compute_reset(released);
+    eco_write(ECO_CTRL, 16'h0000, ok, note);
+    for (int lane = 0; lane < LANES; lane++) begin
+      offset = 10'(-(8 + 3 * lane));
+      eco_old[lane] = eco_output(10'd0);
+      eco_new[lane] = eco_output(offset);
+      eco_write(ECO_COEF + 12'(4 * lane), {6'd0, offset}, ok, note);
+    end
+    eco_write(ECO_CMD, 16'h0001, ok, note);
+    d = int'(cycles_done) + 2;
+    eco_to(d);
+    link_active = 1'b0;
+    x = d + ECO_LINK_IDLE;
+    eco_watch(x + 28, x + 28 + 599, 1'b1);
+    eco_to(x + 28);
+    link_active = 1'b1;
+    adc_valid   = 1'b1;
+    eco_to(x + ECO_COMMIT + 8);
+    eco_read(ECO_STATUS, value, ok, note);
+    if (value[7] !== 1'b1) begin
+      ok   = 1'b0;
+      note = {note, $sformatf(" [STATUS %04h after x+38: bit 7 clear]", value)};
+    end
+    eco_to(x + 28 + 600);
+    adc_valid = 1'b0;
+    eco_watch_end("outputs", ok, note);
+    first = eco_switch[0];
+    same  = 1'b1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      same &= (eco_switch[lane] == first);
+    end
+    if (!same || first < x + 28 + 256 || first > x + 28 + 456) begin
+      ok   = 1'b0;
+      note = {note, $sformatf(" [switch samples: lane 0 at x+%0d, all lanes the same: %0b]", first - x, same)};
+    end
+    eco_read(ECO_COMMITS, value, ok, note);
+    if (value !== 16'd1) begin
+      ok   = 1'b0;
+      note = {note, $sformatf(" [COMMITS %0d, expected 1]", value)};
+    end
+    eco_read(ECO_WINDOWS, value, ok, note);
+    if (value !== 16'd1) begin
+      ok   = 1'b0;
+      note = {note, $sformatf(" [WINDOWS %0d, expected 1]", value)};
+    end
+    eco_read(ECO_STATUS, value, ok, note);
+    if (value[7] !== 1'b0) begin
+      ok   = 1'b0;
+      note = {note, $sformatf(" [STATUS %04h at the end: bit 7 set]", value)};
+    end
+    if (ok) begin
+      note = $sformatf("STATUS bit 7 set after x+38; the window update carries it: all 32 lanes switch at sample x+%0d; COMMITS 1, WINDOWS 1",
+                       first - x);
+    end
+    eco_report("F-3 window", ok, note);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // F-2: LTS words 1 and 2 read 0 until the first word-0 read after a reset
+  // --------------------------------------------------------------------------
+  // The resets runs start from a random state and never read an LTS word
+  // 0, so the words read here are the first since power-up. Then, with ADC
+  // traffic whose adjacent products are negative, two windows make the sum
+  // C of lane 5 negative, so that bits 45:32 of its snapshot are set; word
+  // 0 of LTS(5, C) loads the holding register, a compute reset alone at its
+  // minimum follows, and words 1, 2 and 0 are read from the first cycle
+  // after the reset ends.
+
+  task automatic eco_f2();
+    logic [15:0] word1;
+    logic [15:0] word2;
+    logic [15:0] word0;
+    int          released;
+    bit          ok;
+    string       note;
+
+    // After power-up
+    ok   = 1'b1;
+    note = "";
+    eco_read(12'h201, word1, ok, note);
+    eco_read(12'h202, word2, ok, note);
+    if (word1 !== 16'h0000 || word2 !== 16'h0000) begin
+      ok   = 1'b0;
+      note = {note, $sformatf(" [LTS(0,S1) word 1 %04h, word 2 %04h]", word1, word2)};
+    end
+    if (ok) begin
+      note = "LTS(0,S1) words 1 and 2 before any word-0 read: 0000 0000";
+    end
+    eco_report("F-2 power-up", ok, note);
+
+    // After a compute reset in mid-traffic
+    ok   = 1'b1;
+    note = "";
+    eco_constant = 1'b0;
+    adc_valid    = 1'b1;
+    link_active  = 1'b1;
+    eco_to(int'(cycles_done) + 900);
+    eco_read(12'h258, word0, ok, note);
+    eco_read(12'h259, word1, ok, note);
+    eco_read(12'h25A, word2, ok, note);
+    if (word1 == 16'h0 || word2 == 16'h0) begin
+      ok   = 1'b0;
+      note = {note, " [snapshot words 1 or 2 are 0 before the reset: the case shows nothing]"};
+    end
+    note = {note, $sformatf("LTS(5,C) words 2, 1, 0 before the reset %04h %04h %04h;", word2, word1, word0)};
+    eco_compute_reset(released);
+    eco_read(12'h259, word1, ok, note);
+    eco_read(12'h25A, word2, ok, note);
+    eco_read(12'h258, word0, ok, note);
+    if (word1 !== 16'h0000 || word2 !== 16'h0000 || word0 !== 16'h0000) begin
+      ok   = 1'b0;
+      note = {note, $sformatf(" [after the reset: word 1 %04h, word 2 %04h, word 0 %04h]", word1, word2, word0)};
+    end else begin
+      note = {note, " words 1, 2, 0 read from the first cycle after the reset: 0000 0000 0000"};
+    end
+    eco_report("F-2 compute-reset", ok, note);
+    eco_constant = 1'b1;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Phases of each run
+  // --------------------------------------------------------------------------
+
+  task automatic eco_phases();
+    string run;
+    run       = run_name(test_name);
+    eco_phase = 1'b1;
+    adc_ovr   = '0;
+    @(negedge clk);
+    rst_n      = 1'b1;
+    ring_rst_n = 1'b1;
+    adc_valid  = 1'b0;
+    link_active = 1'b1;
+    case (run)
+      "ring": begin
+        eco_f4();
+        eco_f5();
+        eco_f1_case6();
+      end
+      "anticorr": begin
+        eco_f1_random();
+      end
+      "linkdown": begin
+        for (int k = 20; k <= 36; k++) begin
+          eco_f3_link(k);
+        end
+        eco_f3_second();
+      end
+      "reset": begin
+        eco_f3_window();
+      end
+      "resets": begin
+        eco_f2();
+      end
+      default: begin
+      end
+    endcase
+    if (eco_tests > 0) begin
+      $display("ECO tests of run %s: %0d passed, %0d failed", run, eco_tests - eco_failures, eco_failures);
+    end
+    if (eco_failures > 0) begin
+      fail($sformatf("ECO: %0d of %0d release 1.4 tests failed", eco_failures, eco_tests));
+    end
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
 
@@ -910,6 +1885,9 @@
                open_checked[KIND_FEED], shut_checked[KIND_FEED], open_checked[KIND_SEQ], shut_checked[KIND_SEQ],
                open_checked[KIND_SPUR], shut_checked[KIND_SPUR], open_checked[KIND_ROOT] / 8, shut_checked[KIND_ROOT] / 8);
     end
+    // Release 1.4 tests of this run
+    eco_phases();
+
     $display("BENCH PASS");
     $finish;
   end
