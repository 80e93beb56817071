// ============================================================================
// tiac_seq.sv : adaptation sequencer, masters and register access
// ============================================================================

module tiac_seq #(
  parameter  int N_STAT = tiac_pkg::STAT_UNITS,
  localparam int RD_W   = (N_STAT == 2) ? 101 : 73
) (
  input  logic                   clk,
  input  logic                   rst,

  // Time base
  input  logic                   seq_start,
  input  logic                   seq_wnum,
  input  logic                   link_idle,
  output logic                   seq_busy,
  output logic                   seq_commit_req,
  output logic                   clear_busy,

  // Statistics read-out of the eight tiles
  output logic [1:0]             rd_lane,
  input  logic [7:0][RD_W-1:0]   rd_data,

  // Coefficient broadcast
  output logic                   cb_valid,
  output logic [2:0]             cb_tile,
  output logic [1:0]             cb_lane,
  output logic [35:0]            cb_data,

  // SRAMs, index 2q + bank
  output logic [5:0]             sram_ren,
  output logic [4:0]             sram_raddr,
  input  logic [5:0][45:0]       sram_rdata,
  output logic [5:0]             sram_wen,
  output logic [4:0]             sram_waddr,
  output logic [2:0][45:0]       sram_wdata,

  // Settings, compute-domain copies
  input  logic [2:0]             set_adapt,
  input  logic [3:0]             set_mu_o,
  input  logic [3:0]             set_mu_g,
  input  logic [3:0]             set_mu_s,
  input  logic [3:0]             set_k,

  // Register access from the ring node
  input  logic                   acc_req,
  input  logic                   acc_write,
  input  logic [11:0]            acc_addr,
  input  logic [15:0]            acc_wdata,
  output logic                   acc_ack,
  output logic [15:0]            acc_rdata,

  // Spur-bin monitor
  output logic                   spur_start,
  input  logic                   spur_busy,
  input  logic                   spur_hold,
  input  logic                   spur_bank,
  output logic                   newest_bank,
  input  logic                   sp_rd_req,
  input  logic [1:0]             sp_rd_q,
  input  logic [4:0]             sp_rd_addr,
  output logic                   sp_rd_gnt,
  output logic [23:0]            sp_rd_data,
  output logic [5:0]             sp_res_addr,
  input  logic [15:0]            sp_res_data,

  // Counter pulses and status
  input  logic                   cnt_window,
  input  logic                   cnt_commit,
  input  logic                   cnt_ovr,
  input  logic                   link_q
);

  // --------------------------------------------------------------------------
  // Widths and limits
  // --------------------------------------------------------------------------

  localparam int LANES      = 32;
  localparam int LTS_W      = 46;
  localparam int MO_W       = 18;
  localparam int MG_W       = 22;
  localparam int MS_W       = 20;
  localparam int P_W        = 28;
  localparam int Q_W        = 30;
  localparam int DIFF_W     = 30;
  localparam int LANE_SHIFT = (N_STAT == 2) ? 4 : 5;

  localparam logic [MG_W-1:0] GAIN_ONE = 22'd2097152;

  // Update schedule, in cycles after seq_start
  localparam logic [6:0] T_TOTAL_FIRST = 7'd2;
  localparam logic [6:0] T_TOTAL_LAST  = 7'd4;
  localparam logic [6:0] T_TOTAL_Q     = 7'd6;
  localparam logic [6:0] T_TOTAL_REF   = 7'd7;
  localparam logic [6:0] T_TOTAL_LEAD  = 7'd8;
  localparam logic [6:0] T_TOTAL_SHIFT = 7'd9;
  localparam logic [6:0] T_LTS_READ    = 7'd8;
  localparam logic [6:0] T_LANE_LOAD   = 7'd9;
  localparam logic [6:0] T_STEP_DIFF   = 7'd10;
  localparam logic [6:0] T_STEP_SHIFT  = 7'd11;
  localparam logic [6:0] T_STEP_ADD    = 7'd12;
  localparam logic [6:0] T_STEP_SUM    = 7'd13;
  localparam logic [6:0] T_SWAP        = 7'd44;
  localparam logic [6:0] T_BCAST_SEL   = 7'd44;
  localparam logic [6:0] T_CENTRE      = 7'd45;
  localparam logic [6:0] T_BCAST_SUB   = 7'd46;
  localparam logic [6:0] T_BCAST_ROUND = 7'd47;
  localparam logic [6:0] T_CENTRE_END  = 7'd78;
  localparam logic [6:0] T_BUSY_LAST   = 7'd80;
  localparam logic [6:0] T_UPDATE_LAST = 7'd101;

  // Register map
  localparam logic [11:0] ADDR_CMD       = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h005;
  localparam logic [11:0] ADDR_WINDOWS   = 12'h006;
  localparam logic [11:0] ADDR_COMMITS   = 12'h007;
  localparam logic [11:0] ADDR_OVERLOADS = 12'h008;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------



  function automatic logic [MO_W-1:0] sat_offset(input logic signed [MO_W+1:0] value);
    if (value > (MO_W+2)'(131071)) begin
      sat_offset = MO_W'(131071);
    end else if (value < -(MO_W+2)'(131072)) begin
      sat_offset = MO_W'(-131072);
    end else begin
      sat_offset = value[MO_W-1:0];
    end
  endfunction

  function automatic logic [MG_W-1:0] sat_gain(input logic signed [DIFF_W+2:0] value);
    if (value > (DIFF_W+3)'(4194303)) begin
      sat_gain = MG_W'(4194303);
    end else if (value < 0) begin
      sat_gain = '0;
    end else begin
      sat_gain = value[MG_W-1:0];
    end
  endfunction

  function automatic logic [MS_W-1:0] sat_skew(input logic signed [DIFF_W+1:0] value);
    if (value > (DIFF_W+2)'(524287)) begin
      sat_skew = MS_W'(524287);
    end else if (value < -(DIFF_W+2)'(524288)) begin
      sat_skew = MS_W'(-524288);
    end else begin
      sat_skew = value[MS_W-1:0];
    end
  endfunction

  // Broadcast format: (m + 128) >>> 8, saturated
  function automatic logic [35:0] round_set(input logic signed [MO_W-1:0] offset,
                                            input logic        [MG_W-1:0] gain,
                                            input logic signed [MS_W-1:0] skew);
    logic signed [MO_W:0] offset_sum;
    logic        [MG_W:0] gain_sum;
    logic signed [MS_W:0] skew_sum;
    logic        [9:0]    offset_out;
    logic        [13:0]   gain_out;
    logic        [11:0]   skew_out;
    offset_sum = (MO_W+1)'(offset) + (MO_W+1)'(128);
    gain_sum   = (MG_W+1)'(gain) + (MG_W+1)'(128);
    skew_sum   = (MS_W+1)'(skew) + (MS_W+1)'(128);
    if (offset_sum[MO_W] != offset_sum[MO_W-1]) begin
      offset_out = {offset_sum[MO_W], {9{~offset_sum[MO_W]}}};
    end else begin
      offset_out = offset_sum[17:8];
    end
    if (gain_sum[MG_W]) begin
      gain_out = 14'h3FFF;
    end else begin
      gain_out = gain_sum[21:8];
    end
    if (skew_sum[MS_W] != skew_sum[MS_W-1]) begin
      skew_out = {skew_sum[MS_W], {11{~skew_sum[MS_W]}}};
    end else begin
      skew_out = skew_sum[19:8];
    end
    round_set = {skew_out, gain_out, offset_out};
  endfunction

  function automatic logic [4:0] lead_one(input logic signed [Q_W-1:0] value);
    lead_one = 5'd0;
    for (int bit_index = 1; bit_index < Q_W - 1; bit_index++) begin
      if (value[bit_index] && !value[Q_W-1]) begin
        lead_one = 5'(bit_index);
      end
    end
  endfunction

  function automatic logic [4:0] step_shift(input logic [4:0] lead,
                                            input logic [3:0] mu,
                                            input logic [4:0] base);
    logic signed [6:0] total;
    total = 7'(lead) + 7'(mu) - 7'(base);
    if (total < 0) begin
      step_shift = 5'd0;
    end else begin
      step_shift = total[4:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Read-out fields and SRAM words
  // --------------------------------------------------------------------------

  logic        [26:0]       tile_s2 [8];
  logic signed [27:0]       tile_s1 [8];
  logic signed [27:0]       tile_c  [8];
  logic        [LTS_W-1:0]  sram_word [6];
  logic        [23:0]       sram_high [6];

  for (genvar t = 0; t < 8; t++) begin : g_tile_fields
    assign tile_s1[t] = 28'(signed'(rd_data[t][17:0]));
    assign tile_s2[t] = rd_data[t][44:18];
    assign tile_c[t]  = signed'(rd_data[t][72:45]);
  end

  // The spur monitor takes only v = L >>> 22 of a word
  for (genvar i = 0; i < 6; i++) begin : g_sram_words
    assign sram_word[i] = sram_rdata[i];
    assign sram_high[i] = sram_rdata[i][45:22];
  end

  // --------------------------------------------------------------------------
  // SRAM clear after reset
  // --------------------------------------------------------------------------

  // The write registers themselves count through the 32 addresses, with
  // every write enable high and the data at zero.
  logic [5:0]            wen_q;
  logic [4:0]            waddr_q;
  logic [2:0][LTS_W-1:0] wdata_q;

  assign sram_wen   = wen_q;
  assign sram_waddr = waddr_q;
  assign sram_wdata = wdata_q;

  // --------------------------------------------------------------------------
  // Schedule counter
  // --------------------------------------------------------------------------

  logic       active;
  logic       commit_mode;
  logic [6:0] tick;
  logic       commit_pending;
  logic       commit_launch;
  logic       engine_free;
  logic [2:0] acc_stage;

  assign engine_free   = ~active & ~clear_busy;
  assign commit_launch = commit_pending & link_idle & engine_free & (acc_stage == 3'd0) & ~seq_start;

  logic       active_next;
  logic       commit_mode_next;
  logic [6:0] tick_next;

  always_comb begin
    active_next      = active;
    commit_mode_next = commit_mode;
    tick_next        = tick;
    if (seq_start) begin
      active_next      = 1'b1;
      commit_mode_next = 1'b0;
      tick_next        = 7'd1;
    end else if (commit_launch) begin
      active_next      = 1'b1;
      commit_mode_next = 1'b1;
      tick_next        = T_BCAST_SEL;
    end else if (active) begin
      tick_next = tick + 7'd1;
      if ((commit_mode && tick == T_BUSY_LAST) || tick == T_UPDATE_LAST) begin
        active_next = 1'b0;
        tick_next   = 7'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      commit_mode <= 1'b0;
      tick        <= 7'd0;
    end else begin
      active      <= active_next;
      commit_mode <= commit_mode_next;
      tick        <= tick_next;
    end
  end

  // Update phases, decoded from the counter
  logic update_on;
  logic lts_read;
  logic step_diff;
  logic step_shift_on;
  logic step_add;
  logic step_sum;
  logic bcast_select;
  logic bcast_sub;
  logic bcast_round;

  assign update_on     = active & ~commit_mode;
  assign lts_read      = update_on & (tick >= T_LTS_READ) & (tick < T_LTS_READ + 7'd32);
  assign step_diff     = update_on & (tick >= T_STEP_DIFF) & (tick < T_STEP_DIFF + 7'd32);
  assign step_shift_on = update_on & (tick >= T_STEP_SHIFT) & (tick < T_STEP_SHIFT + 7'd32);
  assign step_add      = update_on & (tick >= T_STEP_ADD) & (tick < T_STEP_ADD + 7'd32);
  assign step_sum      = update_on & (tick >= T_STEP_SUM) & (tick < T_STEP_SUM + 7'd32);
  assign bcast_select  = active & (tick >= T_BCAST_SEL) & (tick < T_BCAST_SEL + 7'd32);
  assign bcast_sub     = active & (tick >= T_BCAST_SUB) & (tick < T_BCAST_SUB + 7'd32);
  assign bcast_round   = active & (tick >= T_BCAST_ROUND) & (tick < T_BCAST_ROUND + 7'd32);

  assign rd_lane  = tick[1:0];

  // Totals pass, decoded one cycle ahead
  // Each flop takes its decode of the counter's next state, so it equals the
  // same decode of tick in every cycle. The totals' enables and first-row
  // selects reach about 66 registers; decoded from tick they missed setup by
  // 49 ps at SS (run top_5). total_ref serves two statistics units only,
  // total_last four.
  logic       update_next;
  logic       total_add;
  logic       total_first;
  logic       total_last;
  logic       total_mean;
  logic       total_ref;
  logic       total_lead;
  logic       total_shift;

  assign update_next = active_next & ~commit_mode_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_add   <= 1'b0;
      total_first <= 1'b0;
      total_last  <= 1'b0;
      total_mean  <= 1'b0;
      total_ref   <= 1'b0;
      total_lead  <= 1'b0;
      total_shift <= 1'b0;
    end else begin
      total_add   <= update_next & (tick_next >= T_TOTAL_FIRST) & (tick_next <= T_TOTAL_LAST + 7'd1);
      total_first <= (tick_next == T_TOTAL_FIRST);
      total_last  <= update_next & (tick_next == T_TOTAL_LAST);
      total_mean  <= update_next & (tick_next == T_TOTAL_Q);
      total_ref   <= update_next & (tick_next == T_TOTAL_REF);
      total_lead  <= update_next & (tick_next == T_TOTAL_LEAD);
      total_shift <= update_next & (tick_next == T_TOTAL_SHIFT);
    end
  end

  // A waiting ring commit keeps the sequencer's clock gate open
  assign seq_busy = (active & (tick <= T_BUSY_LAST)) | commit_pending;

  // --------------------------------------------------------------------------
  // Settings and banks, sampled at the update start
  // --------------------------------------------------------------------------

  logic [2:0] adapt;
  logic [3:0] mu_o;
  logic [3:0] mu_g;
  logic [3:0] mu_s;
  logic [3:0] depth;
  logic       parity;
  logic       read_bank;
  logic       write_bank;

  always_ff @(posedge clk) begin
    if (seq_start) begin
      adapt     <= set_adapt;
      mu_o      <= set_mu_o;
      mu_g      <= set_mu_g;
      mu_s      <= set_mu_s;
      depth     <= set_k;
      parity    <= seq_wnum;
      read_bank <= newest_bank;

      // A spur pass holding the other bank turns the update in place
      if (spur_hold && spur_bank == ~newest_bank) begin
        write_bank <= newest_bank;
      end else begin
        write_bank <= ~newest_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_bank <= 1'b0;
    end else if (update_on && tick == T_SWAP) begin
      newest_bank <= write_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Totals over the eight tiles
  // --------------------------------------------------------------------------

  logic        [P_W-1:0]      pair_power [4];
  logic signed [P_W:0]        pair_corr [4];
  logic        [31:0]         total_power;
  logic signed [32:0]         total_corr;
  logic        [P_W-1:0]      mean_power;
  logic signed [Q_W-1:0]      mean_diff;
  logic        [P_W-1:0]      ref_power;
  logic signed [Q_W-1:0]      ref_diff;
  logic        [4:0]          lead_power;
  logic        [4:0]          lead_diff;
  logic        [4:0]          shift_gain;
  logic        [4:0]          shift_skew;

  // Tiles' sums arrive from up to 250 um away, after the tile's own
  // clock-to-output, so the first stage adds only pairs of tiles, each with
  // one sparse-tree adder (tiac_tree_add); with four tiles a stage, two
  // carry-save levels ahead of the add missed by 67 ps after the tree (run
  // top_3). The running totals take the four pairs through three carry-save
  // levels and one sparse-tree adder.
  logic [P_W-1:0] pair_power_sum [4];
  logic [P_W:0]   pair_corr_sum  [4];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    tiac_tree_add #(.W(P_W)) u_power (
      .a   (P_W'(tile_s2[2*pair])),
      .b   (P_W'(tile_s2[2*pair+1])),
      .sum (pair_power_sum[pair])
    );
    tiac_tree_add #(.W(P_W+1)) u_corr (
      .a   ((P_W+1)'(tile_c[2*pair])),
      .b   ((P_W+1)'(tile_c[2*pair+1])),
      .sum (pair_corr_sum[pair])
    );
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_power[pair] <= pair_power_sum[pair];
      pair_corr[pair]  <= signed'(pair_corr_sum[pair]);
    end
  end

  // Five operands to two rows: three carry-save levels
  function automatic logic [65:0] save_five(input logic [32:0] first,
                                            input logic [32:0] second,
                                            input logic [32:0] third,
                                            input logic [32:0] fourth,
                                            input logic [32:0] fifth);
    logic [32:0] sum_one;
    logic [32:0] carry_one;
    logic [32:0] sum_two;
    logic [32:0] carry_two;
    logic [32:0] sum_three;
    logic [32:0] carry_three;
    sum_one     = first ^ second ^ third;
    carry_one   = ((first & second) | (first & third) | (second & third)) << 1;
    sum_two     = sum_one ^ carry_one ^ fourth;
    carry_two   = ((sum_one & carry_one) | (sum_one & fourth) | (carry_one & fourth)) << 1;
    sum_three   = sum_two ^ carry_two ^ fifth;
    carry_three = ((sum_two & carry_two) | (sum_two & fifth) | (carry_two & fifth)) << 1;
    save_five   = {carry_three, sum_three};
  endfunction

  logic [65:0] power_rows;
  logic [65:0] corr_rows;
  logic [32:0] power_next;
  logic [32:0] corr_next;

  assign power_rows = save_five(total_first ? 33'd0 : 33'(total_power),
                                33'(pair_power[0]), 33'(pair_power[1]),
                                33'(pair_power[2]), 33'(pair_power[3]));
  assign corr_rows  = save_five(total_first ? 33'd0 : 33'(total_corr),
                                33'(pair_corr[0]), 33'(pair_corr[1]),
                                33'(pair_corr[2]), 33'(pair_corr[3]));

  tiac_tree_add #(.W(33)) u_power_total (
    .a   (power_rows[32:0]),
    .b   (power_rows[65:33]),
    .sum (power_next)
  );
  tiac_tree_add #(.W(33)) u_corr_total (
    .a   (corr_rows[32:0]),
    .b   (corr_rows[65:33]),
    .sum (corr_next)
  );

  always_ff @(posedge clk) begin
    if (total_add) begin
      total_power <= power_next[31:0];
      total_corr  <= signed'(corr_next);
    end
  end

  // Means over the measured lanes
  logic signed [33:0] total_diff;

  assign total_diff = signed'({2'b00, total_power}) - 34'(total_corr);

  always_ff @(posedge clk) begin
    if (total_mean) begin
      mean_power <= P_W'(total_power >> LANE_SHIFT);
      mean_diff  <= Q_W'(total_diff >>> LANE_SHIFT);
    end
  end

  // References: with two units, the mean with the other parity's latest window
  generate
    if (N_STAT == 2) begin : g_reference_pair
      logic [1:0]                 seen;
      logic [P_W-1:0]             last_power [2];
      logic signed [Q_W-1:0]      last_diff [2];
      logic [P_W-1:0]             other_power;
      logic signed [Q_W-1:0]      other_diff;

      assign other_power = seen[~parity] ? last_power[~parity] : mean_power;
      assign other_diff  = seen[~parity] ? last_diff[~parity]  : mean_diff;

      always_ff @(posedge clk) begin
        if (rst) begin
          seen <= 2'b00;
        end else if (total_ref) begin
          seen[parity] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (total_ref) begin
          last_power[parity] <= mean_power;
          last_diff[parity]  <= mean_diff;
          ref_power          <= P_W'(((P_W+1)'(mean_power) + (P_W+1)'(other_power)) >> 1);
          ref_diff           <= Q_W'(((Q_W+1)'(mean_diff) + (Q_W+1)'(other_diff)) >>> 1);
        end
      end
    end else begin : g_reference_single
      assign ref_power = mean_power;
      assign ref_diff  = mean_diff;
    end
  endgenerate

  // Step normalisation
  always_ff @(posedge clk) begin
    if (total_lead) begin
      lead_power <= lead_one(Q_W'(ref_power));
      lead_diff  <= lead_one(ref_diff);
    end
  end

  always_ff @(posedge clk) begin
    if (total_shift) begin
      shift_gain <= step_shift(lead_power, mu_g, 5'd20);
      shift_skew <= step_shift(lead_diff, mu_s, 5'd17);
    end
  end

  // --------------------------------------------------------------------------
  // Lane pass: window sums and long-term words of lane k
  // --------------------------------------------------------------------------

  // Datapath registers load in every cycle. The phase flags qualify every
  // use of them, and the clock gate stops them between updates.

  logic [4:0]                  load_lane;
  logic [2:0]                  load_tile;
  logic signed [17:0]          lane_s1;
  logic        [26:0]          lane_s2;
  logic signed [27:0]          lane_c;
  logic signed [27:0]          lane_c_prev;
  logic [4:0]                  lane_index;
  logic signed [LTS_W-1:0]     lts_old [3];

  assign load_lane = 5'(tick - T_LANE_LOAD);
  assign load_tile = load_lane[4:2];

  always_ff @(posedge clk) begin
    lane_s1    <= 18'(tile_s1[load_tile]);
    lane_s2    <= tile_s2[load_tile];
    lane_c     <= tile_c[load_tile];
    lane_index <= load_lane;
    for (int q = 0; q < 3; q++) begin
      lts_old[q] <= sram_word[2*q + int'(read_bank)];
    end
  end

  // Previous lane's correlation: lane 31 from the totals pass, then each
  // lane's own C as the pass moves on; with two units the tile's Cp.
  generate
    if (N_STAT == 2) begin : g_prev_pair
      logic signed [27:0] tile_cp [8];

      for (genvar t = 0; t < 8; t++) begin : g_tile_cp
        assign tile_cp[t] = signed'(rd_data[t][100:73]);
      end

      always_ff @(posedge clk) begin
        lane_c_prev <= tile_cp[load_tile];
      end
    end else begin : g_prev_single
      logic signed [27:0] c_last;

      always_ff @(posedge clk) begin
        if (total_last) begin
          c_last <= tile_c[7];
        end else if (step_diff) begin
          c_last <= lane_c;
        end
      end

      assign lane_c_prev = c_last;
    end
  endgenerate

  logic lane_measured;

  assign lane_measured = (N_STAT == 4) | (lane_index[0] == parity);

  // --------------------------------------------------------------------------
  // Lane pass, stage 1: differences, L + S and L >>> K
  // --------------------------------------------------------------------------

  logic signed [LTS_W-1:0]     lts_window [3];
  logic signed [LTS_W-1:0]     lts_sum [3];
  logic signed [LTS_W-1:0]     lts_decay [3];
  logic signed [DIFF_W-1:0]     diff_gain;
  logic signed [DIFF_W-1:0]     diff_skew;
  logic signed [17:0]           diff_s1;
  logic [4:0]                   diff_lane;
  logic                         diff_measured;

  // Unmeasured lanes read zero sums, so only the decay needs a gate
  assign lts_window[0] = LTS_W'(lane_s1);
  assign lts_window[1] = LTS_W'({1'b0, lane_s2});
  assign lts_window[2] = LTS_W'(lane_c);

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      lts_sum[q] <= lts_old[q] + lts_window[q];
      if (lane_measured) begin
        lts_decay[q] <= lts_old[q] >>> depth;
      end else begin
        lts_decay[q] <= '0;
      end
    end
    diff_gain     <= DIFF_W'(signed'({1'b0, ref_power})) - DIFF_W'(signed'({1'b0, lane_s2}));
    diff_skew     <= DIFF_W'(lane_c) - DIFF_W'(lane_c_prev);
    diff_s1       <= lane_s1;
    diff_lane     <= lane_index;
    diff_measured <= lane_measured;
  end

  // --------------------------------------------------------------------------
  // Lane pass, stage 2: new long-term words and step shifts
  // --------------------------------------------------------------------------

  logic signed [MO_W-1:0]   delta_offset;
  logic signed [DIFF_W-1:0] delta_gain;
  logic signed [DIFF_W-1:0] delta_skew;
  logic                     delta_measured;

  always_ff @(posedge clk) begin
    delta_offset   <= diff_s1 >>> mu_o;
    delta_gain     <= diff_gain >>> shift_gain;
    delta_skew     <= diff_skew >>> shift_skew;
    delta_measured <= diff_measured;
  end

  // Write registers: SRAM clear after reset, then the lane pass
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b1;
      wen_q      <= 6'b111111;
      waddr_q    <= 5'd0;
      wdata_q    <= '0;
    end else if (clear_busy) begin
      waddr_q <= waddr_q + 5'd1;
      if (waddr_q == 5'd31) begin
        clear_busy <= 1'b0;
        wen_q      <= 6'b000000;
      end
    end else begin
      wen_q <= 6'b000000;
      if (step_shift_on) begin
        for (int q = 0; q < 3; q++) begin
          wen_q[2*q + int'(write_bank)] <= 1'b1;
          wdata_q[q]                    <= lts_sum[q] - lts_decay[q];
        end
        waddr_q <= diff_lane;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Masters
  // --------------------------------------------------------------------------

  logic signed [MO_W-1:0] master_offset [LANES];
  logic        [MG_W-1:0] master_gain   [LANES];
  logic signed [MS_W-1:0] master_skew   [LANES];

  logic [4:0]             select_lane;
  logic signed [MO_W-1:0] read_offset;
  logic        [MG_W-1:0] read_gain;
  logic signed [MS_W-1:0] read_skew;
  logic [4:0]             read_lane;

  // Master writes are registered once (write_*) from the step, re-centring
  // and register-access choices (write_*_next): the gain step's add and
  // saturation then end at one register instead of the 32-way master
  // write (sign-off of run top_4: -30.6 ps at SS from read_gain into
  // master_gain). The write lands one cycle later; no master is read in
  // the cycle after its write (steps at ticks 12 to 43 land by 44, the
  // broadcast reads lane 0 at 44 and lane n at 44 + n).
  logic [4:0]             write_lane;
  logic                   write_offset_on;
  logic                   write_gain_on;
  logic                   write_skew_on;
  logic signed [MO_W-1:0] write_offset;
  logic        [MG_W-1:0] write_gain;
  logic signed [MS_W-1:0] write_skew;
  logic [4:0]             write_lane_next;
  logic                   write_offset_on_next;
  logic                   write_gain_on_next;
  logic                   write_skew_on_next;
  logic signed [MO_W-1:0] write_offset_next;
  logic        [MG_W-1:0] write_gain_next;
  logic signed [MS_W-1:0] write_skew_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_offset_on <= 1'b0;
      write_gain_on   <= 1'b0;
      write_skew_on   <= 1'b0;
    end else begin
      write_offset_on <= write_offset_on_next;
      write_gain_on   <= write_gain_on_next;
      write_skew_on   <= write_skew_on_next;
    end
    write_lane   <= write_lane_next;
    write_offset <= write_offset_next;
    write_gain   <= write_gain_next;
    write_skew   <= write_skew_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        master_offset[lane] <= '0;
        master_gain[lane]   <= GAIN_ONE;
        master_skew[lane]   <= '0;
      end
    end else begin
      if (write_offset_on) begin
        master_offset[write_lane] <= write_offset;
      end
      if (write_gain_on) begin
        master_gain[write_lane] <= write_gain;
      end
      if (write_skew_on) begin
        master_skew[write_lane] <= write_skew;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_offset <= master_offset[select_lane];
    read_gain   <= master_gain[select_lane];
    read_skew   <= master_skew[select_lane];
    read_lane   <= select_lane;
  end

  // --------------------------------------------------------------------------
  // Lane pass, stage 3: steps
  // --------------------------------------------------------------------------

  logic                   step_offset_on;
  logic                   step_gain_on;
  logic                   step_skew_on;
  logic signed [MO_W-1:0] stepped_offset;
  logic        [MG_W-1:0] stepped_gain;
  logic signed [MS_W-1:0] stepped_skew;
  logic        [MG_W-1:0] sum_gain_in;
  logic signed [MS_W-1:0] sum_skew_in;

  assign step_offset_on = delta_measured & adapt[0];
  assign step_gain_on   = delta_measured & adapt[1];
  assign step_skew_on   = delta_measured & adapt[2];

  // The three steps, each with a sparse-tree adder
  logic [MO_W+1:0]   offset_step;
  logic [DIFF_W+2:0] gain_step;
  logic [DIFF_W+1:0] skew_step;

  tiac_tree_add #(.W(MO_W+2)) u_offset_step (
    .a   ((MO_W+2)'(read_offset)),
    .b   ((MO_W+2)'(delta_offset)),
    .sum (offset_step)
  );
  tiac_tree_add #(.W(DIFF_W+3)) u_gain_step (
    .a   ((DIFF_W+3)'(read_gain)),
    .b   ((DIFF_W+3)'(delta_gain)),
    .sum (gain_step)
  );
  tiac_tree_add #(.W(DIFF_W+2)) u_skew_step (
    .a   ((DIFF_W+2)'(read_skew)),
    .b   ((DIFF_W+2)'(delta_skew)),
    .sum (skew_step)
  );

  always_comb begin
    stepped_offset = read_offset;
    stepped_gain   = read_gain;
    stepped_skew   = read_skew;
    if (step_offset_on) begin
      stepped_offset = sat_offset(offset_step);
    end
    if (step_gain_on) begin
      stepped_gain = sat_gain(gain_step);
    end
    if (step_skew_on) begin
      stepped_skew = sat_skew(skew_step);
    end
  end

  always_ff @(posedge clk) begin
    sum_gain_in <= stepped_gain;
    sum_skew_in <= stepped_skew;
  end

  // Sums of the stepped masters for the re-centring
  logic        [MG_W+4:0] sum_gain;
  logic signed [MS_W+4:0] sum_skew;
  logic signed [MG_W:0]   centre_gain;
  logic signed [MS_W-1:0] centre_skew;

  always_ff @(posedge clk) begin
    if (step_sum) begin
      if (tick == T_STEP_SUM) begin
        sum_gain <= (MG_W+5)'(sum_gain_in);
        sum_skew <= (MS_W+5)'(sum_skew_in);
      end else begin
        sum_gain <= sum_gain + (MG_W+5)'(sum_gain_in);
        sum_skew <= sum_skew + (MS_W+5)'(sum_skew_in);
      end
    end
  end

  // Corrections stay zero outside the broadcast pass of an update
  always_ff @(posedge clk) begin
    if (rst || (active && tick == T_CENTRE_END)) begin
      centre_gain <= '0;
      centre_skew <= '0;
    end else if (update_on && tick == T_CENTRE) begin
      if (adapt[1]) begin
        centre_gain <= signed'({1'b0, sum_gain[MG_W+4:5]}) - signed'({1'b0, GAIN_ONE});
      end
      if (adapt[2]) begin
        centre_skew <= MS_W'(sum_skew >>> 5);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast pass: re-centring, rounding, broadcast
  // --------------------------------------------------------------------------

  logic signed [MO_W-1:0] centred_offset;
  logic        [MG_W-1:0] centred_gain;
  logic signed [MS_W-1:0] centred_skew;
  logic        [4:0]      centred_lane;
  logic        [MG_W-1:0] centre_gain_value;
  logic signed [MS_W-1:0] centre_skew_value;
  logic        [35:0]     rounded;
  logic        [4:0]      rounded_lane;
  logic                   cb_valid_q;

  assign centre_gain_value = sat_gain(signed'((DIFF_W+3)'(read_gain)) - (DIFF_W+3)'(centre_gain));
  assign centre_skew_value = sat_skew((DIFF_W+2)'(read_skew) - (DIFF_W+2)'(centre_skew));

  always_ff @(posedge clk) begin
    centred_offset <= read_offset;
    centred_gain   <= centre_gain_value;
    centred_skew   <= centre_skew_value;
    centred_lane   <= read_lane;
    rounded        <= round_set(centred_offset, centred_gain, centred_skew);
    rounded_lane   <= centred_lane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cb_valid_q <= 1'b0;
    end else begin
      cb_valid_q <= bcast_round;
    end
  end

  assign cb_valid = cb_valid_q;
  assign cb_tile  = rounded_lane[4:2];
  assign cb_lane  = rounded_lane[1:0];
  assign cb_data  = rounded;

  // Ring commit: request the commit after the last broadcast word
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_commit_req <= 1'b0;
    end else begin
      seq_commit_req <= active & commit_mode & (tick == T_BUSY_LAST - 7'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  logic        armed;
  logic        acc_take;
  logic        acc_needs_engine;
  logic [11:0] acc_address;
  logic        acc_is_write;
  logic [15:0] acc_data;
  logic        acc_coef;
  logic        acc_lts;
  logic        acc_spur;
  logic [4:0]  acc_lane;
  logic [1:0]  acc_part;
  logic [1:0]  acc_q;
  logic        acc_bank;
  logic        ring_read;
  logic [15:0] acc_read_value;
  logic [45:0] holding;
  logic [15:0] count_windows;
  logic [15:0] count_commits;
  logic [15:0] count_overloads;
  logic        spur_wait;
  logic [7:0]  status;

  // COEF and LTS need the masters or the SRAMs and wait for a free engine
  assign acc_needs_engine = (acc_addr[11:7] == 5'b00010) | (acc_addr[11:9] == 3'b001);
  assign acc_take         = acc_req & armed & (acc_stage == 3'd0)
                          & (~acc_needs_engine | (engine_free & ~commit_launch));

  assign acc_coef = (acc_address[11:7] == 5'b00010);
  assign acc_lts  = (acc_address[11:9] == 3'b001);
  assign acc_spur = (acc_address[11:6] == 6'b010000);
  assign acc_lane = acc_coef ? acc_address[6:2] : acc_address[8:4];
  assign acc_part = acc_address[1:0];
  assign acc_q    = acc_address[3:2];

  // A request is served once; the next one must be seen low first
  always_ff @(posedge clk) begin
    if (rst) begin
      armed     <= 1'b0;
      acc_stage <= 3'd0;
      acc_ack   <= 1'b0;
    end else begin
      acc_ack <= 1'b0;
      if (!acc_req) begin
        armed <= 1'b1;
      end
      if (acc_take) begin
        armed     <= 1'b0;
        acc_stage <= 3'd1;
      end else if (acc_stage == 3'd4) begin
        acc_stage <= 3'd0;
        acc_ack   <= 1'b1;
      end else if (acc_stage != 3'd0) begin
        acc_stage <= acc_stage + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_take) begin
      acc_address  <= acc_addr;
      acc_is_write <= acc_write;
      acc_data     <= acc_wdata;
      acc_bank     <= newest_bank;
      sp_res_addr  <= acc_addr[5:0];
    end
  end

  // Master path select: lane pass, broadcast pass, or a COEF read
  always_ff @(posedge clk) begin
    if (rst) begin
      select_lane <= 5'd0;
    end else if (step_diff) begin
      select_lane <= lane_index;
    end else if (bcast_select) begin
      select_lane <= 5'(tick - T_BCAST_SEL);
    end else if (acc_take) begin
      select_lane <= acc_addr[6:2];
    end
  end

  // Master writes: steps, re-centring, COEF writes
  always_comb begin
    write_lane_next      = read_lane;
    write_offset_on_next = 1'b0;
    write_gain_on_next   = 1'b0;
    write_skew_on_next   = 1'b0;
    write_offset_next    = stepped_offset;
    write_gain_next      = stepped_gain;
    write_skew_next      = stepped_skew;
    if (step_add) begin
      write_offset_on_next = 1'b1;
      write_gain_on_next   = 1'b1;
      write_skew_on_next   = 1'b1;
    end else if (update_on && bcast_sub) begin
      write_gain_on_next   = 1'b1;
      write_skew_on_next   = 1'b1;
      write_gain_next      = centre_gain_value;
      write_skew_next      = centre_skew_value;
    end else if (acc_stage == 3'd1 && acc_coef && acc_is_write) begin
      write_lane_next      = acc_lane;
      write_offset_on_next = (acc_part == 2'd0);
      write_gain_on_next   = (acc_part == 2'd1);
      write_skew_on_next   = (acc_part == 2'd2);
      write_offset_next    = {acc_data[9:0], 8'd0};
      write_gain_next      = {acc_data[13:0], 8'd0};
      write_skew_next      = {acc_data[11:0], 8'd0};
    end
  end

  // LTS word 0 loads the holding register from the newest bank
  assign ring_read = (acc_stage == 3'd1) & acc_lts & ~acc_is_write & (acc_part == 2'd0) & (acc_q != 2'd3);

  always_ff @(posedge clk) begin
    if (acc_stage == 3'd2 && acc_lts && !acc_is_write && acc_part == 2'd0 && acc_q != 2'd3) begin
      holding <= sram_word[2*int'(acc_q) + int'(acc_bank)];
    end
  end

  // Commit request and spur start
  // The spur start waits while an update runs, so that a pass never starts
  // on a bank that the update is about to write; it is held until the
  // monitor reports busy, because the monitor's clock may be gated.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
      spur_wait      <= 1'b0;
    end else begin
      if (seq_start || commit_launch) begin
        commit_pending <= 1'b0;
      end
      if (spur_busy) begin
        spur_wait <= 1'b0;
      end
      if (acc_stage == 3'd1 && acc_is_write && acc_address == ADDR_CMD) begin
        if (acc_data[0]) begin
          commit_pending <= 1'b1;
        end
        if (acc_data[1] && !spur_busy) begin
          spur_wait <= 1'b1;
        end
      end
    end
  end

  assign spur_start = spur_wait & ~active;

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      count_windows   <= 16'd0;
      count_commits   <= 16'd0;
      count_overloads <= 16'd0;
    end else begin
      if (cnt_window) begin
        count_windows <= count_windows + 16'd1;
      end
      if (cnt_commit) begin
        count_commits <= count_commits + 16'd1;
      end
      if (cnt_ovr) begin
        count_overloads <= count_overloads + 16'd1;
      end
    end
  end

  assign status = {commit_pending, spur_hold, spur_bank, newest_bank,
                   clear_busy, spur_busy, active, link_q};

  // Read data
  always_comb begin
    acc_read_value = 16'd0;
    if (acc_is_write) begin
      acc_read_value = acc_data;
    end else if (acc_coef) begin
      case (acc_part)
        2'd0:    acc_read_value = {6'd0, rounded[9:0]};
        2'd1:    acc_read_value = {2'd0, rounded[23:10]};
        2'd2:    acc_read_value = {4'd0, rounded[35:24]};
        default: acc_read_value = 16'd0;
      endcase
    end else if (acc_lts) begin
      if (acc_q != 2'd3) begin
        case (acc_part)
          2'd0:    acc_read_value = holding[15:0];
          2'd1:    acc_read_value = holding[31:16];
          2'd2:    acc_read_value = {{2{holding[45]}}, holding[45:32]};
          default: acc_read_value = 16'd0;
        endcase
      end
    end else if (acc_spur) begin
      acc_read_value = sp_res_data;
    end else begin
      case (acc_address)
        ADDR_STATUS:    acc_read_value = {8'd0, status};
        ADDR_WINDOWS:   acc_read_value = count_windows;
        ADDR_COMMITS:   acc_read_value = count_commits;
        ADDR_OVERLOADS: acc_read_value = count_overloads;
        default:        acc_read_value = 16'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (acc_stage == 3'd4) begin
      acc_rdata <= acc_read_value;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM read arbiter: lane pass, then ring, then spur
  // --------------------------------------------------------------------------

  logic [2:0] spur_select;

  assign sp_rd_gnt = sp_rd_req & ~lts_read & ~ring_read;

  always_comb begin
    sram_ren   = 6'b000000;
    sram_raddr = sp_rd_addr;
    if (lts_read) begin
      sram_raddr = 5'(tick - T_LTS_READ);
      for (int q = 0; q < 3; q++) begin
        sram_ren[2*q + int'(read_bank)] = 1'b1;
      end
    end else if (ring_read) begin
      sram_raddr                              = acc_lane;
      sram_ren[2*int'(acc_q) + int'(acc_bank)] = 1'b1;
    end else if (sp_rd_gnt) begin
      sram_ren[2*int'(sp_rd_q) + int'(spur_bank)] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sp_rd_gnt) begin
      spur_select <= {sp_rd_q, spur_bank};
    end
  end

  assign sp_rd_data = sram_high[spur_select];

endmodule
