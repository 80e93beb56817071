# ============================================================================
# cts.tcl : the top's tree settings
# ============================================================================
# The trunk is built first (scripts/clock_trunk.tcl): an H-tree from the clk
# port to the eight tiles' clock pins, a tap beside each tile pin for the
# clk gates of its column, and a branch up each channel that has registers
# at its north end. The clk gates were cloned by column and channel at
# placement (scripts/clone_gates.tcl). The builder then makes only the
# local trees behind the gates and ring_clk's (-clk_nets). Runs top_4 and
# top_5 left the whole tree to the builder: routed, the tiles' registers
# spread 93 ps.
#
# Behind the gates, wires get a buffer every 60 um, a buffer stands at each
# branching point more than 60 um from its parent, and leaf clusters are
# at most 25 um across and 16 sinks. A local tree spans one tile column
# (64 um) or a channel's north end, so it is two or three levels deep.
# Its root is a BUFx12f (a BUFx8 root drove 16 buffers, 42.6 fF, in 70 ps
# on the fourth trial) and its other buffers BUFx4 and BUFx8: in release
# 1.2 the 583 tree cells, mostly BUFx12f, drew 6.13 mW of the top's
# 16.54 mW clock power at TT. The builder's latency balance
# is off (-delay_buffer_derate 0): scripts/balance_clock.tcl balances the
# gates against the tiles.
source $project/scripts/clock_trunk.tcl
set tree_root_buf BUFx12f_ASAP7_75t_L
set tree_buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set tree_options [list -delay_buffer_derate 0 -distance_between_buffers 60 \
  -branching_point_buffers_distance 60 -sink_clustering_max_diameter 25 \
  -sink_clustering_size 16 -clk_nets $trunk_cts_nets]
