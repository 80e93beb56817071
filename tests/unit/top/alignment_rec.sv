// ============================================================================
// alignment_rec.sv : records the corrected outputs of every bench cycle
// ============================================================================

// Bound into tiac_tb by tests/unit/top/alignment.sh. Each line holds the
// cycle, cor_valid, cor_ovr and cor_data in hex, read at the bench's own
// compare point, a quarter period after the stimulus of the cycle.
module alignment_rec (
  input logic         clk,
  input logic [319:0] cor_data,
  input logic         cor_valid,
  input logic [31:0]  cor_ovr,
  input int           cycle,
  input bit           active
);

  int    handle = 0;
  real   period = 0.8889;
  string path;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    if ($value$plusargs("align_out=%s", path)) begin
      handle = $fopen(path, "w");
    end
  end

  always @(cycle) begin
    if (handle != 0 && active && cycle >= 0) begin
      #(period / 4.0);
      $fdisplay(handle, "%0d %0b %08h %080h", cycle, cor_valid, cor_ovr, cor_data);
    end
  end

  // The bench ends with $finish at its first mismatch; the lines up to it stay
  final begin
    if (handle != 0) begin
      $fclose(handle);
    end
  end

endmodule

bind tiac_tb alignment_rec u_alignment_rec (
  .clk       (clk),
  .cor_data  (cor_data),
  .cor_valid (cor_valid),
  .cor_ovr   (cor_ovr),
  .cycle     (cycle_now),
  .active    (function_phase)
);
