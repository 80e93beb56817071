# ============================================================================
# balance_leaves.tcl : equal arrival at every leaf buffer behind the gates
# ============================================================================
# Sourced by the top's route stage after scripts/balance_clock.tcl, on the
# global route's parasitics. The branch balance equalizes each gate's mean
# arrival; inside a branch, the tree builder's last levels (one buffer
# driving up to 13 leaf buffers over 100 um) still spread the leaves. On the
# trunk's trial on run top_5's placement, u_icg_feed's registers spread from
# 423 to 583 ps on the global route, while the inputs of the buffers two
# levels above them lay within 19 ps.
#
# Each leaf buffer (a tree buffer that drives registers or macro clock pins
# only) is measured by the mean clock arrival at its sinks, at the slow
# corner with the late derate, and moved toward the branch target
# (balance_target, set by scripts/balance_clock.tcl):
#   - a leaf more than half a buffer step early gets delay buffers at its
#     input, one per step;
#   - a leaf more than half a step late moves up one level: its input leaves
#     its parent's net for the net that feeds the parent, which takes one
#     buffer stage and part of the parent's wire out of its path. A leaf
#     moves up only inside its branch: never onto a gate's input or a trunk
#     net.
# Rounds repeat on new parasitics until nothing moves.
#
# Globals read: balance_target (ps), balance_step_cell, balance_clock; the
# procedures of scripts/balance_clock.tcl
# Globals written: leaf_report (one line a round)

set leaf_rounds    4
set leaf_step      17.0
set leaf_max_delay 6
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Leaf buffers under a net, with their parent (the tree cell that drives
# the net they hang on, or "" for the branch head)
proc leaf_walk {net parent} {
  set found {}
  if {$net eq "NULL"} { return $found }
  set direct 0
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[balance_is_tree_cell $inst]} {
      lappend children $inst
    } else {
      incr direct
    }
  }
  foreach child $children {
    set out [balance_output_net $child]
    if {$out eq "NULL"} continue
    set grand 0
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal] && [balance_is_tree_cell [$iterm getInst]]} { set grand 1 }
    }
    if {$grand} {
      set found [concat $found [leaf_walk $out $child]]
    } else {
      lappend found [list $child $parent]
    }
  }
  return $found
}

proc leaf_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

set leaf_report {}
set leaf_index 0
for {set round 1} {$round <= $leaf_rounds} {incr round} {
  # The caller's parasitics serve the first round. Later rounds estimate
  # again; on the trunk's trial a fresh estimate on an unchanged global
  # route stopped with EST-0104, so a failed estimate ends the rounds.
  if {$round > 1 && [catch {estimate_parasitics -global_routing} message]} {
    puts "balance_leaves: no new estimate after round [expr {$round - 1}] ($message)"
    break
  }
  set delayed 0
  set raised  0
  set late    0
  set early   0
  set worst_late  0.0
  set worst_early 0.0
  # Every leaf is measured before any is moved, so that the timer updates
  # once a round
  set measured {}
  foreach branch [balance_branches] {
    lassign $branch head
    # Tiles are balanced as one branch behind the trunk, never leaf by leaf
    if {[$head isBlock] || [string match trunk_* [$head getName]]} continue
    set net [balance_output_net $head]
    foreach entry [leaf_walk $net ""] {
      lassign $entry leaf parent
      set sum 0.0
      set count 0
      foreach iterm [balance_sinks [balance_output_net $leaf]] {
        set value [balance_sink_arrival $iterm]
        if {$value eq ""} continue
        set sum [expr {$sum + $value}]
        incr count
      }
      if {$count == 0} continue
      lappend measured [list $leaf $parent [expr {$sum / $count - $balance_target}]]
    }
  }
  foreach entry $measured {
    lassign $entry leaf parent offset
    # A parent removed earlier in this round leaves its other leaves for
    # the next round
    if {$parent ne "" && [lsearch -exact $gone $parent] >= 0} continue
    if {$offset > $leaf_step / 2.0} {
      incr late
      set worst_late [expr {max($worst_late, $offset)}]
      # A leaf behind a delay buffer of this script loses that buffer
      if {$parent ne "" && [string match leafbuf_* [$parent getName]]} {
        lappend gone $parent
        remove_buffers [$parent getName]
        incr raised
        continue
      }
      # Up one level, inside the branch and off the trunk
      if {$parent eq ""} continue
      set upper [leaf_input_net $parent]
      if {$upper eq "NULL" || [string match trunk_* [$upper getName]]} continue
      set driver ""
      foreach iterm [$upper getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![balance_is_tree_cell $driver]} continue
      set input [$leaf findITerm A]
      set lower [$input getNet]
      $input disconnect
      $input connect $upper
      incr raised
      # A parent left without loads goes
      set loads 0
      foreach iterm [$lower getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0} {
        lappend gone $parent
        odb::dbInst_destroy $parent
        odb::dbNet_destroy $lower
      }
    } elseif {$offset < -$leaf_step / 2.0} {
      incr early
      set worst_early [expr {min($worst_early, $offset)}]
      set count_on [expr {min($leaf_max_delay, int(round(-$offset / $leaf_step)))}]
      lassign [$leaf getLocation] x y
      for {set n 0} {$n < $count_on} {incr n} {
        incr leaf_index
        insert_buffer -buffer_cell $balance_step_cell -load_pins [get_pins "[$leaf getName]/A"] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name leafbuf_$leaf_index -net_name leafnet_$leaf_index
      }
      incr delayed $count_on
    }
  }
  set line [format "round %d, target %.1f ps: %d leaves early (worst %.1f ps), %d late (worst %+.1f ps); %d delay buffers, %d leaves up a level" \
    $round $balance_target $early $worst_early $late $worst_late $delayed $raised]
  lappend leaf_report $line
  puts "balance_leaves: $line"
  if {$delayed == 0 && $raised == 0} break
}
