# ============================================================================
# balance_clock.tcl : equal register arrival behind every clock gate
# ============================================================================
# Sourced after clock_tree_synthesis, with the constraints read again and the
# parasitics estimated. The tree builder balances a gate's branch against the
# others from its own delay model, which put the tile's two-flop free branch
# 200 ps late behind 16 delay buffers. Every flop sits behind one gate, so
# each gate's branch is measured here at the slow corner and moved to the
# target arrival: delay buffers on a late branch are removed, and buffers are
# added in front of an early gate or block. A hardened block counts as one
# branch, its registers late by its own insertion delay (block_insertion, in
# ps).
#
# Target. The first round aims at the registers' weighted mean arrival, so
# that late branches give up the tree builder's delay buffers. A branch that
# is still late with no delay buffer of its own cannot be made earlier here:
# from the second round on, the target is the latest such branch, and every
# other branch is delayed to it. On the top's first tree that moved the
# target from 455 to about 495 ps and took the spread of the tiles'
# registers from 103 ps down to one buffer step.
#
# At the top (release 1.3 on) the tiles set the target and are never
# delayed: their registers are the floor of the insertion (the trunk plus
# the tile's own tree, doc/plan.rst section 4.1). Every gate of clk is a
# copy at a column tap or a channel branch (scripts/clone_gates.tcl,
# scripts/clock_trunk.tcl) and arrives earlier than the tiles by design.
# An early gate is delayed with the kit's small buffer (top_step_cell):
# the delay that all branches under one column tap need goes once in
# front of the tap, and the rest in front of each gate. Chains of
# BUFx12f, release 1.2's step, drew 9.8 mW of clock power at the top.
#
# Globals read:
#   balance_clock       clock name (clk)
#   balance_parasitics  -placement (tree stage) or -global_routing (route
#                       stage, where new buffers are routed incrementally)
#   level, build        the level; at the top, a tile's registers arrive
#                       later than its clock pin by the tile's own
#                       insertion, read from the clock tree arcs of its slow
#                       view (mean of rise minimum and maximum)
# Globals written:
#   balance_report     one line a branch, after the last round

set balance_step_cell BUFx12f_ASAP7_75t_L
set balance_rounds    4
# The top's step: BUFx2 (LVT) gives about 20 ps at SS with one gate or
# buffer as its load, at a quarter of BUFx12f's input capacitance
set top_step_cell     BUFx2_ASAP7_75t_L
set top_step          20.0
# On the global route a step with its wire measured about 25 ps at SS
# (trial clk_5, route stage): a step of 20 there over-counted by one beyond
# about 50 ps
if {[info exists balance_parasitics] && $balance_parasitics eq "-global_routing"} { set top_step 25.0 }
if {![info exists balance_parasitics]} { set balance_parasitics -placement }
set block_insertion {}
set block_registers {}
if {$level eq "tiac_top"} {
  set view [open $build/../tiac_tile/views/tiac_tile_slow.lib]
  set text [read $view]
  close $view
  # The registers' late arrival is what the limits judge: the tile counts
  # with the rise value of its slow view's max_clock_tree_path (the mean of
  # the early minimum and the late maximum read 12 ps low).
  set start [string first "timing_type : max_clock_tree_path;" $text]
  if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)[^v]*values\("([0-9.]+)"\)} $text -> value]} {
    error "balance_clock: no max_clock_tree_path in the tile's slow view"
  }
  # Flat timing applies the top's late derate (1.05, constraints/
  # tiac_top.func.sdc) inside the tile too, and the view's insertion has
  # none: the tile's registers arrive 19 to 22 ps after pin plus view in
  # release 1.2's flat timing, of which the slew (now in the view) and the
  # derate (5% of the insertion) are the parts
  set block_late_derate 1.05
  set value [expr {$value * $block_late_derate}]
  set block_insertion [dict create tiac_tile $value]
  set block_registers [dict create tiac_tile 2904]
  puts "balance_clock: tile insertion [dict get $block_insertion tiac_tile] ps"
}

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
# A tree cell is a buffer or inverter of the kit; anything else ends the walk.
proc balance_is_tree_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc balance_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Sinks of a net through tree cells: register clock pins and block pins
proc balance_sinks {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[balance_is_tree_cell $inst]} {
      set found [concat $found [balance_sinks [balance_output_net $inst]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Arrival of a branch
# ----------------------------------------------------------------------------
# The late clock arrival at every sink's clock pin, at the slow corner, as
# the limits and flat timing read it. A block pin's arrival adds the block's
# own insertion. Every sink counts: the first 40 sinks in walk order, which
# the first version read, lie in two or three clusters of one corner of the
# tree, and read u_icg_feed 52 ps late on the trunk's trial.
proc balance_sink_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { return "" }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { return "" }
  return $value
}

proc balance_branch_arrival {sinks} {
  global block_insertion
  set total 0.0
  set count 0
  foreach iterm $sinks {
    set delay [balance_sink_arrival $iterm]
    if {$delay eq ""} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[dict exists $block_insertion $master]} {
      set delay [expr {$delay + [dict get $block_insertion $master]}]
    }
    set total [expr {$total + $delay}]
    incr count
  }
  if {$count == 0} { return "" }
  return [expr {$total / $count}]
}

# ----------------------------------------------------------------------------
# Branches: one a clock gate, and one a block
# ----------------------------------------------------------------------------
# The clock port that feeds a gate or block, traced back through tree cells
proc balance_source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![balance_is_tree_cell $driver]} { return "" }
    set net NULL
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} { set net [$candidate getNet] }
    }
  }
  return ""
}

