# ============================================================================
# leaf_report.tcl : late clock arrival at every leaf of the top's clk gates
# ============================================================================
# Sourced by the top's tree and route stages after the procedures of
# scripts/balance_clock.tcl are defined, on the parasitics of the moment.
# It changes nothing. A leaf is a tree buffer that drives sinks only, or the
# sinks that hang straight on a net that also feeds tree buffers; it is
# measured by the mean late arrival at its sinks at the slow corner. The
# route stage prints it on the global route before its balance inserts any
# delay: that figure is what the robustness probes compare (doc/plan.rst,
# section 4.1). Release 1.2's leaf balance, which raised every leaf to the
# latest with delay buffers, is gone; this is its measuring half.
#
# Globals read: leaf_tag (a word for the printed lines)
# Globals written: leaf_latest (ps), leaf_report (lines)

if {![info exists leaf_tag]} { set leaf_tag "" }

proc leaf_walk {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  set children {}
  set direct {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[balance_is_tree_cell [$iterm getInst]]} {
      lappend children [$iterm getInst]
    } else {
      lappend direct $iterm
    }
  }
  if {[llength $children] && [llength $direct]} {
    lappend found [list group $net $direct]
  }
  foreach child $children {
    set out [balance_output_net $child]
    if {$out eq "NULL"} continue
    set grand 0
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal] && [balance_is_tree_cell [$iterm getInst]]} { set grand 1 }
    }
    if {$grand} {
      set found [concat $found [leaf_walk $out]]
    } else {
      lappend found [list buffer $child]
    }
  }
  return $found
}

set leaf_report {}
set measured {}
set tiles_mean ""
foreach branch [balance_branches] {
  lassign $branch head sinks
  if {[string match trunk_* [$head getName]]} {
    set tiles_mean [balance_branch_arrival $sinks]
    continue
  }
  if {[$head isBlock]} continue
  set low ""
  set high ""
  foreach entry [leaf_walk [balance_output_net $head]] {
    if {[lindex $entry 0] eq "buffer"} {
      set name [[lindex $entry 1] getName]
      set leaf_sinks [balance_sinks [balance_output_net [lindex $entry 1]]]
    } else {
      set name [[lindex $entry 1] getName]
      set leaf_sinks [lindex $entry 2]
    }
    set mean [balance_branch_arrival $leaf_sinks]
    if {$mean eq ""} continue
    lappend measured [list $name $mean [$head getName]]
    if {$low eq "" || $mean < $low} { set low $mean }
    if {$high eq "" || $mean > $high} { set high $mean }
  }
  if {$low ne ""} {
    lappend leaf_report [format "%s branch %-32s leaves %7.1f to %7.1f ps" $leaf_tag [$head getName] $low $high]
  }
}
if {![llength $measured]} { error "leaf_report: no leaf measured" }
set measured [lsort -real -index 1 $measured]
set means [lmap entry $measured {lindex $entry 1}]
set leaf_latest [lindex $means end]
lappend leaf_report [format "%s %d leaves from %.1f to %.1f ps (median %.1f); latest %s behind %s; tiles' registers at %s ps" \
  $leaf_tag [llength $measured] [lindex $means 0] $leaf_latest [lindex $means [expr {[llength $means] / 2}]] \
  [lindex $measured end 0] [lindex $measured end 2] \
  [expr {$tiles_mean eq "" ? "none" : [format %.1f $tiles_mean]}]]
foreach line $leaf_report { puts "leaf_report: $line" }
