// ============================================================================
// nstat_tb.sv : every lane's window sums at N_STAT = 4 and N_STAT = 2
// ============================================================================
// Two copies of tiac_top, one built with N_STAT = 4 and one with N_STAT = 2,
// each in its own nstat_run with its own stimulus and ring master. Each run:
//   - releases both resets, writes CTRL = 0 (adaptation off, so the reset
//     coefficients stay and y = 4x exactly) and AVG = 0 (K = 0, so every
//     long-term word of a measured lane equals its last window sum,
//     Puppis-TIAC specification, section 5.3);
//   - drives 258 valid samples, random full scale on all 32 lanes, no
//     overload: samples 1 to 256 of the run are accepted (section 4.1: each
//     needs a good sample on both sides), sample 256 is W, sample 257 lies
//     in the blackout; then adc_valid is low;
//   - from W + 130 reads words 0, 1 and 2 of LTS(k, q) for every lane k and
//     quantity q = S1, S2, C (Puppis-TIAC interface, section 3.2) and
//     compares the 46-bit word with the value computed here from the samples
//     driven;
//   - does this once for window 0 and once for window 1.
// Expected words (specification, sections 4.2 and 5.3, K = 0):
//   N_STAT = 4: every lane, after window m, reads its own sums of window m.
//   N_STAT = 2: lane k is measured in window m when k mod 2 = m mod 2. A
//   measured lane reads its own sums of window m; an unmeasured lane keeps
//   its word: 0 after window 0 (the SRAM clear), its window-0 sums after
//   window 1.
// The bench does not reach inside the design.

