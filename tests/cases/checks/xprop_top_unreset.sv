// ============================================================================
// xprop_top_unreset.sv : top with an unreset output toggle
// ============================================================================

module tiac_top
  import tiac_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LANES*X_W-1:0]    adc_data,
  input  logic                    adc_valid,
  input  logic [LANES-1:0]        adc_ovr,
  output logic [LANES*Y_W-1:0]    cor_data,
  output logic                    cor_valid,
  output logic [LANES-1:0]        cor_ovr,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic [1:0]              ring_node_id,
  input  logic                    ring_in_valid,
  input  logic [15:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic [15:0]             ring_out_data,
  input  logic                    link_active,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out
);

  // The valid flag toggles from an unknown start: reset never reaches it
  always_ff @(posedge clk) begin
    cor_valid <= !cor_valid;
  end

  assign cor_data       = '0;
  assign cor_ovr        = '0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data  = '0;
  assign scan_out       = '0;

endmodule