proc balance_branches {} {
  global block_registers balance_clock
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [balance_source_port [$inst findITerm CLK]] ne $balance_clock} {
      # A gate of another clock is not balanced against this one
      continue
    }
    if {[string match ICG* $master]} {
      # A gate whose output feeds several trees (the tree builder makes one
      # for the SRAMs' clock pins and one for the registers behind u_seq's
      # gate) gives one branch a tree, headed by the tree's first buffer:
      # on the trunk's trial the SRAMs' tree reached its pins 117 ps before
      # the registers' tree.
      set gated [balance_output_net $inst]
      set heads {}
      set direct 0
      foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[balance_is_tree_cell [$iterm getInst]]} {
          lappend heads [$iterm getInst]
        } else {
          incr direct
        }
      }
      if {[llength $heads] > 1 && $direct == 0} {
        foreach head $heads {
          set sinks [balance_sinks [balance_output_net $head]]
          if {[llength $sinks]} { lappend branches [list $head $sinks [llength $sinks]] }
        }
        continue
      }
      set sinks [balance_sinks $gated]
      if {[llength $sinks]} { lappend branches [list $inst $sinks [llength $sinks]] }
    } elseif {[$inst isBlock] && [dict exists $block_registers [[$inst getMaster] getName]]} {
      # A hardened block; the SRAMs are sinks of their gate's branch
      set count [dict get $block_registers [[$inst getMaster] getName]]
      lappend branches [list $inst [list [$inst findITerm clk]] $count]
    }
  }
  # Behind the top's trunk (scripts/clock_trunk.tcl) the tiles are one
  # branch headed by the trunk's centre buffer, so that delay goes in front
  # of the whole H-tree and the tiles stay equal: on the trunk's trial,
  # buffers put beside each tile's pin took the pins from within 11 ps to
  # 68 ps apart on the global route.
  set centre [$block findInst trunk_centre]
  if {$centre ne "NULL"} {
    set kept {}
    set pins {}
    set count 0
    foreach branch $branches {
      lassign $branch inst sinks weight
      if {[$inst isBlock]} {
        set pins [concat $pins $sinks]
        incr count $weight
      } else {
        lappend kept $branch
      }
    }
    lappend kept [list $centre $pins $count]
    set branches $kept
  }
  return $branches
}

# The clock pin of a branch's head: a gate's CLK, a block's clk or a tree
# buffer's A
proc balance_head_pin {inst} {
  foreach name {CLK clk A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

# Delay buffers (the tree builder's and this script's) that feed only this
# head, nearest first
proc balance_own_delay_buffers {head_iterm} {
  set chain {}
  set net [$head_iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {delaybuf|balancebuf} [$driver getName]]} break
    if {[llength [$net getITerms]] != 2} break
    lappend chain $driver
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    set net [$input getNet]
  }
  return $chain
}

