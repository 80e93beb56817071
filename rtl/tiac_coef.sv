// ============================================================================
// tiac_coef.sv : shadow and active coefficient registers
// ============================================================================

module tiac_coef
  import tiac_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [2:0]                  tile_id,
  input  logic                        cb_valid,
  input  logic [2:0]                  cb_tile,
  input  logic [1:0]                  cb_lane,
  input  logic [COEF_W-1:0]           cb_data,
  input  logic [TILE_LANES-1:0]       commit,
  output logic [TILE_LANES*O_W-1:0]   offset,
  output logic [TILE_LANES*G_W-1:0]   gain,
  output logic [TILE_LANES*S_W-1:0]   skew
);

  localparam logic [COEF_W-1:0] COEF_RESET = {SKEW_RESET, GAIN_RESET, OFFSET_RESET};

  // Broadcast input register
  logic              write_q;
  logic [1:0]        lane_q;
  logic [COEF_W-1:0] data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
    end else begin
      write_q <= cb_valid && (cb_tile == tile_id);
    end
    lane_q <= cb_lane;
    data_q <= cb_data;
  end

  // ==========================================================================
  // Per-lane shadow, active and stage registers
  // ==========================================================================

  // commit is high in the cycle after ctl_commit. The active set loads at
  // that edge, in time for L2 (offset). The gain copy loads one edge later
  // for L3, and the skew copy three edges later for L5, so the first sample
  // of the new set meets the new offset, gain and skew at every stage.
  for (genvar l = 0; l < TILE_LANES; l++) begin : g_lane
    logic [COEF_W-1:0] shadow;
    logic [COEF_W-1:0] active;
    logic [G_W-1:0]    gain_stage;
    logic [S_W-1:0]    skew_stage;
    logic              commit_2;
    logic              commit_3;
    logic              commit_4;

    always_ff @(posedge clk) begin
      if (rst) begin
        shadow     <= COEF_RESET;
        active     <= COEF_RESET;
        gain_stage <= GAIN_RESET;
        skew_stage <= SKEW_RESET;
        commit_2   <= 1'b0;
        commit_3   <= 1'b0;
        commit_4   <= 1'b0;
      end else begin
        if (write_q && lane_q == 2'(l)) begin
          shadow <= data_q;
        end
        if (commit[l]) begin
          active <= shadow;
        end
        if (commit_2) begin
          gain_stage <= active[O_W +: G_W];
        end
        if (commit_4) begin
          skew_stage <= active[O_W+G_W +: S_W];
        end
        commit_2 <= commit[l];
        commit_3 <= commit_2;
        commit_4 <= commit_3;
      end
    end

    assign offset[l*O_W +: O_W] = active[0 +: O_W];
    assign gain[l*G_W +: G_W]   = gain_stage;
    assign skew[l*S_W +: S_W]   = skew_stage;
  end

endmodule
