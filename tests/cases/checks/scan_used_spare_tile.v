// ============================================================================
// scan_used_spare_tile.v : four-chain tile netlist, one spare flop in use
// ============================================================================
// Written by hand for checks/scan_flush.sh and scripts/check_targets.tcl.
// spare_g00_dff_0 keeps its tied clock and stands apart. spare_g01_dff_0
// has a clock, as a metal-only ECO connects a spare flop, and is the third
// flop of chain 1 (length 4). scan_used_spare_tile.chains lists chain 1 at
// 3 flops without it (the bad case); scan_used_spare_tile_good.chains lists
// it at its place.

module tiac_tile (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire n0_0;
  wire n1_0;
  wire n1_1;
  wire n1_2;
  wire n3_0;
  wire spare_g00_low;
  wire spare_g01_low;
  SDFHx1_ASAP7_75t_R u_chain0_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(n0_0));
  SDFHx1_ASAP7_75t_R u_chain0_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(n0_0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_chain1_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(n1_0));
  SDFHx1_ASAP7_75t_R u_chain1_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(n1_0), .QN(n1_1));
  SDFHx1_ASAP7_75t_L spare_g01_dff_0 (.CLK(clk), .D(n0_0), .SE(scan_en), .SI(n1_1), .QN(n1_2));
  SDFHx1_ASAP7_75t_R u_chain1_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(n1_2), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R u_chain2_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R u_chain3_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(n3_0));
  SDFHx1_ASAP7_75t_R u_chain3_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(n3_0), .QN(scan_out[3]));
  TIELOx1_ASAP7_75t_L spare_g00_tielo (.L(spare_g00_low));
  SDFHx1_ASAP7_75t_L spare_g00_dff_0 (.CLK(spare_g00_low), .D(spare_g00_low), .SE(spare_g00_low), .SI(spare_g00_low));
  TIELOx1_ASAP7_75t_L spare_g01_tielo (.L(spare_g01_low));
endmodule
