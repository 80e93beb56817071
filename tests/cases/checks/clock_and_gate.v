// ============================================================================
// clock_and_gate.v : clock gated by a plain AND2, for clock_cells.py
// ============================================================================
module clock_and_gate (clk, en, d, q);
 input clk;
 input en;
 input d;
 output q;

 wire clk_root;
 wire clk_gated;

 BUFx12f_ASAP7_75t_L clkbuf_root (.A(clk),
    .Y(clk_root));
 AND2x2_ASAP7_75t_R gate_and (.A(clk_root),
    .B(en),
    .Y(clk_gated));
 DFFHQNx1_ASAP7_75t_R flop (.CLK(clk_gated),
    .D(d),
    .QN(q));
endmodule
