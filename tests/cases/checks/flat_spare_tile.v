// ============================================================================
// flat_spare_tile.v : block of the flat timing case, spare and orphan flop
// ============================================================================

module flat_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire high;
  wire low;
  wire gclk;
  wire stage;
  wire spare_low;
  TIEHIx1_ASAP7_75t_R u_tie_high (.H(high));
  TIELOx1_ASAP7_75t_R u_tie_low (.L(low));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(high), .SE(low), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(gclk), .D(d), .QN(stage));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(gclk), .D(stage), .QN(q));
  TIELOx1_ASAP7_75t_L spare_g00_tielo (.L(spare_low));
  SDFHx1_ASAP7_75t_L spare_g00_dff_0 (.CLK(spare_low), .D(spare_low), .SE(spare_low), .SI(spare_low));
  DFFHQNx1_ASAP7_75t_R u_orphan (.CLK(low), .D(stage));
endmodule
