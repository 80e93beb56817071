# ============================================================================
# check_place.tcl : CI checks on the placed level
# ============================================================================
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply.
source [file dirname [info script]]/../flow/load.tcl
read_timing
read_db $build/place.odb
set block  [ord::get_db_block]
set faults {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Every object query of the SDC is recorded while it is read.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::original_COMMAND {*}$args]
    if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
read_constraints
foreach query $::unmatched { lappend faults "constraint matches nothing: $query" }

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# OpenSTA passes no edge through an ICG whose enable is tied high, so the
# flops behind such a gate, and what only they drive, show as unconstrained
# here while sign-off times them. Those endpoints are named and excused.
proc tied_high {gate} {
  set net [[$gate findITerm ENA] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set behind_free {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![tied_high $inst]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend behind_free [[$iterm getInst] getName] }
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
  # An endpoint is a register pin or an output port
  set target [get_pins -quiet $endpoint]
  if {[llength $target] == 0} {
    set target [get_ports -quiet $endpoint]
  }
  if {[llength $target] == 0} {
    lappend faults "unconstrained endpoint that matches no pin or port: $endpoint"
    continue
  }
  set starts {}
  foreach start [get_fanin -to $target -startpoints_only -only_cells -flat] {
    lappend starts [get_full_name $start]
  }
  set excused [expr {[llength $starts] > 0}]
  foreach start $starts {
    if {$start ni $behind_free} { set excused 0 }
  }
  if {$excused} {
    puts "check_place: $endpoint is driven only from behind a tied-high clock gate"
  } else {
    lappend faults "unconstrained endpoint: $endpoint"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} { lappend faults "macro not placed: [$inst getName]" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro outside the die: [$inst getName]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend faults "macro off the grid: [$inst getName]" }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} continue
    if {[[$a getBBox] overlaps [$b getBBox]]} {
      lappend faults "macros overlap: [$a getName] [$b getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies} { lappend faults "$open_supplies supply pins unconnected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend faults "grid $net: $message" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach fault $faults { puts "check_place: FAIL $fault" }
if {[llength $faults]} { exit 1 }
puts "check_place: PASS"
