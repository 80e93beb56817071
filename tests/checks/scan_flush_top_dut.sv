// ============================================================================
// scan_flush_top_dut.sv : top in scan shift for the flush bench
// ============================================================================

module scan_dut #(
  parameter int CHAINS = 40
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // Both clocks shift at the same 100 MHz; functional inputs stay at 0.
  tiac_top top (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (clk),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
