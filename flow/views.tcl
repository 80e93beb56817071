# ============================================================================
# views.tcl : hand-off timing, abstract and constraint views of a level
# ============================================================================
# CORNER alone: the corner's SPEF and Liberty, and at the slow corner the
# LEF. CORNER and MODE: the SDC of that mode on the final layout.
source [file dirname [info script]]/load.tcl
set corner $::env(CORNER)
set views  $build/views
file mkdir $views

# write_timing_model counts the clock port's driving cell into every arc of
# the model (21 ps on the tile at SS), and the tile's SDC leaves it out
# under ::tiac_views. The top's SDC has no such switch, so while the views
# read an SDC, set_driving_cell skips the clock ports. read_sdc runs the
# file at global level, so the global command is the one replaced.
set ::tiac_views 1
rename ::set_driving_cell ::set_driving_cell_all
proc ::set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ni $clock_ports} { lappend kept $port }
  }
  if {[llength $kept]} {
    set_driving_cell_all {*}[lrange $args 0 end-1] $kept
  }
}

read_timing
read_db $build/final.odb
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# SDC of one mode
# ----------------------------------------------------------------------------
# The files of each mode, as the sign-off configurations list them. The
# port budgets count from the register nearest the mean clock arrival
# (-reference_pin), and write_sdc names the register chosen on this layout.
# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1,
# so the registers behind a free gate, and in shift mode every gated
# register, would drop out of that mean. For this session only, each tied
# ENA and every SE is moved to an undriven net; the SDC is not changed.
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
  set mode $::env(MODE)
  set mode_files {
    tiac_tile {func {tiac_tile.func.sdc} shift {tiac_tile.shift.sdc}}
    tiac_top  {func {tiac_top.func.sdc tiac_top.func_scan.sdc} shift {tiac_top.shift.sdc}}
  }
  read_spef $views/${level}_$corner.spef
  lift_gate_ties
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] eq "NULL"} continue
    $test_enable disconnect
    $test_enable connect [odb::dbNet_create $block "[$inst getName]_lifted_test_enable"]
  }
  foreach file [dict get $mode_files $level $mode] {
    read_sdc $project/constraints/$file
  }
  write_sdc -no_timestamp $views/$level.$mode.sdc
  exit
}

# ----------------------------------------------------------------------------
# SPEF and Liberty of one corner
# ----------------------------------------------------------------------------
# The hand-off SPEF is extracted before any tie is lifted, so that its nets
# are those of the netlist. The kit has one set of extraction rules, so the
# three corners' SPEF files are equal.
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $views/${level}_$corner.spef

# With several corners loaded, every corner's model gets the slow
# clock-to-output, which hides hold at the top, so each corner has a
# session of its own. The model is timed on the functional SDC as the flow
# reads it: scan_en is left free and tied gate enables are lifted, so the
# model keeps the scan ports' arcs for shift mode and the registers behind
# free clock gates. The flow's false setup paths from the top's scan_in
# ports are not applied: the top's model keeps their setup arcs.
set ::tiac_scan_free 1
lift_gate_ties
read_sdc $project/constraints/$level.func.sdc

# Clock pin slew. The tile's clk pin is driven by the top's trunk, and a
# slower edge delays the clock inside the tile: in run release_1_1's view
# probe a 44.8 ps slew added 5.6 ps to the fast view's hold arcs. Each
# corner's view takes the largest late slew of the eight tiles' pins
# (flow/tiac_tile/trunk_slew.tcl), on rise and fall alike. The capture
# clock inside the tile is then at its latest, so every hold arc at an
# input is conservative at all eight tiles. The clock-to-output arcs grow
# too, which is optimistic for hold from a tile's output at a tile with a
# faster edge; the boundary margin of flow/eco.tcl covers that difference
# (doc/plan.rst, section 4.4). The top's own view keeps an ideal clock pin.
# A probe may set clock_pin_slew before sourcing this script.
set slew_table $project/flow/$level/trunk_slew.tcl
if {![info exists clock_pin_slew] && [file exists $slew_table]} {
  source $slew_table
  set clock_pin_slew [dict get $trunk_slew $corner largest]
}
if {[info exists clock_pin_slew]} {
  set_input_transition $clock_pin_slew [get_ports clk]
  puts "views: clk slew $clock_pin_slew ps"
}

# The lifted netlist is extracted again for the model. extract_parasitics
# alone leaves the timer without them: they are written as SPEF and read
# back.
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $build/views_$corner.spef
read_spef $build/views_$corner.spef
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# The abstract is the same at every corner: written with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
