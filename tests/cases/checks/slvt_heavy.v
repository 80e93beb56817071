// ============================================================================
// slvt_heavy.v : netlist with 4 SLVT cells of 7
// ============================================================================

module slvt_pair (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(y));
endmodule

module slvt_heavy (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  TAPCELL_ASAP7_75t_R u_tap ();
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(a), .QN(n1));
  slvt_pair u_pair_0 (.a(n1), .y(n2));
  slvt_pair u_pair_1 (.a(n2), .y(n3));
  BUFx2_ASAP7_75t_R u_buffer (.A(n3), .Y(y));
  TIEHIx1_ASAP7_75t_L u_tie (.H());
endmodule
