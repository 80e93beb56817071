// ============================================================================
// feed_tb.sv : feeder routing, masking and neighbour exchange bench
// ============================================================================

module feed_tb;

  import tiac_pkg::*;

  localparam int CYCLES     = 3000;
  localparam int LINK_DOWN  = 1000;
  localparam int LINK_UP    = 1200;
  localparam int BLIP_DOWN  = 1500;
  localparam int BLIP_UP    = 1505;
  localparam int RESET_1    = 2200;
  localparam int RESET_END  = 2224;

  logic                               clk;
  logic                               clk_free;
  logic                               clk_feed;
  logic                               rst;
  logic [LANES*X_W-1:0]               adc_data;
  logic                               adc_valid;
  logic [LANES-1:0]                   adc_ovr;
  logic                               link_active;
  logic                               in_good;
  logic                               in_valid;
  logic                               in_ovr_any;
  logic                               link_q;
  logic [TILES-1:0][12*X_W-1:0]       fd_data;
  logic [TILES-1:0][TILE_LANES-1:0]   fd_ovr;
  logic [TILES-1:0]                   fd_valid;
  logic [TILES-1:0][Y_W-1:0]          q0;
  logic [TILES-1:0][Y_W-1:0]          q3;
  logic [TILES-1:0][Y_W-1:0]          nb_q0_in;
  logic [TILES-1:0][Y_W-1:0]          nb_q3_in;
  logic [TILES-1:0][12*X_W-1:0]       fd_data_pair;
  logic [TILES-1:0][TILE_LANES-1:0]   fd_ovr_pair;
  logic [TILES-1:0]                   fd_valid_pair;
  logic [TILES-1:0][Y_W-1:0]          nb_q0_in_pair;
  logic [TILES-1:0][Y_W-1:0]          nb_q3_in_pair;
  logic                               in_good_pair;
  logic                               in_valid_pair;
  logic                               in_ovr_any_pair;
  logic                               link_q_pair;
  logic                               en_feed;
  logic                               en_seq;
  logic                               en_spur;
  logic [TILES-1:0]                   ctl_unused [5];
  logic                               seq_start;
  logic                               seq_wnum;
  logic                               link_idle;
  logic                               cnt_window;
  logic                               cnt_commit;
  logic                               cnt_ovr;

  // ==========================================================================
  // Design under test: feeders with N_STAT = 4 and 2, gate from tiac_ctl
  // ==========================================================================

  tiac_icg u_icg_free (
    .clk     (clk),
    .en      (1'b1),
    .test_en (1'b0),
    .gclk    (clk_free)
  );

  tiac_icg u_icg_feed (
    .clk     (clk),
    .en      (en_feed),
    .test_en (1'b0),
    .gclk    (clk_feed)
  );

  tiac_feed #(.N_STAT(4)) dut (
    .clk_free    (clk_free),
    .clk_feed    (clk_feed),
    .rst         (rst),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .adc_ovr     (adc_ovr),
    .link_active (link_active),
    .in_good     (in_good),
    .in_valid    (in_valid),
    .in_ovr_any  (in_ovr_any),
    .link_q      (link_q),
    .fd_data     (fd_data),
    .fd_ovr      (fd_ovr),
    .fd_valid    (fd_valid),
    .q0          (q0),
    .nb_q0_in    (nb_q0_in),
    .q3          (q3),
    .nb_q3_in    (nb_q3_in)
  );

  tiac_feed #(.N_STAT(2)) dut_pair (
    .clk_free    (clk_free),
    .clk_feed    (clk_feed),
    .rst         (rst),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .adc_ovr     (adc_ovr),
    .link_active (link_active),
    .in_good     (in_good_pair),
    .in_valid    (in_valid_pair),
    .in_ovr_any  (in_ovr_any_pair),
    .link_q      (link_q_pair),
    .fd_data     (fd_data_pair),
    .fd_ovr      (fd_ovr_pair),
    .fd_valid    (fd_valid_pair),
    .q0          (q0),
    .nb_q0_in    (nb_q0_in_pair),
    .q3          (q3),
    .nb_q3_in    (nb_q3_in_pair)
  );

  tiac_ctl u_ctl (
    .clk            (clk_free),
    .rst            (rst),
    .in_good        (in_good),
    .in_valid       (in_valid),
    .in_ovr_any     (in_ovr_any),
    .link_q         (link_q),
    .clear_busy     (1'b0),
    .seq_busy       (1'b0),
    .seq_commit_req (1'b0),
    .acc_pending    (1'b0),
    .spur_pending   (1'b0),
    .fd_accept      (ctl_unused[0]),
    .ctl_wend       (ctl_unused[1]),
    .ctl_wnum       (ctl_unused[2]),
    .ctl_commit     (ctl_unused[3]),
    .ctl_clk_en     (ctl_unused[4]),
    .seq_start      (seq_start),
    .seq_wnum       (seq_wnum),
    .link_idle      (link_idle),
    .en_feed        (en_feed),
    .en_seq         (en_seq),
    .en_spur        (en_spur),
    .cnt_window     (cnt_window),
    .cnt_commit     (cnt_commit),
    .cnt_ovr        (cnt_ovr)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [7:0]   sample [CYCLES][LANES];
  bit           ovr    [CYCLES][LANES];
  bit           valid  [CYCLES];
  bit           link   [CYCLES];
  bit           reset  [CYCLES];
  logic [9:0]   q0_in  [CYCLES][TILES];
  logic [9:0]   q3_in  [CYCLES][TILES];
  bit           gate   [CYCLES];

  initial begin
    for (int c = 0; c < CYCLES; c++) begin
      for (int k = 0; k < LANES; k++) begin
        sample[c][k] = 8'($urandom);
        ovr[c][k]    = ($urandom_range(63) == 0);
      end
      for (int t = 0; t < TILES; t++) begin
        q0_in[c][t] = 10'($urandom);
        q3_in[c][t] = 10'($urandom);
      end
      valid[c] = ($urandom_range(9) != 0);
      link[c]  = (c >= 8) && !(c >= LINK_DOWN && c < LINK_UP) && !(c >= BLIP_DOWN && c < BLIP_UP);
      reset[c] = (c < 24) || (c >= RESET_1 && c < RESET_END);
    end

    // adc_valid and link_active rise together
    for (int c = LINK_UP - 3; c < LINK_UP + 3; c++) begin
      valid[c] = (c >= LINK_UP);
    end
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  function automatic bit valid_of(int n);
    if (n < 0 || n >= CYCLES) begin
      return 1'b0;
    end
    return valid[n] && link[n] && !reset[n];
  endfunction

  // Feeder stage 1 keeps sample n when it is valid and the domain is out of
  // reset in cycle n+1, when stage 1 loads it
  function automatic bit kept(int n);
    return valid_of(n) && (n + 1 < CYCLES) && !reset[n+1];
  endfunction

  function automatic logic [7:0] lane_of(int n, int k);
    return kept(n) ? sample[n][k] : 8'd0;
  endfunction

  // Lane l of the window of sample n, with the wrap into samples n-1, n+1
  function automatic logic [7:0] window_lane(int n, int l);
    if (l < 0) begin
      return lane_of(n - 1, l + LANES);
    end else if (l >= LANES) begin
      return lane_of(n + 1, l - LANES);
    end
    return lane_of(n, l);
  endfunction

  // ==========================================================================
  // Clock, drive and checks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = !clk;
    end
  end

  int cycle;
  int errors;
  int data_checks;
  int nb_checks;
  int closed_cycles;
  int first_valid_out;

  task automatic check(string name, int c, logic [15:0] actual, logic [15:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors < 20) begin
        $display("MISMATCH %s cycle %0d: got %h, expected %h", name, c, actual, expected);
      end
    end
  endtask

  always @(negedge clk) begin
    // Feeder outputs of cycle c carry sample c-3. They are checked in every
    // cycle at whose end the tiles load them, which is when the feed gate
    // was open in the cycle before.
    if (cycle >= 4 && gate[cycle-1]) begin
      int n;
      n = cycle - 3;
      for (int t = 0; t < TILES; t++) begin
        for (int j = 0; j < 12; j++) begin
          check("fd_data", cycle, 16'(fd_data[t][8*j +: 8]), 16'(window_lane(n, 4*t - 4 + j)));
          check("fd_data pair", cycle, 16'(fd_data_pair[t][8*j +: 8]), 16'(window_lane(n, 4*t - 4 + j)));
        end
        for (int i = 0; i < TILE_LANES; i++) begin
          check("fd_ovr", cycle, 16'(fd_ovr[t][i]), 16'(kept(n) && ovr[n][4*t+i]));
        end
        check("fd_valid", cycle, 16'(fd_valid[t]), 16'(kept(n)));
      end
      data_checks++;
      if (first_valid_out == 0 && cycle > LINK_UP && fd_valid[0]) begin
        first_valid_out = cycle - LINK_UP;
      end
    end

    // Input register flags of cycle c describe sample c-1
    if (cycle >= 1) begin
      logic any;
      any = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        any = any | ovr[cycle-1][k];
      end
      check("in_valid", cycle, 16'(in_valid), 16'(valid_of(cycle-1)));
      check("in_ovr_any", cycle, 16'(in_ovr_any), 16'(any));
      check("in_good", cycle, 16'(in_good), 16'(valid_of(cycle-1) && !any));
      check("link_q", cycle, 16'(link_q), 16'(link[cycle-1]));
    end

    // Neighbour exchange, where the feed gate passed the edges involved
    if (cycle >= 4) begin
      for (int t = 0; t < TILES; t++) begin
        check("nb_q3_in n4", cycle, 16'(nb_q3_in[t]), 16'd0);
        if (gate[cycle-1] && gate[cycle-2]) begin
          if (t < TILES - 1) begin
            check("nb_q0_in", cycle, 16'(nb_q0_in[t]), 16'(q0_in[cycle-2][t+1]));
            check("nb_q0_in pair", cycle, 16'(nb_q0_in_pair[t]), 16'(q0_in[cycle-2][t+1]));
          end else begin
            check("nb_q0_in", cycle, 16'(nb_q0_in[t]), 16'(q0_in[cycle-1][0]));
          end
          if (t > 0) begin
            check("nb_q3_in", cycle, 16'(nb_q3_in_pair[t]), 16'(q3_in[cycle-2][t-1]));
          end else if (gate[cycle-3]) begin
            check("nb_q3_in", cycle, 16'(nb_q3_in_pair[t]), 16'(q3_in[cycle-3][TILES-1]));
          end
          nb_checks++;
        end
      end
    end

    // Inputs of cycle c
    if (cycle < CYCLES) begin
      gate[cycle] = en_feed;
      if (!en_feed) begin
        closed_cycles++;
      end
      rst         = reset[cycle];
      adc_valid   = valid[cycle];
      link_active = link[cycle];
      for (int k = 0; k < LANES; k++) begin
        adc_data[8*k +: 8] = sample[cycle][k];
        adc_ovr[k]         = ovr[cycle][k];
      end
      for (int t = 0; t < TILES; t++) begin
        q0[t] = q0_in[cycle][t];
        q3[t] = q3_in[cycle][t];
      end
    end
    cycle++;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  initial begin
    cycle           = 0;
    errors          = 0;
    closed_cycles   = 0;
    first_valid_out = 0;
    wait (cycle == CYCLES - 1);
    @(negedge clk);

    $display("cycles with routing checks    %0d", data_checks);
    $display("tile-cycles with nb checks    %0d", nb_checks);
    $display("cycles with the feed gate shut %0d", closed_cycles);
    $display("first valid fd after link-up  cycle n+%0d", first_valid_out);

    if (closed_cycles < 100 || first_valid_out != 3) begin
      errors++;
      $display("MISMATCH gating cases not reached");
    end
    if (errors == 0) begin
      $display("TEST PASS feed");
    end else begin
      $display("TEST FAIL feed: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
