// ============================================================================
// top_tb.sv : integration smoke bench of tiac_top
// ============================================================================

`timescale 1ps/1ps

module top_tb;

  import tiac_pkg::*;

  localparam int          CYCLES    = 2400;
  localparam int          LATENCY   = 11;
  localparam int          LINK_DOWN = 500;
  localparam int          LINK_UP   = 800;
  localparam logic [1:0]  NODE      = 2'd1;

  logic                   clk;
  logic                   rst_n;
  logic [LANES*X_W-1:0]   adc_data;
  logic                   adc_valid;
  logic [LANES-1:0]       adc_ovr;
  logic [LANES*Y_W-1:0]   cor_data;
  logic                   cor_valid;
  logic [LANES-1:0]       cor_ovr;
  logic                   ring_clk;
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

  tiac_top dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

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

  // ==========================================================================
  // Stimulus and expected output
  // ==========================================================================

  // With reset coefficients (offset 0, gain 1.0, skew 0) y = 4x exactly
  logic [7:0] sample [CYCLES][LANES];
  bit         ovr    [CYCLES][LANES];
  bit         valid  [CYCLES];
  bit         link   [CYCLES];
  bit         port_rst_n [CYCLES];

  initial begin
    for (int c = 0; c < CYCLES; c++) begin
      for (int k = 0; k < LANES; k++) begin
        sample[c][k] = 8'($urandom);
        ovr[c][k]    = ($urandom_range(99) == 0);
      end
      valid[c]      = ($urandom_range(19) != 0);
      link[c]       = (c >= 40) && !(c >= LINK_DOWN && c < LINK_UP);
      port_rst_n[c] = (c >= 24);
    end
    valid[LINK_UP] = 1'b1;
  end

  // The internal reset is low from two cycles after rst_n rises
  function automatic bit valid_of(int n);
    if (n < 26) begin
      return 1'b0;
    end
    return valid[n] && link[n];
  endfunction

  // ==========================================================================
  // Drive and compare
  // ==========================================================================

  int  cycle;
  int  errors;
  int  compared;
  int  closed_cycles;
  int  first_after_link_up;
  int  windows;

  task automatic fail(string text);
    errors++;
    if (errors < 20) begin
      $display("MISMATCH cycle %0d: %s", cycle, text);
    end
  endtask

  // Cycle c starts at a rising edge; its inputs are applied just after
  // that edge, and its outputs are the registers loaded at that edge
  always @(posedge clk) begin
    #100;
    cycle++;

    // Outputs of cycle c carry sample c-11
    if (cycle >= 26) begin
      int n;
      bit expect_valid;
      n            = cycle - LATENCY;
      expect_valid = (n >= 0) && valid_of(n);
      if (cor_valid !== expect_valid) begin
        fail($sformatf("cor_valid %b, expected %b", cor_valid, expect_valid));
      end
      for (int k = 0; k < LANES; k++) begin
        logic [9:0] y;
        y = expect_valid ? {sample[n][k], 2'b00} : 10'd0;
        if (cor_data[10*k +: 10] !== y) begin
          fail($sformatf("lane %0d: %h, expected %h", k, cor_data[10*k +: 10], y));
        end
        if (cor_ovr[k] !== (expect_valid && ovr[n][k])) begin
          fail($sformatf("cor_ovr lane %0d", k));
        end
      end
      if (^scan_out === 1'bx) begin
        fail("scan_out unknown");
      end
      compared++;
      if (first_after_link_up == 0 && cycle > LINK_UP && cor_valid) begin
        first_after_link_up = cycle - LINK_UP;
      end
      if (dut.cnt_commit === 1'b1) begin
        windows++;
      end
      if (dut.en_feed === 1'b0) begin
        closed_cycles++;
      end
    end

    // Inputs of cycle c
    if (cycle < CYCLES) begin
      rst_n       = port_rst_n[cycle];
      adc_valid   = valid[cycle];
      link_active = link[cycle];
      for (int k = 0; k < LANES; k++) begin
        adc_data[8*k +: 8] = sample[cycle][k];
        adc_ovr[k]         = ovr[cycle][k];
      end
    end
  end

  // ==========================================================================
  // Ring accesses through the top
  // ==========================================================================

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
      fail($sformatf("ring response header %h", ring_out_data));
    end
    @(negedge ring_clk);
    value = ring_out_data;
  endtask

  logic [15:0] id_value;
  logic [15:0] coef_value;
  logic [15:0] ctrl_value;
  logic [15:0] idle_value;
  bit          seq_shut;

  initial begin
    cycle               = 0;
    errors              = 0;
    compared            = 0;
    closed_cycles       = 0;
    first_after_link_up = 0;
    windows             = 0;
    rst_n               = 1'b0;
    ring_rst_n          = 1'b0;
    ring_node_id        = NODE;
    ring_in_valid       = 1'b0;
    ring_in_data        = 16'h0;
    scan_en             = 1'b0;
    test_mode           = 1'b0;
    scan_in             = '0;
    adc_valid           = 1'b0;
    link_active         = 1'b0;
    adc_data            = '0;
    adc_ovr             = '0;

    #40000 ring_rst_n = 1'b1;
    #20000;
    // Adaptation off, so y = 4x holds across the window commits
    ring_access(1'b1, 12'h001, 16'h0000, ctrl_value);
    ring_access(1'b0, 12'h000, 16'h0000, id_value);
    ring_access(1'b0, 12'h101, 16'h0000, coef_value);

    // A compute-domain read with the link down and the gates shut
    wait (cycle == LINK_DOWN + 100);
    seq_shut = (dut.en_seq === 1'b0) && (dut.en_feed === 1'b0);
    ring_access(1'b0, 12'h115, 16'h0000, idle_value);
    wait (cycle == CYCLES - 1);
    #1000;

    $display("cycles compared             %0d", compared);
    $display("cycles with feed gate shut  %0d", closed_cycles);
    $display("first output after link-up  cycle n+%0d", first_after_link_up);
    $display("window commits              %0d", windows);
    $display("ring ID %h, COEF_G(0) %h", id_value, coef_value);
    $display("link-down read: gates shut before %b, COEF_G(5) %h", seq_shut, idle_value);
    if (id_value !== 16'h7AC1 || coef_value !== 16'h2000 || idle_value !== 16'h2000 || !seq_shut) begin
      fail("ring reads");
    end
    if (windows < 2) begin
      fail("fewer than two window commits");
    end
    if (closed_cycles < 100 || first_after_link_up != LATENCY) begin
      fail("link-down gating or link-up latency");
    end
    if (errors == 0) begin
      $display("TEST PASS top");
    end else begin
      $display("TEST FAIL top: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
