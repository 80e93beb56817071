// ============================================================================
// tile_tb.sv : tile testbench against the tile model's vectors
// ============================================================================

`timescale 1ps / 1ps

module tile_tb;

  import tiac_pkg::*;

  parameter int N_STAT = 4;

  localparam int RD_W       = S1_W + S2_W + C_W + ((N_STAT == 2) ? C_W : 0);
  localparam int MAX_CYCLES = 8192;
  localparam int HALF_CLK   = 444;

  // Vectors
  logic [175:0] stim   [MAX_CYCLES];
  logic [147:0] expected [MAX_CYCLES];
  logic [31:0]  params [2];

  // Tile ports
  logic                      clk;
  logic                      rst_n;
  logic [2:0]                tile_id;
  logic [95:0]               fd_data;
  logic [3:0]                fd_ovr;
  logic                      fd_valid;
  logic                      fd_accept;
  logic                      ctl_wend;
  logic                      ctl_wnum;
  logic                      ctl_commit;
  logic                      ctl_clk_en;
  logic                      cb_valid;
  logic [2:0]                cb_tile;
  logic [1:0]                cb_lane;
  logic [35:0]               cb_data;
  logic [1:0]                rd_lane;
  logic [RD_W-1:0]           rd_data;
  logic [39:0]               q_data;
  logic                      q_valid;
  logic [3:0]                q_ovr;
  logic [9:0]                nb_q0_out;
  logic [9:0]                nb_q0_in;
  logic [9:0]                nb_q3_out;
  logic [9:0]                nb_q3_in;
  logic                      scan_en;
  logic [3:0]                scan_in;
  logic [3:0]                scan_out;

  tiac_tile #(
    .N_STAT (N_STAT)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_id    (tile_id),
    .fd_data    (fd_data),
    .fd_ovr     (fd_ovr),
    .fd_valid   (fd_valid),
    .fd_accept  (fd_accept),
    .ctl_wend   (ctl_wend),
    .ctl_wnum   (ctl_wnum),
    .ctl_commit (ctl_commit),
    .ctl_clk_en (ctl_clk_en),
    .cb_valid   (cb_valid),
    .cb_tile    (cb_tile),
    .cb_lane    (cb_lane),
    .cb_data    (cb_data),
    .rd_lane    (rd_lane),
    .rd_data    (rd_data),
    .q_data     (q_data),
    .q_valid    (q_valid),
    .q_ovr      (q_ovr),
    .nb_q0_out  (nb_q0_out),
    .nb_q0_in   (nb_q0_in),
    .nb_q3_out  (nb_q3_out),
    .nb_q3_in   (nb_q3_in),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clock
  initial begin
    clk = 1'b0;
    forever begin
      #HALF_CLK;
      clk = ~clk;
    end
  end

  // Stimulus word to ports
  task automatic apply(input logic [175:0] word);
    fd_data    = word[95:0];
    fd_ovr     = word[99:96];
    fd_valid   = word[100];
    fd_accept  = word[101];
    ctl_wend   = word[102];
    ctl_wnum   = word[103];
    ctl_commit = word[104];
    ctl_clk_en = word[105];
    cb_valid   = word[106];
    cb_tile    = word[109:107];
    cb_lane    = word[111:110];
    cb_data    = word[147:112];
    rd_lane    = word[149:148];
    nb_q0_in   = word[159:150];
    nb_q3_in   = word[169:160];
    rst_n      = word[170];
    tile_id    = word[173:171];
  endtask

  // Run
  string      vectors;
  int         cycles;
  int         errors;
  logic [100:0] rd_expect;
  logic [100:0] rd_actual;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("BENCH FAIL no +vectors");
      $finish;
    end
    $readmemh({vectors, "/params.hex"}, params);
    $readmemh({vectors, "/stim.hex"}, stim);
    $readmemh({vectors, "/expect.hex"}, expected);
    cycles = int'(params[0]);
    if (int'(params[1]) != N_STAT) begin
      $display("BENCH FAIL vectors for N_STAT=%0d, bench N_STAT=%0d", params[1], N_STAT);
      $finish;
    end
    scan_en = 1'b0;
    scan_in = '0;
    errors  = 0;
    apply(stim[0]);

    for (int c = 0; c < cycles; c++) begin
      // Compare before the edge that ends cycle c
      @(negedge clk);
      rd_actual = 101'(rd_data);
      rd_expect = expected[c][145:45];
      if (expected[c][146] && (q_data !== expected[c][39:0] || q_valid !== expected[c][40] || q_ovr !== expected[c][44:41])) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH cycle %0d q_data %h expected %h, q_valid %b expected %b, q_ovr %h expected %h",
                   c, q_data, expected[c][39:0], q_valid, expected[c][40], q_ovr, expected[c][44:41]);
        end
      end
      if (expected[c][146] && (nb_q0_out !== q_data[9:0] || nb_q3_out !== q_data[39:30] || scan_out !== 4'b0)) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH cycle %0d nb or scan outputs", c);
        end
      end
      if (expected[c][147] && rd_actual !== rd_expect) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH cycle %0d rd_data %h expected %h", c, rd_actual, rd_expect);
        end
      end

      // Next cycle's inputs, set up after the edge
      @(posedge clk);
      #1;
      if (c + 1 < cycles) begin
        apply(stim[c+1]);
      end
    end

    $display("cycles %0d errors %0d", cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
