// ============================================================================
// tiac_tile.sv : four lanes, statistics and coefficients
// ============================================================================

module tiac_tile
  import tiac_pkg::*;
#(
  parameter  int N_STAT = STAT_UNITS,
  localparam int RD_W   = S1_W + S2_W + C_W + ((N_STAT == 2) ? C_W : 0)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2:0]                  tile_id,
  input  logic [12*X_W-1:0]           fd_data,
  input  logic [TILE_LANES-1:0]       fd_ovr,
  input  logic                        fd_valid,
  input  logic                        fd_accept,
  input  logic                        ctl_wend,
  input  logic                        ctl_wnum,
  input  logic                        ctl_commit,
  input  logic                        ctl_clk_en,
  input  logic                        cb_valid,
  input  logic [2:0]                  cb_tile,
  input  logic [1:0]                  cb_lane,
  input  logic [COEF_W-1:0]           cb_data,
  input  logic [1:0]                  rd_lane,
  output logic [RD_W-1:0]             rd_data,
  output logic [TILE_LANES*Y_W-1:0]   q_data,
  output logic                        q_valid,
  output logic [TILE_LANES-1:0]       q_ovr,
  output logic [Y_W-1:0]              nb_q0_out,
  input  logic [Y_W-1:0]              nb_q0_in,
  output logic [Y_W-1:0]              nb_q3_out,
  input  logic [Y_W-1:0]              nb_q3_in,
  input  logic                        scan_en,
  input  logic [TILE_CHAINS-1:0]      scan_in,
  output logic [TILE_CHAINS-1:0]      scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Clock, reset and strobes
  // ==========================================================================

  logic                    clk_root;
  logic                    rst;
  logic [TILE_LANES-1:0]   commit;
  logic [N_STAT-1:0]       accept;
  logic [N_STAT-1:0]       wend;
  logic [N_STAT-1:0]       wnum;
  logic [N_STAT*S1_W-1:0]  stat_s1;
  logic [N_STAT*S2_W-1:0]  stat_s2;
  logic [N_STAT*C_W-1:0]   stat_c;
  logic [N_STAT*C_W-1:0]   stat_cp;
  logic [N_STAT-1:0]       stat_measured;

  tiac_tctl #(
    .N_STAT (N_STAT)
  ) u_tctl (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ctl_clk_en    (ctl_clk_en),
    .ctl_commit    (ctl_commit),
    .fd_accept     (fd_accept),
    .ctl_wend      (ctl_wend),
    .ctl_wnum      (ctl_wnum),
    .rd_lane       (rd_lane),
    .stat_s1       (stat_s1),
    .stat_s2       (stat_s2),
    .stat_c        (stat_c),
    .stat_cp       (stat_cp),
    .stat_measured (stat_measured),
    .clk_root      (clk_root),
    .rst           (rst),
    .commit        (commit),
    .accept        (accept),
    .wend          (wend),
    .wnum          (wnum),
    .rd_data       (rd_data)
  );

  // ==========================================================================
  // Coefficients
  // ==========================================================================

  logic [TILE_LANES*O_W-1:0] offset;
  logic [TILE_LANES*G_W-1:0] gain;
  logic [TILE_LANES*S_W-1:0] skew;

  tiac_coef u_coef (
    .clk      (clk_root),
    .rst      (rst),
    .tile_id  (tile_id),
    .cb_valid (cb_valid),
    .cb_tile  (cb_tile),
    .cb_lane  (cb_lane),
    .cb_data  (cb_data),
    .commit   (commit),
    .offset   (offset),
    .gain     (gain),
    .skew     (skew)
  );

  // ==========================================================================
  // T1 input register and flag pipeline
  // ==========================================================================

  // Flags travel with the sample from T1 to L7; L8 is the q register
  localparam int FLAG_STAGES = 7;

  logic [12*X_W-1:0]       x_t1;
  logic [FLAG_STAGES-1:0]  valid_pipe;
  logic [TILE_LANES-1:0]   ovr_pipe [FLAG_STAGES];

  always_ff @(posedge clk_root) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[FLAG_STAGES-2:0], fd_valid};
    end
    x_t1 <= fd_data;
  end

  always_ff @(posedge clk_root) begin
    ovr_pipe[0] <= fd_ovr;
    for (int s = 1; s < FLAG_STAGES; s++) begin
      ovr_pipe[s] <= ovr_pipe[s-1];
    end
  end

  logic valid_l7;

  assign valid_l7 = valid_pipe[FLAG_STAGES-1];

  always_ff @(posedge clk_root) begin
    if (rst || !valid_l7) begin
      q_valid <= 1'b0;
      q_ovr   <= '0;
    end else begin
      q_valid <= 1'b1;
      q_ovr   <= ovr_pipe[FLAG_STAGES-1];
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar l = 0; l < TILE_LANES; l++) begin : g_lane
    tiac_lane u_lane (
      .clk      (clk_root),
      .rst      (rst),
      .valid    (valid_l7),
      .x_window (x_t1[l*X_W +: 9*X_W]),
      .offset   (offset[l*O_W +: O_W]),
      .gain     (gain[l*G_W +: G_W]),
      .skew     (skew[l*S_W +: S_W]),
      .y        (q_data[l*Y_W +: Y_W])
    );
  end

  assign nb_q0_out = q_data[0 +: Y_W];
  assign nb_q3_out = q_data[3*Y_W +: Y_W];

  // ==========================================================================
  // Statistics inputs
  // ==========================================================================

  // Own y is delayed three cycles to meet the neighbour tiles' y, which
  // arrive two cycles late and are registered here.
  logic [TILE_LANES*Y_W-1:0] y_delay [3];
  logic [Y_W-1:0]            next_tile_q;
  logic [Y_W-1:0]            prev_tile_q;
  logic [6*Y_W-1:0]          y_window;

  always_ff @(posedge clk_root) begin
    y_delay[0]  <= q_data;
    y_delay[1]  <= y_delay[0];
    y_delay[2]  <= y_delay[1];
    next_tile_q <= nb_q0_in;
  end

  if (N_STAT == 2) begin : g_prev_tile
    always_ff @(posedge clk_root) begin
      prev_tile_q <= nb_q3_in;
    end
  end else begin : g_no_prev_tile
    assign prev_tile_q = '0;
  end

  assign y_window = {next_tile_q, y_delay[2], prev_tile_q};

  // ==========================================================================
  // Statistics units
  // ==========================================================================

  // tile_id is a static strap. Registering the decode keeps the strap's
  // port budget off the pair-product path of the statistics units.
  logic first_tile;

  always_ff @(posedge clk_root) begin
    first_tile <= (tile_id == 3'd0);
  end

  for (genvar u = 0; u < N_STAT; u++) begin : g_stat
    tiac_stat #(
      .N_STAT (N_STAT),
      .UNIT   (u)
    ) u_stat (
      .clk        (clk_root),
      .rst        (rst),
      .first_tile (first_tile),
      .y_window   (y_window),
      .accept     (accept[u]),
      .wend       (wend[u]),
      .wnum       (wnum[u]),
      .s1         (stat_s1[u*S1_W +: S1_W]),
      .s2         (stat_s2[u*S2_W +: S2_W]),
      .c          (stat_c[u*C_W +: C_W]),
      .cp         (stat_cp[u*C_W +: C_W]),
      .measured   (stat_measured[u])
    );
  end

endmodule
