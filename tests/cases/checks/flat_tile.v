// ============================================================================
// flat_tile.v : block of the flat timing case, skewed clock
// ============================================================================

module flat_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire high;
  wire low;
  wire gclk;
  wire stage;
  wire late_0;
  wire late_1;
  wire late_2;
  wire late_3;
  wire late_4;
  wire late_5;
  wire late_6;
  wire late_7;
  wire late_8;
  wire late_9;
  wire late_10;
  wire late_11;
  TIEHIx1_ASAP7_75t_R u_tie_high (.H(high));
  TIELOx1_ASAP7_75t_R u_tie_low (.L(low));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(high), .SE(low), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(gclk), .D(d), .QN(stage));
  BUFx2_ASAP7_75t_R u_late_0 (.A(gclk), .Y(late_0));
  BUFx2_ASAP7_75t_R u_late_1 (.A(late_0), .Y(late_1));
  BUFx2_ASAP7_75t_R u_late_2 (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_R u_late_3 (.A(late_2), .Y(late_3));
  BUFx2_ASAP7_75t_R u_late_4 (.A(late_3), .Y(late_4));
  BUFx2_ASAP7_75t_R u_late_5 (.A(late_4), .Y(late_5));
  BUFx2_ASAP7_75t_R u_late_6 (.A(late_5), .Y(late_6));
  BUFx2_ASAP7_75t_R u_late_7 (.A(late_6), .Y(late_7));
  BUFx2_ASAP7_75t_R u_late_8 (.A(late_7), .Y(late_8));
  BUFx2_ASAP7_75t_R u_late_9 (.A(late_8), .Y(late_9));
  BUFx2_ASAP7_75t_R u_late_10 (.A(late_9), .Y(late_10));
  BUFx2_ASAP7_75t_R u_late_11 (.A(late_10), .Y(late_11));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(late_11), .D(stage), .QN(q));
endmodule
