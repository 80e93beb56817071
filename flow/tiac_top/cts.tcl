# ============================================================================
# cts.tcl : the top's tree settings
# ============================================================================
# The trunk is built first (scripts/clock_trunk.tcl): an H-tree from the clk
# port to the eight tiles' clock pins and a feeder to the clock gates. The
# builder then makes only the trees behind the gates and ring_clk's
# (-clk_nets). Runs top_4 and top_5 left the whole tree to the builder:
# routed, the tiles' registers spread 93 ps. Behind the gates, wires get a
# buffer every 60 um, a buffer stands at each branching point more than
# 60 um from its parent (-branching_point_buffers_distance), and leaf
# clusters are at most 25 um across. On run top_5's placement a branching
# distance of 10 um added chains of fanout-one buffers (u_icg_seq's register
# tree 12 stages deep) and put u_icg_feed's registers 40 to 100 ps later on
# the global route than 60 um did. The builder's latency balance is off
# (-delay_buffer_derate 0): scripts/balance_clock.tcl balances the branches,
# and scripts/balance_leaves.tcl the leaves at the route stage.
source $project/scripts/clock_trunk.tcl
set tree_options [list -delay_buffer_derate 0 -distance_between_buffers 60 \
  -branching_point_buffers_distance 60 -sink_clustering_max_diameter 25 \
  -sink_clustering_size 16 -clk_nets $trunk_cts_nets]
