// ============================================================================
// sram_check.sv : SRAM read enable checker, bound into every SRAM
// ============================================================================

module tiac_sram_check (
  input logic rclk,
  input logic ren_in
);

  string path;

  initial begin
    path = $sformatf("%m");
  end

  // The read enable is stable in the low phase of the read clock
  always @(negedge rclk) begin
    if (tiac_tb.gate_rules_on && tiac_tb.sram_idle && ren_in !== 1'b0) begin
      tiac_tb.fail($sformatf("SRAM %s read in cycle %0d, where no update, ring access or spur pass uses a word",
                             path, tiac_tb.gate_cycle));
    end
  end

endmodule

bind fakeregfile_32x46 tiac_sram_check u_sram_check (
  .rclk   (rclk),
  .ren_in (ren_in)
);
