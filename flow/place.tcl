# ============================================================================
# place.tcl : global placement, scan stitching, repair, legal placement
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage pdn
file mkdir $build/reports

# Cells the flow must not add: the platform's list and DFFHQx4, which has
# no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Global placement, timing-driven. Buffers that the timing-driven passes
# add join no region, and the global placer puts them outside every region,
# far from their logic (the top's first try then needed 65,213 buffers). In a
# level with regions those passes only weight the nets, and repair follows
# the stitching.
set keep_resize {}
if {[llength [[ord::get_db_block] getRegions]]} {
  set keep_resize {-keep_resize_below_overflow 0}
}
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1 {*}$keep_resize

# Scan chains by location, on the global placement
source $project/flow/$level/scan.tcl
source $project/scripts/scan_stitch.tcl

# Clock gates move to the centre of their loads; at the top, the clk
# gates are then cloned by tile column and channel, each copy at its tap
source $project/scripts/place_gates.tcl
if {$level eq "tiac_top"} {
  source $project/scripts/clone_gates.tcl
}

# Spare cell groups for metal-only changes, legalized with the rest
source $project/scripts/spare_cells.tcl
place_spare_cells

# Repair and legal placement. At the top, wires longer than 100 um get
# buffers whatever their estimated slew: in run top_4 one buffer drove the
# clock-enable copies of tiles 3 to 7 over 230 um, and sign-off read 517 ps
# of slew at SS where the placement estimate had read it within the limit.
estimate_parasitics -placement
if {$level eq "tiac_top"} {
  repair_design -max_wire_length 100
} else {
  repair_design
}

# Paths before timing repair, for the RTL's sake
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout} -digits 1 > $build/reports/place_before_repair.rpt
repair_timing -setup -setup_margin 0
adopt_region_cells
# At the top the tiles reach the core's upper edge, and a long-wire buffer
# of repair_design can stand over a tile more than 500 sites from a free
# one: in run release_1_4b u_feed/wire8244, a BUFx16f 6 um under tile 3's
# upper edge and 24 um from its channel, stopped the detailed placer
# (DPL-0036). Such cells move beside the macro first, as in the tree and
# route stages.
if {$level eq "tiac_top"} {
  source $project/scripts/pull_into_rows.tcl
  pull_into_rows
}
detailed_placement
check_placement -verbose
global_connect
report_cell_mix

# Timing at the slow corner, OCV and uncertainty in, clocks ideal
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 \
  -digits 1 > $build/reports/place_hold.rpt
report_design_area
save_stage place
write_def $build/place.def
