# ============================================================================
# trunk_slew.tcl : the top trunk's clock slew at the tiles' clk pins
# ============================================================================
# Late slew of a rising edge at the clk pins of the eight tiles, in ps, the
# largest and the smallest of the eight, by corner. Measured by
# scripts/trunk_slew.tcl on run release_1_2's routed top (the same database
# in run release_1_2_clean) with sign-off's extraction and that run's tile
# views. The late fall is 0.5 to 3.5 ps lower at every pin.
#
# Release 1.3 keeps the trunk's last stage (scripts/clock_trunk.tcl: each
# pair node, a BUFx12f, drives two tile pins over about 32 um each), so
# these figures stand until a run of a changed trunk measures them again.
# The eight pins differ by up to 19 ps although their drivers are alike,
# because the routed pair nets are not equal (doc/plan.rst, section 4.4).
set trunk_slew {
  slow    {largest 52.9 smallest 35.6}
  typical {largest 46.6 smallest 28.3}
  fast    {largest 44.3 smallest 25.1}
}
