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
# The constraints are read through the flow's loader, which lifts the tied
# enables of the free clock gates, so the registers behind them are timed.
# The lifted enable pins themselves are the only endpoints excused.
set lifted_enables {}
foreach entry $::lifted_ties {
  lappend lifted_enables "[[lindex $entry 0] getName]/ENA"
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
  if {$endpoint in $lifted_enables} {
    puts "check_place: $endpoint is a lifted tie of a free clock gate"
    continue
  }
  lappend faults "unconstrained endpoint: $endpoint"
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
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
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
