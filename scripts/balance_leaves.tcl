# ============================================================================
# balance_leaves.tcl : equal arrival at every leaf buffer behind the gates
# ============================================================================
# Sourced by the top's route stage after scripts/balance_clock.tcl, on the
# global route's parasitics. The branch balance equalizes each gate's mean
# arrival; inside a branch, the tree builder's last levels (one buffer
# driving up to 13 leaf buffers over 100 um) still spread the leaves. On the
# trunk's trial on run top_5's placement, after the branch balance on the
# global route, the top's registers spread from 352 to 495 ps and the
# tiles' from 424 to 436 ps.
#
# Each leaf (a tree buffer that drives registers or macro clock pins only,
# or the sinks that hang straight on a net that also feeds tree buffers) is
# measured by the mean late clock arrival at its sinks, at the slow corner. Leaves cannot be made earlier here, so the target is the
# latest leaf: every earlier leaf gets delay buffers at its input, one a
# step, and the tiles get them in front of the trunk's centre. Every leaf
# is measured before any is changed. A first version also moved late
# leaves up a level by reconnecting them and removed emptied parents; the
# next estimate then stopped with EST-0104 (inconsistent parasitics), so
# the script only inserts.
#
# Globals read: balance_step_cell, block_insertion; the procedures of
# scripts/balance_clock.tcl
# Globals written: leaf_report

set leaf_step      17.0
set leaf_max_delay 9
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Leaves under a net: a tree buffer that drives sinks only ({buffer INST}),
# and the sinks that hang straight on a net that also feeds tree buffers
# ({group NET ITERMS}): the tree builder leaves some registers on the
# gate's own net or a node's, a level or more above the leaves.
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
set leaf_index 0

# Measure: every leaf behind the top's gates, and the tiles' registers
set measured {}
set tiles_head ""
set tiles_mean ""
foreach branch [balance_branches] {
  lassign $branch head sinks
  if {[string match trunk_* [$head getName]]} {
    set tiles_head $head
    set tiles_mean [balance_branch_arrival $sinks]
    continue
  }
  if {[$head isBlock]} continue
  foreach entry [leaf_walk [balance_output_net $head]] {
    if {[lindex $entry 0] eq "buffer"} {
      set leaf [lindex $entry 1]
      set sinks [balance_sinks [balance_output_net $leaf]]
    } else {
      set sinks [lindex $entry 2]
    }
    set mean [balance_branch_arrival $sinks]
    if {$mean ne ""} { lappend measured [list $entry $mean] }
  }
}
if {![llength $measured]} { error "balance_leaves: no leaf buffer measured" }

set means [lsort -real [lmap entry $measured {lindex $entry 1}]]
set target [lindex $means end]
if {$tiles_mean ne "" && $tiles_mean > $target} { set target $tiles_mean }

# Delay: every leaf more than half a step early
set delayed 0
set moved 0
foreach entry $measured {
  lassign $entry leaf mean
  set count_on [expr {min($leaf_max_delay, int(round(($target - $mean) / $leaf_step)))}]
  if {$count_on < 1} continue
  incr moved
  if {[lindex $leaf 0] eq "buffer"} {
    # Buffers at the leaf buffer's input
    set inst [lindex $leaf 1]
    set pins [get_pins "[$inst getName]/A"]
    lassign [$inst getLocation] x y
  } else {
    # Buffers in front of the group's sinks, at their centre; the first
    # becomes the group's own leaf buffer
    set iterms [lindex $leaf 2]
    set pins {}
    set x 0
    set y 0
    foreach iterm $iterms {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
  }
  for {set n 0} {$n < $count_on} {incr n} {
    incr leaf_index
    insert_buffer -buffer_cell $balance_step_cell -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name leafbuf_$leaf_index -net_name leafnet_$leaf_index
  }
  incr delayed $count_on
}

# The tiles: buffers in front of the trunk's centre
set tile_buffers 0
if {$tiles_head ne "" && $tiles_mean ne ""} {
  set tile_buffers [expr {int(round(($target - $tiles_mean) / $leaf_step))}]
  lassign [$tiles_head getLocation] x y
  for {set n 0} {$n < $tile_buffers} {incr n} {
    incr leaf_index
    insert_buffer -buffer_cell $balance_step_cell -load_pins [get_pins "[$tiles_head getName]/A"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name leafbuf_$leaf_index -net_name leafnet_$leaf_index
  }
}

set line [format "%d leaves from %.1f to %.1f ps (median %.1f), target %.1f ps; %d delay buffers on %d leaves; tiles at %s ps, %d buffers ahead of the trunk" \
  [llength $measured] [lindex $means 0] [lindex $means end] [lindex $means [expr {[llength $means] / 2}]] \
  $target $delayed $moved [expr {$tiles_mean eq "" ? "none" : [format %.1f $tiles_mean]}] $tile_buffers]
lappend leaf_report $line
puts "balance_leaves: $line"
