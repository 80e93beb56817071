// ============================================================================
// tiac_tctl.sv : tile clock gate, reset, strobes and read-out
// ============================================================================

module tiac_tctl
  import tiac_pkg::*;
#(
  parameter  int N_STAT = STAT_UNITS,
  localparam int RD_W   = S1_W + S2_W + C_W + ((N_STAT == 2) ? C_W : 0)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          ctl_clk_en,
  input  logic                          ctl_commit,
  input  logic                          fd_accept,
  input  logic                          ctl_wend,
  input  logic                          ctl_wnum,
  input  logic [1:0]                    rd_lane,
  input  logic [N_STAT*S1_W-1:0]        stat_s1,
  input  logic [N_STAT*S2_W-1:0]        stat_s2,
  input  logic [N_STAT*C_W-1:0]         stat_c,
  input  logic [N_STAT*C_W-1:0]         stat_cp,
  input  logic [N_STAT-1:0]             stat_measured,
  output logic                          clk_root,
  output logic                          rst,
  output logic [TILE_LANES-1:0]         commit,
  output logic [N_STAT-1:0]             accept,
  output logic [N_STAT-1:0]             wend,
  output logic [N_STAT-1:0]             wnum,
  output logic [RD_W-1:0]               rd_data
);

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The free gate has its enable tied high. It balances the two flops
  // below against the root gate's flops, which sit at the same depth.
  logic clk_free;
  logic clk_en_q;
  logic root_enable;

  tiac_icg u_icg_free (
    .clk     (clk),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (clk_free)
  );

  assign root_enable = clk_en_q | rst;

  tiac_icg u_icg_root (
    .clk     (clk),
    .en      (root_enable),
    .test_en (scan_en),
    .gclk    (clk_root)
  );

  // ==========================================================================
  // Free-running registers
  // ==========================================================================

  always_ff @(posedge clk_free) begin
    clk_en_q <= ctl_clk_en;
    rst      <= !rst_n;
  end

  // ==========================================================================
  // Strobe copies
  // ==========================================================================

  // One commit copy per lane column and one copy of each window strobe per
  // statistics unit. keep on each register holds them apart in synthesis.
  for (genvar l = 0; l < TILE_LANES; l++) begin : g_commit_copy
    logic commit_copy;

    (* keep *)
    always_ff @(posedge clk_root) begin
      if (rst) begin
        commit_copy <= 1'b0;
      end else begin
        commit_copy <= ctl_commit;
      end
    end

    assign commit[l] = commit_copy;
  end

  for (genvar u = 0; u < N_STAT; u++) begin : g_window_copy
    logic accept_copy;
    logic wend_copy;
    logic wnum_copy;

    (* keep *)
    always_ff @(posedge clk_root) begin
      if (rst) begin
        accept_copy <= 1'b0;
        wend_copy   <= 1'b0;
        wnum_copy   <= 1'b0;
      end else begin
        accept_copy <= fd_accept;
        wend_copy   <= ctl_wend;
        wnum_copy   <= ctl_wnum;
      end
    end

    assign accept[u] = accept_copy;
    assign wend[u]   = wend_copy;
    assign wnum[u]   = wnum_copy;
  end

  // ==========================================================================
  // Statistics read-out
  // ==========================================================================

  // With N_STAT = 2, unit u holds lane 2u + (measured window number); the
  // other lane of the pair reads 0.
  logic [RD_W-1:0] unit_sums [N_STAT];
  logic [RD_W-1:0] rd_next;

  for (genvar u = 0; u < N_STAT; u++) begin : g_unit
    if (N_STAT == 2) begin : g_pair
      assign unit_sums[u] = {stat_cp[u*C_W +: C_W], stat_c[u*C_W +: C_W], stat_s2[u*S2_W +: S2_W], stat_s1[u*S1_W +: S1_W]};
    end else begin : g_single
      assign unit_sums[u] = {stat_c[u*C_W +: C_W], stat_s2[u*S2_W +: S2_W], stat_s1[u*S1_W +: S1_W]};
    end
  end

  if (N_STAT == 2) begin : g_select_pair
    assign rd_next = (rd_lane[0] == stat_measured[rd_lane[1]]) ? unit_sums[rd_lane[1]] : '0;
  end else begin : g_select_single
    assign rd_next = unit_sums[rd_lane];
  end

  always_ff @(posedge clk_root) begin
    if (rst) begin
      rd_data <= '0;
    end else begin
      rd_data <= rd_next;
    end
  end

endmodule
