// ============================================================================
// scan_flush_tile_dut.sv : tile in scan shift for the flush bench
// ============================================================================

module scan_dut #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // Functional inputs stay at 0: in shift every scan flop takes its SI.
  tiac_tile tile (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
