// ============================================================================
// xprop_tb.sv : four-state check of the top's outputs after reset
// ============================================================================

`timescale 1ps/10fs

module xprop_tb;

  import tiac_pkg::*;

  // Cycle counts
  localparam int RESET_CYCLES = 60;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  // Node address of this engine on the ring
  localparam logic [1:0] NODE = 2'd1;

  logic                       clk;
  logic                       rst_n;
  logic [LANES*X_W-1:0]       adc_data;
  logic                       adc_valid;
  logic [LANES-1:0]           adc_ovr;
  logic [LANES*Y_W-1:0]       cor_data;
  logic                       cor_valid;
  logic [LANES-1:0]           cor_ovr;
  logic                       ring_clk;
  logic                       ring_rst_n;
  logic [1:0]                 ring_node_id;
  logic                       ring_in_valid;
  logic [15:0]                ring_in_data;
  logic                       ring_out_valid;
  logic [15:0]                ring_out_data;
  logic                       link_active;
  logic                       scan_en;
  logic                       test_mode;
  logic [TOP_CHAINS-1:0]      scan_in;
  logic [TOP_CHAINS-1:0]      scan_out;

  tiac_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .adc_ovr        (adc_ovr),
    .cor_data       (cor_data),
    .cor_valid      (cor_valid),
    .cor_ovr        (cor_ovr),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .link_active    (link_active),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks: clk 888.9 ps, ring_clk 10 ns, both starting low
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #444.45 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #5000 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Compute side: reset, then traffic with a gap, an overload and a link drop
  // ==========================================================================

  int cycle;
  int unknown;
  int checked;
  int valid_cycles;
  int ring_words;
  bit released;

  // Unknown bits of one output, reported by name
  task automatic judge(input string name, input logic [LANES*Y_W-1:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("XPROP cycle %0d: %s[%0d] is %b", cycle, name, bit_index, value[bit_index]);
        end
      end
    end
  endtask

  initial begin
    released      = 1'b0;
    unknown       = 0;
    checked       = 0;
    valid_cycles  = 0;
    ring_words    = 0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    adc_data      = '0;
    adc_valid     = 1'b1;
    adc_ovr       = '0;
    link_active   = 1'b1;
    ring_node_id  = NODE;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    // Both resets longer than their minimum: 24 clk and 4 ring_clk cycles
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    released   = 1'b1;

    // Outputs are judged mid-cycle, then the next inputs are applied
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      judge("cor_valid", cor_valid, 1);
      judge("cor_ovr", cor_ovr, LANES);
      judge("cor_data", cor_data, LANES * Y_W);
      judge("ring_out_valid", ring_out_valid, 1);
      judge("scan_out", scan_out, TOP_CHAINS);
      // Ring data is read only with its valid flag
      if (ring_out_valid === 1'b1) begin
        judge("ring_out_data", ring_out_data, 16);
      end
      checked++;
      valid_cycles += (cor_valid === 1'b1);
      ring_words   += (ring_out_valid === 1'b1);

      for (int lane = 0; lane < LANES; lane++) begin
        adc_data[lane*X_W +: X_W] = X_W'($urandom);
      end
      adc_valid   = !(cycle >= 100 && cycle < 104);
      adc_ovr     = (cycle == 150) ? LANES'(1) << 30 : '0;
      link_active = !(cycle >= 200 && cycle < 280);
    end

    $display("XPROP RESULT cycles=%0d unknown=%0d valid=%0d ring=%0d",
             checked, unknown, valid_cycles, ring_words);
    $finish;
  end

  // ==========================================================================
  // Ring side: a read of ID and a read of STATUS
  // ==========================================================================

  task automatic ring_read(input logic [11:0] address);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {NODE, 1'b0, 1'b0, address};
    @(negedge ring_clk);
    ring_in_data  = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    wait (released);
    repeat (4) @(negedge ring_clk);
    ring_read(12'h000);
    repeat (8) @(negedge ring_clk);
    ring_read(12'h005);
  end

endmodule
