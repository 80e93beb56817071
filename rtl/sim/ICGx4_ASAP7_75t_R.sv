// ============================================================================
// ICGx4_ASAP7_75t_R.sv : simulation model of the kit's clock gate, size x4
// ============================================================================
// The top's clk gates are copied by column and channel and sized to ICGx4
// at placement (scripts/clone_gates.tcl); the function is the ICGx1's.

module ICGx4_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