# The instance that drives a head pin's net, or ""
proc balance_head_driver {head_iterm} {
  set net [$head_iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# True when the head pin is fed by a buffer that this script inserted
proc balance_is_delayed {head_iterm} {
  set driver [balance_head_driver $head_iterm]
  return [expr {$driver ne "" && [string match *balancebuf* [$driver getName]]}]
}

# ----------------------------------------------------------------------------
# The top's rounds: the tiles are the target
# ----------------------------------------------------------------------------
# Branch heads under one driver: the gates on a column tap's net and on
# the net of the channel branch that the tap feeds
proc balance_tap_of {inst} {
  # Upstream from the head through delay buffers, channel branches, clock
  # gates and tree buffers, to the first column tap; "" if none
  set pin [balance_head_pin $inst]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [balance_head_driver $pin]
    if {$driver eq ""} { return "" }
    set name [$driver getName]
    if {[string match trunk_tap* $name]} { return $driver }
    if {[string match trunk_* $name] && ![string match trunk_chan* $name]} { return "" }
    set pin [balance_head_pin $driver]
    if {$pin eq "NULL"} { return "" }
  }
  return ""
}

proc balance_insert {inst head count} {
  global balance_index top_step_cell
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  for {set n 0} {$n < $count} {incr n} {
    incr balance_index
    set pin [get_pins "[$inst getName]/[[$head getMTerm] getName]"]
    insert_buffer -buffer_cell $top_step_cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name balancebuf_$balance_index -net_name balancenet_$balance_index
  }
}

proc balance_top_rounds {} {
  global balance_rounds balance_parasitics top_step balance_report balance_target
  set target ""
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics $balance_parasitics
    set measured {}
    set target ""
    foreach branch [balance_branches] {
      lassign $branch inst sinks count
      set arrival [balance_branch_arrival $sinks]
      if {$arrival eq ""} continue
      if {[string match trunk_* [$inst getName]]} {
        set target $arrival
      } else {
        lappend measured [list $inst $arrival $count]
      }
    }
    if {$target eq ""} { error "balance_clock: the tiles' branch could not be measured" }
    # Steps each branch needs, grouped by column tap
    set balance_report {}
    set offsets [dict create]
    set need [dict create]
    set by_tap [dict create]
    set moved 0
    foreach entry $measured {
      lassign $entry inst arrival count
      set offset [expr {$arrival - $target}]
      dict set offsets $inst [list $offset [llength [balance_own_delay_buffers [balance_head_pin $inst]]]]
      lappend balance_report [format "%-40s %5d sinks  %7.1f ps  %+7.1f ps" [$inst getName] $count $arrival $offset]
      set head [balance_head_pin $inst]
      # A late branch gives up a buffer only beyond three quarters of a
      # step, so that a branch half a step off does not flip between the
      # rounds (the first trial did, in rounds 2 to 4)
      if {$offset > 0.75 * $top_step} {
        # Late: give up this gate's own delay buffers, if any
        set chain [balance_own_delay_buffers $head]
        set count_off [expr {min([llength $chain], int(round($offset / $top_step - 0.25)))}]
        if {$count_off > 0} {
          remove_buffers {*}[lmap buffer [lrange $chain 0 [expr {$count_off - 1}]] {$buffer getName}]
          incr moved $count_off
        }
        dict set need $inst 0
      } elseif {$offset < -$top_step / 2.0} {
        dict set need $inst [expr {int(round(-$offset / $top_step))}]
      } else {
        dict set need $inst 0
      }
      set tap [balance_tap_of $inst]
      if {$tap ne ""} { dict lappend by_tap $tap $inst }
    }
    # A tap whose branches are all late gives up steps from its own chain,
    # as many as its least late branch asks for: the tree stage's common
    # steps could not be taken back otherwise (trial clk_5: 13 kept, 17
    # gates 10.6 to 19.8 ps late after the route stage's balance)
    dict for {tap insts} $by_tap {
      set late {}
      foreach inst $insts {
        lassign [dict get $offsets $inst] offset own
        # A branch with steps of its own gives those up first
        if {$own == 0 && $offset > 0.75 * $top_step} {
          lappend late [expr {int(round($offset / $top_step - 0.25))}]
        } else {
          lappend late 0
        }
      }
      set give [tcl::mathfunc::min {*}$late]
      if {$give < 1} continue
      set chain [balance_own_delay_buffers [$tap findITerm A]]
      set give [expr {min($give, [llength $chain])}]
      if {$give < 1} continue
      remove_buffers {*}[lmap buffer [lrange $chain 0 [expr {$give - 1}]] {$buffer getName}]
      incr moved $give
    }
    # The delay common to a tap's branches goes in front of the tap
    dict for {tap insts} $by_tap {
      set common [tcl::mathfunc::min {*}[lmap inst $insts {dict get $need $inst}]]
      if {$common < 1} continue
      balance_insert $tap [$tap findITerm A] $common
      incr moved $common
      foreach inst $insts { dict set need $inst [expr {[dict get $need $inst] - $common}] }
    }
    dict for {inst count} $need {
      if {$count < 1} continue
      balance_insert $inst [balance_head_pin $inst] $count
      incr moved $count
    }
    puts [format "balance_clock: round %d, target (tiles) %.1f ps, %d buffers moved" $round $target $moved]
    foreach line $balance_report { puts "balance_clock:   $line" }
    if {$moved == 0} break
  }
  set balance_target $target
}

