// ============================================================================
// scan_flush_tb.sv : shifts random bits through every scan chain
// ============================================================================

`timescale 1ps/1ps

module scan_flush_tb;

  parameter int CHAINS = 4;

  // Shift cycles: longer than the longest chain by the compared run
  int          cycles;
  string       trace_name;
  int          trace;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut #(.CHAINS(CHAINS)) dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock: 100 MHz
  initial begin
    clk = 1'b0;
    forever #5000 clk = ~clk;
  end

  // Each line of the trace: the bits applied in a cycle, then the bits seen
  // in the same cycle before the next edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4096;
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      trace_name = "scan_flush.trace";
    end
    trace = $fopen(trace_name, "w");
    scan_in = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      $fwrite(trace, "%b %b\n", scan_in, scan_out);
    end

    $fclose(trace);
    $display("SCAN FLUSH DONE cycles=%0d", cycles);
    $finish;
  end

endmodule
