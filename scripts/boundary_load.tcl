# ============================================================================
# boundary_load.tcl : the tile as its views are written, for the boundary scripts
# ============================================================================
# Sourced by scripts/boundary_derate.tcl (hold) and scripts/boundary_setup.tcl
# (setup) with NAME set to the script's name. Loads the tile's final.odb from
# BUILD at CORNER, times it as flow/views.tcl writes its views (functional
# SDC without the clock's driving cell, tied gate enables lifted), extracts
# it into BUILD/NAME_CORNER.spef, and sets largest and smallest, the trunk's
# clk slews of flow/tiac_tile/trunk_slew.tcl at the corner.
source [file dirname [info script]]/../flow/load.tcl
source $project/flow/tiac_tile/trunk_slew.tcl
set corner   $::env(CORNER)
set largest  [dict get $trunk_slew $corner largest]
set smallest [dict get $trunk_slew $corner smallest]

read_timing
read_db $build/final.odb
set ::clock_tree_built 1
set ::tiac_views 1
set ::tiac_scan_free 1
lift_gate_ties
read_sdc $project/constraints/tiac_tile.func.sdc
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $build/${NAME}_$corner.spef
read_spef $build/${NAME}_$corner.spef

proc ps {seconds} { return [expr {$seconds * 1e12}] }
proc finite {value} { return [expr {[string is double -strict $value] && abs($value) < 1e9}] }

# The SDC's derate replaced, on cell and net delays alike
proc derate {early late} {
  set_timing_derate -early $early -cell_delay -net_delay
  set_timing_derate -late  $late  -cell_delay -net_delay
}

# A pin's arrival property reads INF until a full search has run, so each
# change of derate or slew is followed by one
proc search {} {
  sta::worst_slack_cmd min
  sta::worst_slack_cmd max
}