# With balance_measure_only set, the procedures are defined and nothing
# moves (scripts/leaf_report.tcl measures with them)
if {[info exists balance_measure_only] && $balance_measure_only} {
  set balance_measure_only 0
  return
}
if {$level eq "tiac_top"} {
  set balance_index 0
  balance_top_rounds
  return
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set balance_index 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics $balance_parasitics
  set branches [balance_branches]

  # Target: the arrival of the registers, weighted by their count
  set sum 0.0
  set weight 0
  set measured {}
  foreach branch $branches {
    lassign $branch inst sinks count
    set arrival [balance_branch_arrival $sinks]
    if {$arrival eq ""} continue
    lappend measured [list $inst $arrival $count]
    set sum [expr {$sum + $arrival * $count}]
    incr weight $count
  }
  if {$weight == 0} { error "balance_clock: no branch could be measured" }
  set target [expr {$sum / $weight}]
  if {$round > 1} {
    foreach entry $measured {
      lassign $entry inst arrival count
      # A branch that this script delayed does not set the target
      set head [balance_head_pin $inst]
      set fixed [expr {[llength [balance_own_delay_buffers $head]] == 0 && ![balance_is_delayed $head] && ![string match *balancebuf* [$inst getName]]}]
      if {$fixed && $arrival > $target} { set target $arrival }
    }
  }

  # One buffer of the step cell, measured on the first chain found
  set step 17.0
  set moved 0
  set balance_report {}
  foreach entry $measured {
    lassign $entry inst arrival count
    set offset [expr {$arrival - $target}]
    lappend balance_report [format "%-40s %5d sinks  %7.1f ps  %+7.1f ps" [$inst getName] $count $arrival $offset]
    set head [balance_head_pin $inst]
    # A branch moves when it is more than half a buffer step off: the
    # trunk's trial on run top_5's placement left the tiles 13 ps early,
    # inside a whole step, and never moved them.
    if {$offset > $step / 2.0} {
      set chain [balance_own_delay_buffers $head]
      set count_off [expr {min([llength $chain], int(round($offset / $step)))}]
      if {$count_off > 0} {
        remove_buffers {*}[lmap buffer [lrange $chain 0 [expr {$count_off - 1}]] {$buffer getName}]
        incr moved $count_off
      }
    } elseif {$offset < -$step / 2.0} {
      set count_on [expr {int(round(-$offset / $step))}]
      # A gate's buffers go on the gate; a block's just outside its clock
      # pin, which sits on the block's south edge.
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      if {[$inst isBlock]} {
        lassign [$head getAvgXY] found x y
        if {!$found} { error "balance_clock: no location for [$inst getName]/clk" }
        set y [expr {$y - 2 * $dbu}]
      } else {
        lassign [$inst getLocation] x y
      }
      for {set n 0} {$n < $count_on} {incr n} {
        incr balance_index
        set pin [get_pins "[$inst getName]/[[$head getMTerm] getName]"]
        insert_buffer -buffer_cell $balance_step_cell -load_pins $pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name balancebuf_$balance_index -net_name balancenet_$balance_index
        # In front of a block the new buffer takes the block's instance path
        # as a prefix; it is a top cell and is named as one.
        set buffer [balance_head_driver $head]
        if {$buffer ne "" && [string first / [$buffer getName]] >= 0 && [$inst isBlock]} {
          $buffer rename "balancebuf_[$inst getName]_$balance_index"
        }
      }
      incr moved $count_on
    }
  }
  puts [format "balance_clock: round %d, target %.1f ps, %d buffers moved" $round $target $moved]
  foreach line $balance_report { puts "balance_clock:   $line" }
  if {$moved == 0} break
}
# The last round's target, for scripts/balance_leaves.tcl
set balance_target $target
