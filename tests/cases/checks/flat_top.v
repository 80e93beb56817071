// ============================================================================
// flat_top.v : top of the flat timing case, two blocks
// ============================================================================

module flat_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch;
  wire middle;
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .QN(launch));
  flat_tile u_tile_0 (.clk(clk), .d(launch), .q(middle));
  flat_tile u_tile_1 (.clk(clk), .d(middle), .q(q));
endmodule
