# ============================================================================
# clock_segments.tcl : the top's clk arrival segment by segment
# ============================================================================
# Run from the project's root:
#   LEVEL=tiac_top BUILD=FOLDER THREADS=4 CORNER=slow|fast STAGE=NAME \
#     [SPEF=FILE] openroad -no_init -exit scripts/clock_segments.tcl
# FOLDER holds STAGE.odb (and the tile's views beside it, as the flow has
# them). With SPEF the parasitics are read from FILE; without it the
# stage's database is routed globally and the global route's parasitics
# are used (the route stage's view). It changes nothing and prints, at the
# corner loaded, with the constraints' derates, the late arrival (rise):
#   trunk    each trunk buffer's output, and the tiles' clock pins
#   tiles    each tile's registers: clock pin plus the view's insertion
#            (max_clock_tree_path of the corner's view)
#   gates    each clk gate: its CLK, its GCLK, and its registers' earliest
#            and latest clock pins
# and a summary: earliest and latest register of the top and of the tiles.
# It is the measuring half of the budget in doc/plan.rst, section 4.1.
source [file dirname [info script]]/../flow/load.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
set corner [lindex [session_corners] 0]
load_stage $stage
set_wire_rc -clock -layer M5
source [file dirname [info script]]/measure_parasitics.tcl
set_propagated_clock [all_clocks]

# The tile's insertion at this corner from its view
set view [open $build/../tiac_tile/views/tiac_tile_${corner}.lib]
set text [read $view]
close $view
set start [string first "timing_type : max_clock_tree_path;" $text]
if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)[^v]*values\("([0-9.]+)"\)} $text -> insertion]} {
  error "clock_segments: no max_clock_tree_path in the tile's $corner view"
}

proc late {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} { error "clock_segments: no arrival at $pin" }
  return $value
}

set block [ord::get_db_block]
puts [format "clock_segments: corner %s, %s, tile insertion %.1f ps" $corner $measure_source $insertion]
set trunk {}
set tiles {}
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match trunk_* $name]} { lappend trunk $name }
  if {$master eq "tiac_tile"} { lappend tiles $name }
  if {[string match ICG* $master]} { lappend gates $inst }
}
foreach name [lsort $trunk] {
  puts [format "trunk  %-24s %7.1f ps" $name [late $name/Y]]
}
set tile_low ""
set tile_high ""
foreach name [lsort $tiles] {
  set pin [late $name/clk]
  set regs [expr {$pin + $insertion}]
  puts [format "tiles  %-24s pin %7.1f ps, registers %7.1f ps" $name $pin $regs]
  if {$tile_low eq "" || $regs < $tile_low} { set tile_low $regs }
  if {$tile_high eq "" || $regs > $tile_high} { set tile_high $regs }
}

# A gate's registers: clock pins reached from GCLK through buffers
proc gate_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set found [concat $found [gate_sinks [$out getNet]]] }
      }
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}
set top_low ""
set top_high ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set name [$inst getName]
  set out [[$inst findITerm GCLK] getNet]
  if {$out eq "NULL"} continue
  set low ""
  set high ""
  foreach pin [gate_sinks $out] {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value]} continue
    if {$low eq "" || $value < $low} { set low $value }
    if {$high eq "" || $value > $high} { set high $value }
  }
  if {$low eq ""} continue
  set clk_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  if {![string is double -strict $clk_arrival]} continue
  puts [format "gates  %-24s CLK %7.1f  GCLK %7.1f  registers %7.1f to %7.1f ps" \
    $name $clk_arrival [late $name/GCLK] $low $high]
  # ring_clk's gate is another clock
  if {[string match *ring* $name]} continue
  if {$top_low eq "" || $low < $top_low} { set top_low $low }
  if {$top_high eq "" || $high > $top_high} { set top_high $high }
}
if {$top_low eq "" || $tile_low eq ""} { error "clock_segments: nothing measured" }
set all_low  [expr {min($top_low, $tile_low)}]
set all_high [expr {max($top_high, $tile_high)}]
puts [format "clock_segments: top registers %.1f to %.1f ps, tiles' registers %.1f to %.1f ps, all %.1f to %.1f ps (spread %.1f ps)" \
  $top_low $top_high $tile_low $tile_high $all_low $all_high [expr {$all_high - $all_low}]]
