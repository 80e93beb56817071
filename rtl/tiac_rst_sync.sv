// ============================================================================
// tiac_rst_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module tiac_rst_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              arst_n,
  output logic [COPIES-1:0] rst_n
);

  logic meta;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
    end else begin
      meta <= 1'b1;
    end
  end

  // The second stage is replicated, one copy for each group of loads, so
  // that no single flop drives the whole die. Every copy samples the same
  // first stage, and keep on each register stops synthesis from merging
  // them.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        rst_n[copy] <= 1'b0;
      end else begin
        rst_n[copy] <= meta;
      end
    end
  end

endmodule
