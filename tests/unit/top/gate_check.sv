// ============================================================================
// gate_check.sv : clock gate enable checker, bound into every gate
// ============================================================================

module tiac_gate_check (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  // Gate kinds, as tiac_tb numbers its rule flags
  localparam int KIND_NONE = -1;
  localparam int KIND_FEED = 0;
  localparam int KIND_SEQ  = 1;
  localparam int KIND_SPUR = 2;
  localparam int KIND_ROOT = 3;

  string path;
  int    kind = KIND_NONE;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The gate is known by its instance name, which RTL, flattened and
  // netlist views all keep. Gates with a tied enable match none.
  initial begin
    path = $sformatf("%m");
    if (contains(path, "u_icg_feed")) begin
      kind = KIND_FEED;
    end else if (contains(path, "u_icg_seq")) begin
      kind = KIND_SEQ;
    end else if (contains(path, "u_icg_spur")) begin
      kind = KIND_SPUR;
    end else if (contains(path, "u_icg_root")) begin
      kind = KIND_ROOT;
    end
  end

  // The enable is stable in the low phase, where the gate's latch takes it
  // for the next rising edge
  always @(negedge CLK) begin
    if (kind != KIND_NONE && tiac_tb.gate_rules_on && !SE) begin
      tiac_tb.gate_seen(kind);
      if (tiac_tb.gate_open[kind] && ENA !== 1'b1) begin
        tiac_tb.fail($sformatf("clock gate %s closed in cycle %0d, where reset, link or update holds it open",
                               path, tiac_tb.gate_cycle));
      end
      if (tiac_tb.gate_shut[kind] && ENA !== 1'b0) begin
        tiac_tb.fail($sformatf("clock gate %s open in cycle %0d, where nothing holds it open",
                               path, tiac_tb.gate_cycle));
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R tiac_gate_check u_gate_check (
  .CLK (CLK),
  .ENA (ENA),
  .SE  (SE)
);
