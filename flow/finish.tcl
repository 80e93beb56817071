# ============================================================================
# finish.tcl : fill, final database, DEF and netlist
# ============================================================================
source [file dirname [info script]]/load.tcl

# The tree is built: the constraints propagate the clocks and count port
# budgets from the registers' mean clock arrival
set ::clock_tree_built 1
# The top finishes on its last ECO step (flow/mend.tcl), the tile on its ECO
if {$level eq "tiac_top"} {
  load_stage mend
} else {
  load_stage eco
}
file mkdir $build/reports
set block [ord::get_db_block]

# extract_parasitics drops the router's patches from the database, so the
# database, DEF and netlist are written before any extraction. The threshold
# swap below reads slack on the placement estimate.
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------
# The specification allows SLVT on at most 25% of cells; repair leaves the
# tile at 25.1%. SLVT cells with the most setup slack at the slow corner
# take their RVT twin, highest slack first, until 24% remain. The twin has
# the same footprint and pins, so the routing stands. No cell with less
# than 300 ps of slack is swapped.
set vt_share       0.24
set vt_slack_floor 300.0
set candidates {}
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cell_count
  if {![regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_R} twin_name]} continue
  incr slvt_count
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  if {$worst > $vt_slack_floor} { lappend candidates [list $inst $twin_name $worst] }
}
set excess [expr {$slvt_count - int(floor($vt_share * $cell_count))}]
set swapped 0
foreach entry [lsort -real -decreasing -index 2 $candidates] {
  if {$swapped >= $excess} break
  lassign $entry inst twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "finish: $swapped of $slvt_count SLVT cells swapped to RVT"

# Fill every row, then the supplies of the new cells
set fill {}
foreach tag {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill
global_connect
check_placement -verbose

# Database with the router's patches, DEF for the stream, netlist
save_stage final
write_def     $build/final.def
write_verilog $build/final.v
lift_gate_ties

# Timing on extracted parasitics (the kit has one set of extraction rules)
# extract_parasitics alone leaves the timer without them: they are written as
# SPEF and read back for each corner of the session.
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $build/final.spef
foreach corner [session_corners] {
  read_spef -corner $corner $build/final.spef
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 \
  > $build/reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 \
  > $build/reports/final_hold.rpt
report_cell_mix
