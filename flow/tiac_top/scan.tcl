# ============================================================================
# scan.tcl : top scan chains
# ============================================================================
# Chains 0 to 31 run through the tiles in RTL. The top's own clk flops take
# chains 32 to 38 and the ring_clk flops chain 39.
set scan_groups {
  {32 7 clk}
  {39 1 ring_clk}
}