`timescale 1ps/1ps

module nstat_run #(
  parameter int N_STAT = 4
) (
  input  logic clk,
  input  logic ring_clk,
  output bit   done,
  output int   errors
);

  import tiac_pkg::*;

  localparam logic [1:0] NODE      = 2'd1;
  localparam int         RUN_LEN   = 258;
  localparam int         ACCEPTED  = 256;
  // Reads start here after W; a read taken from W + 123 returns the new
  // sums (Puppis-TIAC interface, section 5.3)
  localparam int         READ_FROM = 130;

  logic                   rst_n;
  logic [LANES*X_W-1:0]   adc_data;
  logic                   adc_valid;
  logic [LANES-1:0]       adc_ovr;
  logic [LANES*Y_W-1:0]   cor_data;
  logic                   cor_valid;
  logic [LANES-1:0]       cor_ovr;
  logic                   ring_rst_n;
  logic [1:0]             ring_node_id;
  logic                   ring_in_valid;
  logic [15:0]            ring_in_data;
  logic                   ring_out_valid;
  logic [15:0]            ring_out_data;
  logic                   link_active;
  logic                   scan_en;
  logic                   test_mode;
  logic [TOP_CHAINS-1:0]  scan_in;
  logic [TOP_CHAINS-1:0]  scan_out;

  tiac_top #(
    .N_STAT (N_STAT)
  ) dut (.*);

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Samples of window m's run, position i = 0 .. RUN_LEN-1
  logic signed [7:0] sample [2][RUN_LEN][LANES];

  int cycle;
  int window_run;       // window whose run is driven, -1 for none
  int position;
  int window_last [2];  // W of each window, in port cycles
  bit window_closed [2];

  initial begin
    cycle         = 0;
    window_run    = -1;
    position      = 0;
    window_closed = '{default: 1'b0};
    rst_n         = 1'b0;
    adc_valid     = 1'b0;
    link_active   = 1'b0;
    adc_data      = '0;
    adc_ovr       = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
  end

  // Cycle c starts at a rising edge; its inputs are applied just after it.
  // Samples outside a run are random with adc_valid low.
  always @(posedge clk) begin
    #100;
    cycle++;
    rst_n       = (cycle >= 24);
    link_active = (cycle >= 40);
    adc_valid   = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      adc_data[8*k +: 8] = 8'($urandom);
    end
    if (window_run >= 0) begin
      adc_valid = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        sample[window_run][position][k] = $signed(adc_data[8*k +: 8]);
      end
      if (position == ACCEPTED) begin
        window_last[window_run] = cycle;
      end
      position++;
      if (position == RUN_LEN) begin
        window_closed[window_run] = 1'b1;
        window_run = -1;
        position   = 0;
      end
    end
  end

  // ==========================================================================
  // Window sums from the samples driven (specification, sections 2.2, 4.2)
  // ==========================================================================

  // With offset 0, gain 8192 and skew 0: w = 2^18 * x + 2^15, y = 4x
  function automatic longint y_of(int m, int i, int k);
    return 4 * longint'(sample[m][i][k]);
  endfunction

  // Sum q (0: S1, 1: S2, 2: C) of lane k over window m. Positions 1 to 256
  // are accepted; pair index i is pair-valid for i = 1 .. 255. Lane 32 of
  // position i is lane 0 of position i + 1.
  function automatic longint window_sum(int m, int q, int k);
    longint sum;
    sum = 0;
    for (int i = 1; i <= ACCEPTED; i++) begin
      if (q == 0) begin
        sum += y_of(m, i, k);
      end else if (q == 1) begin
        sum += y_of(m, i, k) * y_of(m, i, k);
      end else if (i < ACCEPTED) begin
        if (k < LANES - 1) begin
          sum += y_of(m, i, k) * y_of(m, i, k + 1);
        end else begin
          sum += y_of(m, i, k) * y_of(m, i + 1, 0);
        end
      end
    end
    return sum;
  endfunction

  // Long-term word of lane k and quantity q after window m (K = 0)
  function automatic longint expected_lts(int m, int q, int k);
    if (N_STAT == 4 || (k % 2) == (m % 2)) begin
      return window_sum(m, q, k);
    end
    if (m == 0) begin
      return 0;
    end
    return window_sum(m - 1, q, k);
  endfunction

  // ==========================================================================
  // Ring access (as in top_tb.sv)
  // ==========================================================================

  task automatic fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("N_STAT=%0d MISMATCH: %s", N_STAT, text);
    end
  endtask

  task automatic ring_access(input bit write, input logic [11:0] addr, input logic [15:0] wdata, output logic [15:0] value);
    int waited;
    @(posedge ring_clk);
    #100 ring_in_valid = 1'b1;
    ring_in_data = {NODE, write, 1'b0, addr};
    @(posedge ring_clk);
    #100 ring_in_data = wdata;
    @(posedge ring_clk);
    #100 ring_in_valid = 1'b0;
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_out_data !== {NODE, write, 1'b1, addr}) begin
      fail($sformatf("ring response header %h to address %h", ring_out_data, addr));
    end
    @(negedge ring_clk);
    value = ring_out_data;
  endtask

  // ==========================================================================
  // Read-back of every lane's long-term words after window m
  // ==========================================================================

  task automatic check_window(int m);
    logic [15:0] word [3];
    logic [15:0] windows_value;
    longint      expected;
    logic [63:0] expected_bits;
    int          bad_lanes [3];
    string       line_read;
    string       line_expected;
    string       lanes_wrong;

    bad_lanes     = '{default: 0};
    lanes_wrong   = "";
    line_read     = "";
    line_expected = "";

    // WINDOWS counts closed windows
    ring_access(1'b0, 12'h006, 16'h0000, windows_value);
    if (windows_value !== 16'(m + 1)) begin
      fail($sformatf("window %0d: WINDOWS %0d, expected %0d", m, windows_value, m + 1));
    end

    for (int k = 0; k < LANES; k++) begin
      bit lane_bad;
      lane_bad = 1'b0;
      for (int q = 0; q < 3; q++) begin
        logic [11:0] base;
        bit          bad;
        base = 12'h200 + 12'(16 * k + 4 * q);
        // Word 0 loads the holding register; words 1 and 2 read it
        for (int w = 0; w < 3; w++) begin
          ring_access(1'b0, base + 12'(w), 16'h0000, word[w]);
        end
        expected      = expected_lts(m, q, k);
        expected_bits = 64'(expected);
        bad = 1'b0;
        for (int w = 0; w < 3; w++) begin
          if (word[w] !== expected_bits[16*w +: 16]) begin
            bad = 1'b1;
          end
        end
        if (bad) begin
          bad_lanes[q]++;
          lane_bad = 1'b1;
          fail($sformatf("window %0d lane %0d %s: read %h_%h_%h, expected %h_%h_%h (%0d)",
                         m, k, (q == 0) ? "S1" : (q == 1) ? "S2" : "C ",
                         word[2], word[1], word[0], expected_bits[47:32],
                         expected_bits[31:16], expected_bits[15:0], expected));
        end
        if (q == 1 && k < 4) begin
          line_read     = {line_read, $sformatf(" %h", word[0])};
          line_expected = {line_expected, $sformatf(" %h", expected_bits[15:0])};
        end
      end
      if (lane_bad) begin
        lanes_wrong = {lanes_wrong, $sformatf(" %0d", k)};
      end
    end
    $display("N_STAT=%0d window %0d (W = cycle %0d): LTS S2 word 0 of lanes 0-3 read%s, expected%s",
             N_STAT, m, window_last[m], line_read, line_expected);
    $display("N_STAT=%0d window %0d: lanes with a wrong 46-bit word: S1 %0d, S2 %0d, C %0d of 32",
             N_STAT, m, bad_lanes[0], bad_lanes[1], bad_lanes[2]);
    if (lanes_wrong != "") begin
      $display("N_STAT=%0d window %0d: wrong lanes:%s", N_STAT, m, lanes_wrong);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [15:0] value;

  initial begin
    done          = 1'b0;
    errors        = 0;
    ring_rst_n    = 1'b0;
    ring_node_id  = NODE;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0;

    #40000 ring_rst_n = 1'b1;
    #20000;
    // CTRL = 0: no adaptation; AVG = 0: K = 0
    ring_access(1'b1, 12'h001, 16'h0000, value);
    ring_access(1'b1, 12'h003, 16'h0000, value);
    ring_access(1'b0, 12'h003, 16'h0000, value);
    if (value !== 16'h0000) begin
      fail($sformatf("AVG reads %h after the write of 0", value));
    end
    // The compute-domain copy follows within 12 ring_clk cycles
    repeat (20) @(posedge ring_clk);

    for (int m = 0; m < 2; m++) begin
      @(posedge clk);
      window_run = m;
      wait (window_closed[m]);
      wait (cycle >= window_last[m] + READ_FROM);
      check_window(m);
    end

    if (errors == 0) begin
      $display("N_STAT=%0d PASS", N_STAT);
    end else begin
      $display("N_STAT=%0d FAIL: %0d mismatches", N_STAT, errors);
    end
    done = 1'b1;
  end

endmodule

// ============================================================================
// Top: both builds of tiac_top on the same clocks
// ============================================================================

module nstat_tb;

  logic clk;
  logic ring_clk;
  bit   done_4;
  bit   done_2;
  int   errors_4;
  int   errors_2;

  initial begin
    clk = 1'b0;
    forever begin
      #444 clk = 1'b1;
      #445 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #5000 ring_clk = !ring_clk;
    end
  end

  nstat_run #(.N_STAT(4)) u_run_4 (.clk(clk), .ring_clk(ring_clk), .done(done_4), .errors(errors_4));
  nstat_run #(.N_STAT(2)) u_run_2 (.clk(clk), .ring_clk(ring_clk), .done(done_2), .errors(errors_2));

  // A run that does not finish is a failure, never a skip
  initial begin
    fork
      wait (done_4 && done_2);
      #200_000_000;
    join_any
    if (!(done_4 && done_2)) begin
      $display("TEST FAIL nstat: runs not finished (N_STAT=4 %0d, N_STAT=2 %0d)", done_4, done_2);
    end else if (errors_4 == 0 && errors_2 == 0) begin
      $display("TEST PASS nstat");
    end else begin
      $display("TEST FAIL nstat: N_STAT=4 %0d mismatches, N_STAT=2 %0d mismatches", errors_4, errors_2);
    end
    $finish;
  end

endmodule
