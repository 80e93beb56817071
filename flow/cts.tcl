# ============================================================================
# cts.tcl : clock tree, constraints again, timing repair
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage place
file mkdir $build/reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Clock wires are estimated on M5 (19 ohm/um) rather than the platform's
# 51 ohm/um, which the tree builder would otherwise oversize for.
set_wire_rc -clock -layer M5

# Tree of LVT buffers, no non-default rule from the builder (repair after
# the tree stops with ODB-0445 when the tree carries one). The level's own
# settings (flow/LEVEL/cts.tcl) set tree_options and may set the buffers,
# and at the top build the trunk first.
set tree_options  {}
set tree_root_buf BUFx12f_ASAP7_75t_L
set tree_buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
source $project/flow/$level/cts.tcl
clock_tree_synthesis \
  -root_buf    $tree_root_buf \
  -buf_list    $tree_buf_list \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr   none {*}$tree_options
if {[info exists trunk_firm_gates]} {
  foreach inst $trunk_firm_gates { $inst setPlacementStatus PLACED }
}
set_propagated_clock [all_clocks]

# Port budgets follow the tree: the constraints are read again so that
# at_mean_arrival names a reference register
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Branch balance behind the clock gates, on the placement estimate; the
# route stage balances again on the global route.
set balance_clock clk
set balance_parasitics -placement
source $project/scripts/balance_clock.tcl
if {$level eq "tiac_top"} {
  set leaf_tag "tree stage, placement estimate:"
  source $project/scripts/leaf_report.tcl
}

# Repair, then legal placement
repair_timing -setup -setup_margin 10
repair_timing -hold  -hold_margin  15
adopt_region_cells
source $project/scripts/pull_into_rows.tcl
pull_into_rows
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $build/reports/cts_latency.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $build/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 \
  -digits 1 > $build/reports/cts_hold.rpt
report_cell_mix
save_stage cts
