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

  // The second stage is replicated, one copy for each group of loads, so
  // that no single flop drives the whole die. Every copy samples the same
  // first stage, and keep stops synthesis from merging them.
  (* keep *)
  logic [COPIES-1:0] release_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta      <= 1'b0;
      release_q <= '0;
    end else begin
      meta      <= 1'b1;
      release_q <= {COPIES{meta}};
    end
  end

  assign rst_n = release_q;

endmodule
