// ============================================================================
// tiac_top.sv : calibration engine top level
// ============================================================================

module tiac_top
  import tiac_pkg::*;
#(
  parameter  int N_STAT = STAT_UNITS,
  localparam int RD_W   = S1_W + S2_W + C_W + ((N_STAT == 2) ? C_W : 0)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LANES*X_W-1:0]    adc_data,
  input  logic                    adc_valid,
  input  logic [LANES-1:0]        adc_ovr,
  output logic [LANES*Y_W-1:0]    cor_data,
  output logic                    cor_valid,
  output logic [LANES-1:0]        cor_ovr,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic [1:0]              ring_node_id,
  input  logic                    ring_in_valid,
  input  logic [15:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic [15:0]             ring_out_data,
  input  logic                    link_active,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out
);

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic clk_free;
  logic clk_feed;
  logic clk_seq;
  logic clk_spur;
  logic ring_clk_free;
  logic en_feed;
  logic en_seq;
  logic en_spur;

  tiac_icg u_icg_free (
    .clk     (clk),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (clk_free)
  );

  tiac_icg u_icg_feed (
    .clk     (clk),
    .en      (en_feed),
    .test_en (scan_en),
    .gclk    (clk_feed)
  );

  tiac_icg u_icg_seq (
    .clk     (clk),
    .en      (en_seq),
    .test_en (scan_en),
    .gclk    (clk_seq)
  );

  tiac_icg u_icg_spur (
    .clk     (clk),
    .en      (en_spur),
    .test_en (scan_en),
    .gclk    (clk_spur)
  );

  tiac_icg u_icg_ring (
    .clk     (ring_clk),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (ring_clk_free)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic       rst_n_sync;
  logic       ring_rst_n_sync;
  logic       rst;
  logic       ring_rst;
  logic [3:0] rst_n_copies;
  logic       rst_feed;
  logic       rst_seq;
  logic       rst_spur;

  // Copies of the compute reset: tiles, time base and ring node; feeders;
  // sequencer; spur monitor
  tiac_rst_sync #(
    .COPIES (4)
  ) u_rst_sync (
    .clk    (clk_free),
    .arst_n (rst_n),
    .rst_n  (rst_n_copies)
  );

  assign rst_n_sync = rst_n_copies[0];
  assign rst_feed   = !rst_n_copies[1];
  assign rst_seq    = !rst_n_copies[2];
  assign rst_spur   = !rst_n_copies[3];

  tiac_rst_sync u_ring_rst_sync (
    .clk    (ring_clk_free),
    .arst_n (ring_rst_n),
    .rst_n  (ring_rst_n_sync)
  );

  assign rst      = !rst_n_sync;
  assign ring_rst = !ring_rst_n_sync;

  // ==========================================================================
  // Feeders
  // ==========================================================================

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

  tiac_feed #(
    .N_STAT (N_STAT)
  ) u_feed (
    .clk_free    (clk_free),
    .clk_feed    (clk_feed),
    .rst         (rst_feed),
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

  // ==========================================================================
  // Time base
  // ==========================================================================

  logic [TILES-1:0]  fd_accept;
  logic [TILES-1:0]  ctl_wend;
  logic [TILES-1:0]  ctl_wnum;
  logic [TILES-1:0]  ctl_commit;
  logic [TILES-1:0]  ctl_clk_en;
  logic              clear_busy;
  logic              seq_busy;
  logic              seq_commit_req;
  logic              seq_start;
  logic              seq_wnum;
  logic              link_idle;
  logic              acc_pending;
  logic              spur_pending;
  logic              cnt_window;
  logic              cnt_commit;
  logic              cnt_ovr;

  tiac_ctl u_ctl (
    .clk            (clk_free),
    .rst            (rst),
    .in_good        (in_good),
    .in_valid       (in_valid),
    .in_ovr_any     (in_ovr_any),
    .link_q         (link_q),
    .clear_busy     (clear_busy),
    .seq_busy       (seq_busy),
    .seq_commit_req (seq_commit_req),
    .acc_pending    (acc_pending),
    .spur_pending   (spur_pending),
    .fd_accept      (fd_accept),
    .ctl_wend       (ctl_wend),
    .ctl_wnum       (ctl_wnum),
    .ctl_commit     (ctl_commit),
    .ctl_clk_en     (ctl_clk_en),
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
  // Register ring node
  // ==========================================================================

  logic [2:0]   set_adapt;
  logic [3:0]   set_mu_o;
  logic [3:0]   set_mu_g;
  logic [3:0]   set_mu_s;
  logic [3:0]   set_k;
  logic         acc_req;
  logic         acc_write;
  logic [11:0]  acc_addr;
  logic [15:0]  acc_wdata;
  logic         acc_ack;
  logic [15:0]  acc_rdata;

  tiac_ring u_ring (
    .ring_clk       (ring_clk_free),
    .clk            (clk_free),
    .ring_rst       (ring_rst),
    .rst            (rst),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .set_adapt      (set_adapt),
    .set_mu_o       (set_mu_o),
    .set_mu_g       (set_mu_g),
    .set_mu_s       (set_mu_s),
    .set_k          (set_k),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_ack        (acc_ack),
    .acc_rdata      (acc_rdata),
    .acc_pending    (acc_pending)
  );

  // ==========================================================================
  // Sequencer and SRAMs
  // ==========================================================================

  logic [1:0]                    rd_lane;
  logic [TILES-1:0][RD_W-1:0]    rd_data;
  logic                          cb_valid;
  logic [2:0]                    cb_tile;
  logic [1:0]                    cb_lane;
  logic [COEF_W-1:0]             cb_data;
  logic [5:0]                    sram_ren;
  logic [4:0]                    sram_raddr;
  logic [5:0][LTS_W-1:0]         sram_rdata;
  logic [5:0]                    sram_wen;
  logic [4:0]                    sram_waddr;
  logic [2:0][LTS_W-1:0]         sram_wdata;
  logic                          spur_start;
  logic                          spur_busy;
  logic                          spur_hold;
  logic                          spur_bank;
  logic                          newest_bank;
  logic                          sp_rd_req;
  logic [1:0]                    sp_rd_q;
  logic [4:0]                    sp_rd_addr;
  logic                          sp_rd_gnt;
  logic [23:0]                   sp_rd_data;
  logic [5:0]                    sp_res_addr;
  logic [15:0]                   sp_res_data;

  tiac_seq #(
    .N_STAT (N_STAT)
  ) u_seq (
    .clk            (clk_seq),
    .rst            (rst_seq),
    .seq_start      (seq_start),
    .seq_wnum       (seq_wnum),
    .link_idle      (link_idle),
    .seq_busy       (seq_busy),
    .seq_commit_req (seq_commit_req),
    .clear_busy     (clear_busy),
    .rd_lane        (rd_lane),
    .rd_data        (rd_data),
    .cb_valid       (cb_valid),
    .cb_tile        (cb_tile),
    .cb_lane        (cb_lane),
    .cb_data        (cb_data),
    .sram_ren       (sram_ren),
    .sram_raddr     (sram_raddr),
    .sram_rdata     (sram_rdata),
    .sram_wen       (sram_wen),
    .sram_waddr     (sram_waddr),
    .sram_wdata     (sram_wdata),
    .set_adapt      (set_adapt),
    .set_mu_o       (set_mu_o),
    .set_mu_g       (set_mu_g),
    .set_mu_s       (set_mu_s),
    .set_k          (set_k),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_ack        (acc_ack),
    .acc_rdata      (acc_rdata),
    .spur_start     (spur_start),
    .spur_busy      (spur_busy),
    .spur_hold      (spur_hold),
    .spur_bank      (spur_bank),
    .newest_bank    (newest_bank),
    .sp_rd_req      (sp_rd_req),
    .sp_rd_q        (sp_rd_q),
    .sp_rd_addr     (sp_rd_addr),
    .sp_rd_gnt      (sp_rd_gnt),
    .sp_rd_data     (sp_rd_data),
    .sp_res_addr    (sp_res_addr),
    .sp_res_data    (sp_res_data),
    .cnt_window     (cnt_window),
    .cnt_commit     (cnt_commit),
    .cnt_ovr        (cnt_ovr),
    .link_q         (link_q)
  );

  // Instance 2q + b holds quantity q (S1, S2, C) in bank b (A, B)
  tiac_sram u_sram_0 (
    .clk   (clk_seq),
    .ren   (sram_ren[0]),
    .raddr (sram_raddr),
    .rdata (sram_rdata[0]),
    .wen   (sram_wen[0]),
    .waddr (sram_waddr),
    .wdata (sram_wdata[0])
  );

  tiac_sram u_sram_1 (
    .clk   (clk_seq),
    .ren   (sram_ren[1]),
    .raddr (sram_raddr),
    .rdata (sram_rdata[1]),
    .wen   (sram_wen[1]),
    .waddr (sram_waddr),
    .wdata (sram_wdata[0])
  );

  tiac_sram u_sram_2 (
    .clk   (clk_seq),
    .ren   (sram_ren[2]),
    .raddr (sram_raddr),
    .rdata (sram_rdata[2]),
    .wen   (sram_wen[2]),
    .waddr (sram_waddr),
    .wdata (sram_wdata[1])
  );

  tiac_sram u_sram_3 (
    .clk   (clk_seq),
    .ren   (sram_ren[3]),
    .raddr (sram_raddr),
    .rdata (sram_rdata[3]),
    .wen   (sram_wen[3]),
    .waddr (sram_waddr),
    .wdata (sram_wdata[1])
  );

  tiac_sram u_sram_4 (
    .clk   (clk_seq),
    .ren   (sram_ren[4]),
    .raddr (sram_raddr),
    .rdata (sram_rdata[4]),
    .wen   (sram_wen[4]),
    .waddr (sram_waddr),
    .wdata (sram_wdata[2])
  );

  tiac_sram u_sram_5 (
    .clk   (clk_seq),
    .ren   (sram_ren[5]),
    .raddr (sram_raddr),
    .rdata (sram_rdata[5]),
    .wen   (sram_wen[5]),
    .waddr (sram_waddr),
    .wdata (sram_wdata[2])
  );

  // ==========================================================================
  // Spur-bin monitor
  // ==========================================================================

  tiac_spur u_spur (
    .clk          (clk_spur),
    .rst          (rst_spur),
    .spur_start   (spur_start),
    .newest_bank  (newest_bank),
    .spur_busy    (spur_busy),
    .spur_pending (spur_pending),
    .spur_hold    (spur_hold),
    .spur_bank    (spur_bank),
    .sp_rd_req    (sp_rd_req),
    .sp_rd_q      (sp_rd_q),
    .sp_rd_addr   (sp_rd_addr),
    .sp_rd_gnt    (sp_rd_gnt),
    .sp_rd_data   (sp_rd_data),
    .sp_res_addr  (sp_res_addr),
    .sp_res_data  (sp_res_data)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Each tile drives its slice of cor_data and cor_ovr straight from its
  // q register. All tiles' q_valid are equal; tile 4's sits at the middle.
  logic [TILES-1:0] q_valid;

  assign cor_valid = q_valid[4];

  tiac_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .tile_id    (3'd0),
    .fd_data    (fd_data[0]),
    .fd_ovr     (fd_ovr[0]),
    .fd_valid   (fd_valid[0]),
    .fd_accept  (fd_accept[0]),
    .ctl_wend   (ctl_wend[0]),
    .ctl_wnum   (ctl_wnum[0]),
    .ctl_commit (ctl_commit[0]),
    .ctl_clk_en (ctl_clk_en[0]),
    .cb_valid   (cb_valid),
    .cb_tile    (cb_tile),
    .cb_lane    (cb_lane),
    .cb_data    (cb_data),
    .rd_lane    (rd_lane),
    .rd_data    (rd_data[0]),
    .q_data     (cor_data[39:0]),
    .q_valid    (q_valid[0]),
    .q_ovr      (cor_ovr[3:0]),
    .nb_q0_out  (q0[0]),
    .nb_q0_in   (nb_q0_in[0]),
    .nb_q3_out  (q3[0]),
    .nb_q3_in   (nb_q3_in[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  tiac_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .tile_id    (3'd1),
    .fd_data    (fd_data[1]),
    .fd_ovr     (fd_ovr[1]),
    .fd_valid   (fd_valid[1]),
    .fd_accept  (fd_accept[1]),
    .ctl_wend   (ctl_wend[1]),
    .ctl_wnum   (ctl_wnum[1]),
    .ctl_commit (ctl_commit[1]),
    .ctl_clk_en (ctl_clk_en[1]),
    .cb_valid   (cb_valid),
    .cb_tile    (cb_tile),
    .cb_lane    (cb_lane),
    .cb_data    (cb_data),
    .rd_lane    (rd_lane),
    .rd_data    (rd_data[1]),
    .q_data     (cor_data[79:40]),
    .q_valid    (q_valid[1]),
    .q_ovr      (cor_ovr[7:4]),
    .nb_q0_out  (q0[1]),
    .nb_q0_in   (nb_q0_in[1]),
    .nb_q3_out  (q3[1]),
    .nb_q3_in   (nb_q3_in[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  tiac_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .tile_id    (3'd2),
    .fd_data    (fd_data[2]),
    .fd_ovr     (fd_ovr[2]),
    .fd_valid   (fd_valid[2]),
    .fd_accept  (fd_accept[2]),
    .ctl_wend   (ctl_wend[2]),
    .ctl_wnum   (ctl_wnum[2]),
    .ctl_commit (ctl_commit[2]),
    .ctl_clk_en (ctl_clk_en[2]),
    .cb_valid   (cb_valid),
    .cb_tile    (cb_tile),
    .cb_lane    (cb_lane),
    .cb_data    (cb_data),
    .rd_lane    (rd_lane),
    .rd_data    (rd_data[2]),
    .q_data     (cor_data[119:80]),
    .q_valid    (q_valid[2]),
    .q_ovr      (cor_ovr[11:8]),
    .nb_q0_out  (q0[2]),
    .nb_q0_in   (nb_q0_in[2]),
    .nb_q3_out  (q3[2]),
    .nb_q3_in   (nb_q3_in[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  tiac_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .tile_id    (3'd3),
    .fd_data    (fd_data[3]),
    .fd_ovr     (fd_ovr[3]),
    .fd_valid   (fd_valid[3]),
    .fd_accept  (fd_accept[3]),
    .ctl_wend   (ctl_wend[3]),
    .ctl_wnum   (ctl_wnum[3]),
    .ctl_commit (ctl_commit[3]),
    .ctl_clk_en (ctl_clk_en[3]),
    .cb_valid   (cb_valid),
    .cb_tile    (cb_tile),
    .cb_lane    (cb_lane),
    .cb_data    (cb_data),
    .rd_lane    (rd_lane),
    .rd_data    (rd_data[3]),
    .q_data     (cor_data[159:120]),
    .q_valid    (q_valid[3]),
    .q_ovr      (cor_ovr[15:12]),
    .nb_q0_out  (q0[3]),
    .nb_q0_in   (nb_q0_in[3]),
    .nb_q3_out  (q3[3]),
    .nb_q3_in   (nb_q3_in[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  tiac_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .tile_id    (3'd4),
    .fd_data    (fd_data[4]),
    .fd_ovr     (fd_ovr[4]),
    .fd_valid   (fd_valid[4]),
    .fd_accept  (fd_accept[4]),
    .ctl_wend   (ctl_wend[4]),
    .ctl_wnum   (ctl_wnum[4]),
    .ctl_commit (ctl_commit[4]),
    .ctl_clk_en (ctl_clk_en[4]),
    .cb_valid   (cb_valid),
    .cb_tile    (cb_tile),
    .cb_lane    (cb_lane),
    .cb_data    (cb_data),
    .rd_lane    (rd_lane),
    .rd_data    (rd_data[4]),
    .q_data     (cor_data[199:160]),
    .q_valid    (q_valid[4]),
    .q_ovr      (cor_ovr[19:16]),
    .nb_q0_out  (q0[4]),
    .nb_q0_in   (nb_q0_in[4]),
    .nb_q3_out  (q3[4]),
    .nb_q3_in   (nb_q3_in[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  tiac_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .tile_id    (3'd5),
    .fd_data    (fd_data[5]),
    .fd_ovr     (fd_ovr[5]),
    .fd_valid   (fd_valid[5]),
    .fd_accept  (fd_accept[5]),
    .ctl_wend   (ctl_wend[5]),
    .ctl_wnum   (ctl_wnum[5]),
    .ctl_commit (ctl_commit[5]),
    .ctl_clk_en (ctl_clk_en[5]),
    .cb_valid   (cb_valid),
    .cb_tile    (cb_tile),
    .cb_lane    (cb_lane),
    .cb_data    (cb_data),
    .rd_lane    (rd_lane),
    .rd_data    (rd_data[5]),
    .q_data     (cor_data[239:200]),
    .q_valid    (q_valid[5]),
    .q_ovr      (cor_ovr[23:20]),
    .nb_q0_out  (q0[5]),
    .nb_q0_in   (nb_q0_in[5]),
    .nb_q3_out  (q3[5]),
    .nb_q3_in   (nb_q3_in[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  tiac_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .tile_id    (3'd6),
    .fd_data    (fd_data[6]),
    .fd_ovr     (fd_ovr[6]),
    .fd_valid   (fd_valid[6]),
    .fd_accept  (fd_accept[6]),
    .ctl_wend   (ctl_wend[6]),
    .ctl_wnum   (ctl_wnum[6]),
    .ctl_commit (ctl_commit[6]),
    .ctl_clk_en (ctl_clk_en[6]),
    .cb_valid   (cb_valid),
    .cb_tile    (cb_tile),
    .cb_lane    (cb_lane),
    .cb_data    (cb_data),
    .rd_lane    (rd_lane),
    .rd_data    (rd_data[6]),
    .q_data     (cor_data[279:240]),
    .q_valid    (q_valid[6]),
    .q_ovr      (cor_ovr[27:24]),
    .nb_q0_out  (q0[6]),
    .nb_q0_in   (nb_q0_in[6]),
    .nb_q3_out  (q3[6]),
    .nb_q3_in   (nb_q3_in[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  tiac_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .tile_id    (3'd7),
    .fd_data    (fd_data[7]),
    .fd_ovr     (fd_ovr[7]),
    .fd_valid   (fd_valid[7]),
    .fd_accept  (fd_accept[7]),
    .ctl_wend   (ctl_wend[7]),
    .ctl_wnum   (ctl_wnum[7]),
    .ctl_commit (ctl_commit[7]),
    .ctl_clk_en (ctl_clk_en[7]),
    .cb_valid   (cb_valid),
    .cb_tile    (cb_tile),
    .cb_lane    (cb_lane),
    .cb_data    (cb_data),
    .rd_lane    (rd_lane),
    .rd_data    (rd_data[7]),
    .q_data     (cor_data[319:280]),
    .q_valid    (q_valid[7]),
    .q_ovr      (cor_ovr[31:28]),
    .nb_q0_out  (q0[7]),
    .nb_q0_in   (nb_q0_in[7]),
    .nb_q3_out  (q3[7]),
    .nb_q3_in   (nb_q3_in[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains 32 to 39 are the top's own; they are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule
