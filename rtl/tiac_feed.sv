// ============================================================================
// tiac_feed.sv : input registers, feeders and neighbour exchange
// ============================================================================

module tiac_feed
  import tiac_pkg::*;
#(
  parameter int N_STAT = STAT_UNITS
) (
  input  logic                               clk_free,
  input  logic                               clk_feed,
  input  logic                               rst,
  input  logic [LANES*X_W-1:0]               adc_data,
  input  logic                               adc_valid,
  input  logic [LANES-1:0]                   adc_ovr,
  input  logic                               link_active,
  output logic                               in_good,
  output logic                               in_valid,
  output logic                               in_ovr_any,
  output logic                               link_q,
  output logic [TILES-1:0][12*X_W-1:0]       fd_data,
  output logic [TILES-1:0][TILE_LANES-1:0]   fd_ovr,
  output logic [TILES-1:0]                   fd_valid,
  input  logic [TILES-1:0][Y_W-1:0]          q0,
  output logic [TILES-1:0][Y_W-1:0]          nb_q0_in,
  input  logic [TILES-1:0][Y_W-1:0]          q3,
  output logic [TILES-1:0][Y_W-1:0]          nb_q3_in
);

  localparam int WRAP_W = TILE_LANES * X_W;

  // ==========================================================================
  // Input register
  // ==========================================================================

  // The input register has no reset: it only samples the ports. rst_q is
  // the compute reset of the cycle in which the sample was presented, so a
  // sample is valid only when the domain was out of reset in its own cycle.
  logic [LANES*X_W-1:0] data_q;
  logic [LANES-1:0]     ovr_q;
  logic                 valid_q;
  logic                 rst_q;

  always_ff @(posedge clk_free) begin
    data_q  <= adc_data;
    ovr_q   <= adc_ovr;
    valid_q <= adc_valid;
    link_q  <= link_active;
    rst_q   <= rst;
  end

  assign in_valid   = valid_q && link_q && !rst_q;
  assign in_ovr_any = |ovr_q;
  assign in_good    = in_valid && !in_ovr_any;

  // Sample masking, shared by feeder stage 1 and the next-sample wrap
  logic                 keep;
  logic [LANES*X_W-1:0] data_masked;
  logic [LANES-1:0]     ovr_masked;

  assign keep        = in_valid && !rst;
  assign data_masked = keep ? data_q : '0;
  assign ovr_masked  = keep ? ovr_q : '0;

  // ==========================================================================
  // Feeder stage 1
  // ==========================================================================

  logic [LANES*X_W-1:0] stage1_data;
  logic [LANES-1:0]     stage1_ovr;
  logic                 stage1_valid;

  always_ff @(posedge clk_free) begin
    stage1_data  <= data_masked;
    stage1_ovr   <= ovr_masked;
    stage1_valid <= keep;
  end

  // ==========================================================================
  // Wrap registers
  // ==========================================================================

  // Lanes 28..31 of the previous sample reach tile 0 through this register
  // and tile 0's stage 2, two hops across the die. Lanes 0..3 of the next
  // sample reach tile 7's stage 2 straight from the masked input register,
  // one hop in one cycle.
  logic [WRAP_W-1:0] wrap_older;
  logic [WRAP_W-1:0] wrap_newer;

  always_ff @(posedge clk_feed) begin
    wrap_older <= stage1_data[(LANES-TILE_LANES)*X_W +: WRAP_W];
  end

  assign wrap_newer = data_masked[0 +: WRAP_W];

  // ==========================================================================
  // Feeder stage 2
  // ==========================================================================

  // Window of tile t: lanes 4t-4 .. 4t+7, lane 4t-4 in the low bits
  logic [TILES-1:0][12*X_W-1:0] window;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      if (t == 0) begin
        window[t] = {stage1_data[0 +: 8*X_W], wrap_older};
      end else if (t == TILES-1) begin
        window[t] = {wrap_newer, stage1_data[(4*t-4)*X_W +: 8*X_W]};
      end else begin
        window[t] = stage1_data[(4*t-4)*X_W +: 12*X_W];
      end
    end
  end

  // Each tile has its own copy of the lanes that it shares with its
  // neighbours, placed at its pins. keep holds the copies apart.
  for (genvar t = 0; t < TILES; t++) begin : g_stage2
    (* keep *)
    always_ff @(posedge clk_feed) begin
      fd_data[t]  <= window[t];
      fd_ovr[t]   <= stage1_ovr[4*t +: TILE_LANES];
      fd_valid[t] <= stage1_valid;
    end
  end

  // ==========================================================================
  // Neighbour exchange
  // ==========================================================================

  // Lane 0 of tile t+1 reaches tile t through two registers. Tile 7 pairs
  // its lane 31 with lane 0 of the next sample, which leaves tile 0 one
  // cycle later, so it takes one register.
  logic [TILES-2:0][Y_W-1:0] q0_stage;

  always_ff @(posedge clk_feed) begin
    for (int t = 0; t < TILES-1; t++) begin
      q0_stage[t] <= q0[t+1];
      nb_q0_in[t] <= q0_stage[t];
    end
    nb_q0_in[TILES-1] <= q0[0];
  end

  // Lane 3 of tile t-1 reaches tile t through two registers. Tile 0 pairs
  // its lane 0 with lane 31 of the previous sample, which leaves tile 7 one
  // cycle earlier, so it takes three registers.
  if (N_STAT == 2) begin : g_prev
    logic [TILES-1:0][Y_W-1:0] q3_stage;
    logic [Y_W-1:0]            q3_wrap;

    always_ff @(posedge clk_feed) begin
      for (int t = 1; t < TILES; t++) begin
        q3_stage[t] <= q3[t-1];
        nb_q3_in[t] <= q3_stage[t];
      end
      q3_stage[0] <= q3[TILES-1];
      q3_wrap     <= q3_stage[0];
      nb_q3_in[0] <= q3_wrap;
    end
  end else begin : g_no_prev
    assign nb_q3_in = '0;
  end

endmodule
