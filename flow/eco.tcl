# ============================================================================
# eco.tcl : threshold swaps on the routed database, one corner a session
# ============================================================================
# The last setup and hold misses are fixed by swapping cells between the
# kit's threshold flavours (L, R and SL). The twins share footprint and pins,
# so the routing stands and no cell moves: sign-off of run top_2f found hold
# misses of up to 2.3 ps at FF and small setup misses at SS, and an ECO with
# new buffers needed a new detailed route of the top (DRT-1231 on a net it
# had not touched).
#
# Sign-off times one corner a session on its own extraction. With both
# corners loaded, the flow's gated clocks mix them, so this stage runs
# itself as openroad sub-sessions with one corner each (PASS and CORNER):
#
#   pass     corner   reads                          writes
#   slack    slow     route.odb                      eco.spef, setup slack of each cell
#   clock    slow     route.odb, eco.spef            clock swaps (top only)
#   hold     fast     route.odb, eco.spef, clock     hold swaps at FF, hold slack of
#                     swaps                          each cell at FF
#   holdss   slow     route.odb, eco.spef, swaps     hold swaps at SS, hold slack of
#                                                    each cell at SS
#   setup    slow     route.odb, eco.spef, swaps     setup swaps, eco.odb
#   ends     fast     eco.odb, eco.spef              hold ends left at FF (top only)
#   slew     typical  eco.odb, eco.spef              clock drivers over the TT clock
#                                                    slew guard (top only)
#   insert   slow     eco.odb, eco.spef, the lists   hold buffers, larger clock
#                                                    drivers, slew repair, placed and
#                                                    routed incrementally, eco.odb
#   extract  slow     eco.odb                        eco_final.spef
#   ends     fast     eco.odb, eco_final.spef        round 2: hold ends left at FF
#   insert   slow     eco.odb, eco_final.spef        round 2: hold buffers and larger
#                                                    data drivers, eco.odb
#   extract  slow     eco.odb                        eco_final.spef (when round 2
#                                                    inserted)
#   check    fast     eco.odb, eco_final.spef        worst hold
#   final    slow     eco.odb, eco_final.spef        worst setup
#
# extract_parasitics drops the router's patches from the database in memory,
# so the session that extracts never saves, and the session that saves never
# extracts. The swaps change no wire, so eco.spef serves every session up
# to the insert pass; the insert pass routes new wires, and the extract
# pass extracts again. A pass with nothing to insert leaves eco.odb as the
# setup pass wrote it, and eco.spef stands as eco_final.spef.
#
# Environment: LEVEL, BUILD, THREADS; PASS and CORNER for a sub-session.

source [file dirname [info script]]/load.tcl

# Hold misses are mended to this margin at FF, in ps
set hold_margin 3.0
# A cell is slowed for hold only with this much setup slack at SS, in ps;
# one flavour step costs a gate about 5 to 15 ps there.
set setup_guard 40.0
# A cell is sped up for setup only with this much hold slack at FF, in ps
set hold_guard 10.0
# SLVT share of the cells that the setup pass may not exceed
set slvt_cap 0.24
# Setup misses are mended to this slack at SS, in ps
set setup_target 0.0
# Rounds of each repair
set rounds 6
# Hold buffers (insert pass): an end gets one buffer for each
# hold_buffer_step ps of deficit under hold_margin, at most two, and only
# with at least insert_setup_guard ps of setup slack at SS.
set hold_buffer_cell   BUFx2_ASAP7_75t_R
set hold_buffer_step   6.0
set insert_setup_guard 30.0
# Clock slew guard at TT, in ps, under sign-off's 60 ps clock slew limit
set clock_slew_guard 55.0
# The top times its tiles by their Liberty views. Flat timing through both
# levels read setup 10.0 ps and hold at least 5.7 ps worse than the views
# (run top_6: the launching tile's own register against the view's mean
# insertion). With a hold margin of 6 ps, run top_7's first ECO left flat
# hold at -5.9 ps at SS (tile outputs into u_feed's q0_stage, +4.6 ps in
# the views) and -2.1 ps at FF (tile 2 to tile 3): a gap of up to 10.5 ps.
# The top mends to these margins instead.
if {$level eq "tiac_top"} {
  set hold_margin  12.0
  set setup_target 10.0
}
# Hold ends at a tile's input pin, or starting at a tile's output pin, take
# this much more margin at the top, in ps. The tile's views carry the
# trunk's clock slew (flow/views.tcl) but not what flat timing applies
# inside the tile (doc/plan.rst, section 4.4, from scripts/boundary_derate.tcl
# on run release_1_2's tile):
#   input   5% late derate on the capture clock and 5% early derate on the
#           data inside the tile: at most 11.02 ps at FF, 19.93 ps at SS
#           (rd_lane[0]); 8.31 ps at FF at nb_q0_in[2]
#   output  the view's late clock-to-output against flat timing's early path,
#           and the trunk's smallest slew against the view's: at most
#           11.60 ps at FF, 24.29 ps at SS (nb_q0_out)
# The margin is the worst pin's gap plus the largest excess of the measured
# gap over the pin's derived gap on run release_1_2's top (0.84 ps at FF,
# 2.42 ps at SS; the top's own drivers and loads at the pins), rounded up
# to a whole ps. The FF ends are read in a fast session and the SS ends in
# a slow one, so the margin follows the session's corner; the typical
# session times no hold. The figures are constants because this stage does
# not load the tile's database: scripts/boundary_derate.tcl derives them
# again when the tile or the trunk changes.
set boundary_margin 0.0
if {$level eq "tiac_top"} {
  set boundary_margin [dict get {fast 13.0 slow 27.0 typical 0.0} [lindex [session_corners] 0]]
}
# Setup ends at a tile's input pins take more margin at the top, bus by
# bus. The views read setup slack there that flat timing does not: the
# view's arc has the derate off, the trunk's largest clk slew, and is a
# scalar taken at the tile's own input slew (about 11 ps behind the SDC's
# driving cell), while flat timing applies 1.05 late on the data inside
# the tile and 0.95 early on its capture clock, at the tile's own clk slew
# and the slew that the top's wire gives the pin (120 to 165 ps at the
# worst pins of run release_1_3b). flow/tiac_top/boundary_setup.tcl holds,
# for each input bus, the larger of the gap derived on the tile
# (scripts/boundary_setup.tcl: 15.5 to 29.3 ps) and the gap measured
# between the views and flat timing on run release_1_3b's routed top
# (scripts/boundary_table.py: up to 71.8 ps at nb_q0_in); that run's route
# stage is the one this stage follows. A path that starts at a tile's
# output pin takes no margin: the view's late clock-to-output at the
# largest slew, derated late by the top's SDC, is flat timing's late
# launch at the slowest clk edge or later.
# Runs release_1_3a and release_1_3b used a constant 30 ps at both kinds
# of pin instead, and flat setup missed by 18.2 and 2.3 ps at u_tile_7's
# rd_lane[1] ends.
set boundary_setup_gap {}
set boundary_setup_largest 0.0
if {$level eq "tiac_top"} {
  source $project/flow/tiac_top/boundary_setup.tcl
  foreach {bus gap} $boundary_setup_gap {
    set boundary_setup_largest [expr {max($boundary_setup_largest, $gap)}]
  }
}
# The setup margin of a tile's input pin, in ps: its bus's gap
proc pin_setup_margin {pin} {
  global boundary_setup_gap
  set name [get_full_name $pin]
  set bus [string range $name [expr {[string last / $name] + 1}] end]
  regsub {\[\d+\]$} $bus {} bus
  if {![dict exists $boundary_setup_gap $bus]} {
    error "eco: no setup gap for the tile pin $name"
  }
  return [dict get $boundary_setup_gap $bus]
}
proc end_setup_target {end} {
  global setup_target
  set pin [$end pin]
  if {[tile_pin $pin]} {
    return [expr {$setup_target + [pin_setup_margin $pin]}]
  }
  return $setup_target
}
# A test of the stage on a clean block may raise both margins
if {[info exists ::env(ECO_HOLD_MARGIN)]}  { set hold_margin  $::env(ECO_HOLD_MARGIN) }
if {[info exists ::env(ECO_SETUP_TARGET)]} { set setup_target $::env(ECO_SETUP_TARGET) }

# The hold margin of a path end: the boundary margin is added where the
# end is a tile's input pin or the path starts at a tile's output pin
proc tile_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  return [expr {$cell ne "" && [get_property $cell ref_name] eq "tiac_tile"}]
}
# The data input pins of the tile's copies
proc tile_input_pins {} {
  set pins {}
  foreach cell [get_cells -quiet -filter "ref_name == tiac_tile" *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin name] ne "clk"} { lappend pins $pin }
    }
  }
  return $pins
}
proc end_margin {end} {
  global hold_margin boundary_margin
  if {[tile_pin [$end pin]] || [tile_pin [get_property $end startpoint]]} {
    return [expr {$hold_margin + $boundary_margin}]
  }
  return $hold_margin
}

# ----------------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------------
# Slower twin: SL to L, L to R. Faster twin: R to L, L to SL.
proc twin {master_name direction} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem flavour]} { return "" }
  if {$direction eq "slower"} {
    set next [dict get {SL L L R R ""} $flavour]
  } else {
    set next [dict get {R L L SL SL ""} $flavour]
  }
  if {$next eq ""} { return "" }
  set master [[ord::get_db] findMaster $stem$next]
  if {$master eq "NULL"} { return "" }
  return $master
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# The cells of a path end's data path, from the endpoint back to the launching
# register or port. Macros and hardened blocks are left out.
proc data_path_cells {path_end} {
  set block [ord::get_db_block]
  set cells {}
  foreach pin [sta::Path_pins [$path_end path]] {
    set name [get_full_name $pin]
    # The launching register's clock pin ends the data path
    if {[get_property $pin is_register_clock]} break
    if {[get_property $pin direction] ne "output"} continue
    # The database's names escape brackets, the timer's do not: map the
    # timer's instance to the database's
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq ""} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {$inst ni $cells} { lappend cells $inst }
  }
  return $cells
}

# Worst slack of each cell's outputs, in ps, written one cell a line
proc write_cell_slacks {kind file} {
  set property [expr {$kind eq "max" ? "slack_max" : "slack_min"}]
  set stream [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack]} continue
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst ne ""} { puts $stream "[$inst getName] $worst" }
  }
  close $stream
}

# A line's name and value, split at its last space. Names hold escaped
# brackets, which Tcl's list commands would unescape.
proc split_line {line} {
  set space [string last " " $line]
  if {$space <= 0} { return {} }
  return [list [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]]
}

proc read_cell_slacks {file} {
  set slacks [dict create]
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    set fields [split_line $line]
    if {[llength $fields] == 2} { dict set slacks [lindex $fields 0] [lindex $fields 1] }
  }
  close $stream
  return $slacks
}

# Swaps as lines of instance and master, applied in order
proc write_swaps {swaps file} {
  set stream [open $file w]
  foreach {name master} $swaps { puts $stream "$name $master" }
  close $stream
}

proc apply_swaps {file} {
  set block [ord::get_db_block]
  set stream [open $file]
  set count 0
  foreach line [split [read $stream] \n] {
    set fields [split_line $line]
    if {[llength $fields] != 2} continue
    lassign $fields name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "eco: cannot apply swap $line" }
    $inst swapMaster $master
    incr count
  }
  close $stream
  return $count
}

proc worst {kind} {
  set ends [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return [list INF none] }
  set end [lindex $ends 0]
  return [list [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
}

# Worst slew at SS of a driver's output and of every pin on its net, in ps.
# The driver's own output can stand under a limit that its far pins break.
proc net_worst_slew {driver_pin} {
  set worst 0.0
  set pins [list $driver_pin]
  set net [get_nets -quiet -of_objects $driver_pin]
  if {$net ne ""} {
    set pins [concat $pins [get_pins -quiet -of_objects $net]]
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  return $worst
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  return [expr {double($slvt) / max(1, $cells)}]
}

# Loads a database with the stage's constraints and the extraction
proc load_with_spef {stage} {
  global build
  set ::clock_tree_built 1
  load_stage $stage
  read_spef $build/eco.spef
}

# ----------------------------------------------------------------------------
# Stage: the sub-sessions in order
# ----------------------------------------------------------------------------
proc run_pass {pass corner} {
  global build
  set ::env(PASS) $pass
  set ::env(CORNER) $corner
  set log $build/eco_$pass.log
  set failed [catch {exec openroad -no_init -exit [file normalize [info script]] > $log 2>@1} message]
  set stream [open $log]
  set text [read $stream]
  close $stream
  foreach line [split $text \n] {
    if {[string match "eco:*" $line]} { puts $line }
  }
  return [list $failed $text]
}

# The insert pass of one round, with its retries. Its incremental
# detailed route can stop on a pin without an access point (DRT-1231) on an
# instance it did not touch; that instance's nets then lose their wires too
# and the pass runs again, at most three times. Returns 1 when a run ended
# well.
proc run_insert {round} {
  global build
  set ::env(ECO_ROUND) $round
  set retry $build/eco_drt_retry_$round.txt
  file delete -force $retry
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    lassign [run_pass insert slow] failed text
    if {!$failed} { return 1 }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      puts "eco: pass insert (round $round) failed, see $build/eco_insert.log"
      exit 1
    }
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    puts "eco: round $round insert attempt $attempt stopped on DRT-1231 at $pin; its nets are rerouted next"
    set stream [open $retry a]
    puts $stream $inst
    close $stream
  }
  return 0
}

proc run_passes {} {
  global build level
  set ::env(ECO_ROUND) 1
  set passes {slack slow clock slow hold fast holdss slow setup slow}
  foreach {pass corner} $passes {
    lassign [run_pass $pass $corner] failed text
    if {$failed} {
      puts "eco: pass $pass at $corner failed, see $build/eco_$pass.log"
      exit 1
    }
  }
  # The tile signs off with its margins (run tile_9): it takes no new
  # cells, and its swaps-only database and extraction stand.
  if {$level ne "tiac_top"} {
    file copy -force $build/eco_swap.odb $build/eco.odb
    file copy -force $build/eco_swap.sdc $build/eco.sdc
    file copy -force $build/eco.spef $build/eco_final.spef
  } else {
    foreach {pass corner} {ends fast slew typical} {
      lassign [run_pass $pass $corner] failed text
      if {$failed} { puts "eco: pass $pass failed, see $build/eco_$pass.log"; exit 1 }
    }
    # Round 1: hold buffers, clock leaf splits, larger drivers and slew
    # repair on the swapped database. Three stops of its route: the
    # swaps-only database stands, and the stage says so.
    if {![run_insert 1]} {
      puts "eco: pass insert stopped three times (see $build/eco_insert.log); the swaps-only database stands, with no hold buffer, clock driver or slew repair"
      file copy -force $build/eco_swap.odb $build/eco.odb
      file copy -force $build/eco_swap.sdc $build/eco.sdc
    }
    lassign [run_pass extract slow] failed text
    if {$failed} { puts "eco: pass extract failed, see $build/eco_extract.log"; exit 1 }
    # Round 2: hold buffers and larger data drivers, no splits and no
    # repair_design, on round 1's extraction. Run top_7's
    # second ECO split eight clock leaf nets, and each split's twin, on a
    # longer input wire, clocked its half of the sinks later than the other
    # half: FF hold fell to -6.7 ps on scan paths between the halves (u_feed
    # q0_stage[8] to q0_stage[7]). Three stops: round 1's database stands.
    set ::env(ECO_ROUND) 2
    lassign [run_pass ends fast] failed text
    if {$failed} { puts "eco: pass ends (round 2) failed, see $build/eco_ends.log"; exit 1 }
    file delete -force $build/eco_round2.changed
    if {![run_insert 2]} {
      puts "eco: round 2 insert stopped three times (see $build/eco_insert.log); round 1's database stands"
    }
    if {[file exists $build/eco_round2.changed]} {
      lassign [run_pass extract slow] failed text
      if {$failed} { puts "eco: pass extract failed, see $build/eco_extract.log"; exit 1 }
    }
    set ::env(ECO_ROUND) 1
  }
  foreach {pass corner} {check fast final slow} {
    lassign [run_pass $pass $corner] failed text
    if {$failed} { puts "eco: pass $pass at $corner failed, see $build/eco_$pass.log"; exit 1 }
  }
}

# ----------------------------------------------------------------------------
# Clock balance on the extraction (top)
# ----------------------------------------------------------------------------
# The route stage balanced the clock on the global route; routed and
# extracted, the arrivals move. The clock pass swaps the threshold flavour
# of clock buffers, which changes no wire. Each round it finds clk's
# latest and earliest registers: a leaf buffer that drives a register
# within clock_window of the latest gets faster twins (itself and the delay
# buffers in front of it that feed nothing else), one flavour a round; a
# leaf within clock_window of the earliest gets slower ones. The tiles'
# registers count at their clock pin's arrival plus the tile's insertion
# from its slow view; of the trunk, only the four tile-pair buffers are
# swapped. The pass keeps its best round.
set clock_window 5.0
set clock_rounds 8

# The clock port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} { return "" }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Leaf drivers of clk: a buffer or inverter whose net reaches clock pins
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    if {$out eq "" || $out eq "NULL"} continue
    set sinks {}
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK clk}} continue
      # A clock gate is a node of the tree, not a sink
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      lappend sinks $iterm
    }
    if {![llength $sinks] || [clock_root $out] ne "clk"} continue
    lappend leaves [list $inst $sinks]
  }
  return $leaves
}

proc clock_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { return "" }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { return "" }
  return $value
}

# The leaf and the buffers in front of it that feed nothing else
proc clock_chain {inst} {
  set chain [list $inst]
  while {1} {
    set input [[lindex $chain end] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    if {[string match trunk_* [$driver getName]]} break
    lappend chain $driver
  }
  return $chain
}

if {![info exists ::env(PASS)] || $::env(PASS) eq ""} {
  run_passes
  exit 0
}
set pass $::env(PASS)
set round 1
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne ""} { set round $::env(ECO_ROUND) }
file mkdir $build/reports

switch $pass {
  slack {
    # Extraction, and the setup slack of every cell for the hold pass
    set ::clock_tree_built 1
    load_stage route
    extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
    write_spef $build/eco.spef
    read_spef $build/eco.spef
    lassign [worst max] slack end
    puts [format "eco: before, SS worst setup %.1f ps at %s" $slack $end]
    write_cell_slacks max $build/eco_setup_slack.txt
  }

  clock {
    set swaps {}
    if {$level eq "tiac_top"} {
      load_with_spef route
      # The tile's late insertion, as scripts/balance_clock.tcl reads it
      set view [open $build/../tiac_tile/views/tiac_tile_slow.lib]
      set text [read $view]
      close $view
      set start [string first "timing_type : max_clock_tree_path;" $text]
      if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)[^v]*values\("([0-9.]+)"\)} $text -> insertion]} {
        error "eco: no max_clock_tree_path in the tile's slow view"
      }
      set leaves [clock_leaves]
      # Each round is measured before its swaps; one more measurement
      # follows the last round. The best state (the narrowest spread) is
      # kept: in run top_6 one leaf toggled between two flavours in the
      # last four rounds and the pass ended 7 ps wider than its best round.
      set history {}
      set best_round 1
      set best_spread ""
      for {set round 1} {$round <= $clock_rounds + 1} {incr round} {
        # Each leaf's earliest and latest register, and clk's extremes
        set entries {}
        set low ""
        set high ""
        foreach leaf $leaves {
          lassign $leaf inst sinks
          set first ""
          set last ""
          foreach iterm $sinks {
            set value [clock_arrival $iterm]
            if {$value eq ""} continue
            if {[[[$iterm getInst] getMaster] getName] eq "tiac_tile"} {
              set value [expr {$value + $insertion}]
            }
            if {$first eq "" || $value < $first} { set first $value }
            if {$last eq "" || $value > $last} { set last $value }
          }
          if {$first eq ""} continue
          lappend entries [list $inst $first $last]
          if {$low eq "" || $first < $low} { set low $first }
          if {$high eq "" || $last > $high} { set high $last }
        }
        set spread [expr {$high - $low}]
        if {$best_spread eq "" || $spread < $best_spread} {
          set best_spread $spread
          set best_round $round
        }
        if {$round > $clock_rounds} {
          puts [format "eco: clock after round %d, clk registers %.1f to %.1f ps" $clock_rounds $low $high]
          break
        }
        set moved 0
        set done {}
        foreach entry $entries {
          lassign $entry inst first last
          # The trunk's tile-pair buffers trim their two tiles (in run
          # top_6 the west tiles arrived about 10 ps after the east
          # tiles); the rest of the trunk is left as built.
          if {[string match trunk_* [$inst getName]] && ![string match trunk_*_pair* [$inst getName]]} continue
          if {$last > $high - $clock_window} {
            set direction faster
          } elseif {$first < $low + $clock_window} {
            set direction slower
          } else {
            continue
          }
          foreach cell [clock_chain $inst] {
            set old [[$cell getMaster] getName]
            set master [twin $old $direction]
            if {$master eq ""} continue
            $cell swapMaster $master
            lappend done [list $cell $old]
            incr moved
          }
        }
        lappend history $done
        puts [format "eco: clock round %d, clk registers %.1f to %.1f ps, %d swaps" $round $low $high $moved]
        if {$moved == 0} break
      }
      # Undo the rounds after the best state, last swap first
      for {set index [expr {[llength $history] - 1}]} {$index >= $best_round - 1} {incr index -1} {
        foreach entry [lreverse [lindex $history $index]] {
          lassign $entry cell old
          $cell swapMaster [[ord::get_db] findMaster $old]
        }
      }
      puts [format "eco: clock pass keeps the state before round %d, spread %.1f ps" $best_round $best_spread]
      # The swaps to apply: every cell whose master now differs from the
      # route stage's
      set original [dict create]
      foreach done $history {
        foreach entry $done {
          lassign $entry cell old
          if {![dict exists $original [$cell getName]]} { dict set original [$cell getName] $old }
        }
      }
      dict for {name old} $original {
        set now [[[[ord::get_db_block] findInst $name] getMaster] getName]
        if {$now ne $old} { lappend swaps $name $now }
      }
    }
    write_swaps $swaps $build/eco_clock_swaps.txt
    puts "eco: clock swaps [expr {[llength $swaps] / 2}]"
  }

  hold - holdss {
    # hold mends hold at FF, holdss at SS: sign-off judges hold at every
    # corner, and run top_6 missed one scan input by 2.5 ps at SS only.
    load_with_spef route
    puts "eco: [apply_swaps $build/eco_clock_swaps.txt] clock swaps applied"
    set tag [expr {$pass eq "hold" ? "FF" : "SS"}]
    if {$pass eq "holdss"} {
      puts "eco: [apply_swaps $build/eco_hold_swaps.txt] FF hold swaps applied"
    }
    if {$pass eq "holdss"} {
      # Setup slack at SS as it stands after the FF hold swaps, read once
      # before any swap here: a slack query after a swap in the same
      # session stopped the timer on an assertion (run top_6's database).
      write_cell_slacks max $build/eco_setup_slack_ss.txt
      set setup_slack [read_cell_slacks $build/eco_setup_slack_ss.txt]
    } else {
      set setup_slack [read_cell_slacks $build/eco_setup_slack.txt]
    }
    lassign [worst min] slack end
    puts [format "eco: before, %s worst hold %.1f ps at %s" $tag $slack $end]
    set swaps {}
    set unmended 0
    for {set round 1} {$round <= $rounds} {incr round} {
      set ends [find_timing_paths -path_delay min -slack_max $hold_margin \
                  -group_path_count 1000 -endpoint_path_count 1]
      if {![llength $ends]} break
      set unmended 0
      foreach end $ends {
        # The cell with the most setup slack that has a slower twin
        set best ""
        set best_slack $setup_guard
        foreach inst [data_path_cells $end] {
          set name [$inst getName]
          if {![dict exists $setup_slack $name]} continue
          set slack [dict get $setup_slack $name]
          if {$slack < $best_slack} continue
          if {[twin [[$inst getMaster] getName] slower] eq ""} continue
          set best $inst
          set best_slack $slack
        }
        if {$best eq ""} { incr unmended; continue }
        set master [twin [[$best getMaster] getName] slower]
        $best swapMaster $master
        lappend swaps [$best getName] [$master getName]
        # The slower cell spends part of its setup slack
        dict set setup_slack [$best getName] [expr {$best_slack - 15.0}]
      }
      puts "eco: $tag hold round $round, [llength $ends] endpoints under $hold_margin ps, [expr {[llength $swaps] / 2}] swaps so far"
    }
    set suffix [expr {$pass eq "hold" ? "" : "ss"}]
    write_swaps $swaps $build/eco_hold${suffix}_swaps.txt
    lassign [worst min] slack end
    puts [format "eco: %s hold swaps %d, %s worst hold %.1f ps at %s, %d endpoints without a candidate" \
      $tag [expr {[llength $swaps] / 2}] $tag $slack $end $unmended]
    write_cell_slacks min $build/eco_hold${suffix}_slack.txt
  }

  setup {
    load_with_spef route
    puts "eco: [apply_swaps $build/eco_clock_swaps.txt] clock swaps applied"
    puts "eco: [apply_swaps $build/eco_hold_swaps.txt] FF hold swaps applied"
    puts "eco: [apply_swaps $build/eco_holdss_swaps.txt] SS hold swaps applied"
    # Each cell's hold slack, the worse of FF and SS
    set hold_slack [read_cell_slacks $build/eco_hold_slack.txt]
    dict for {name value} [read_cell_slacks $build/eco_holdss_slack.txt] {
      if {![dict exists $hold_slack $name] || $value < [dict get $hold_slack $name]} {
        dict set hold_slack $name $value
      }
    }
    lassign [worst max] slack end
    puts [format "eco: after hold swaps, SS worst setup %.1f ps at %s" $slack $end]
    set tile_inputs [tile_input_pins]
    set swaps {}
    for {set round 1} {$round <= $rounds} {incr round} {
      # Ends under the target, and ends at a tile's input pins under their
      # own, each end once, as its name and its data path's cells. A query
      # frees the path ends of the one before, so each list is read whole
      # first.
      set ends [dict create]
      foreach end [find_timing_paths -path_delay max -slack_max $setup_target \
                     -group_path_count 1000 -endpoint_path_count 1] {
        dict set ends [get_full_name [$end pin]] [data_path_cells $end]
      }
      if {[llength $tile_inputs]} {
        foreach end [find_timing_paths -path_delay max -to $tile_inputs \
                       -slack_max [expr {$setup_target + $boundary_setup_largest}] \
                       -group_path_count 1000 -endpoint_path_count 1] {
          if {[$end slack] * 1e12 < [end_setup_target $end]} {
            dict set ends [get_full_name [$end pin]] [data_path_cells $end]
          }
        }
      }
      if {![dict size $ends]} break
      set moved 0
      dict for {end_name cells} $ends {
        # Every cell of the path with a faster twin and hold slack to spare
        foreach inst $cells {
          set name [$inst getName]
          if {![dict exists $hold_slack $name] || [dict get $hold_slack $name] < $hold_guard} continue
          set master [twin [[$inst getMaster] getName] faster]
          if {$master eq ""} continue
          if {[string match *_SL [$master getName]] && [slvt_share] >= $slvt_cap} continue
          $inst swapMaster $master
          lappend swaps $name [$master getName]
          dict set hold_slack $name [expr {[dict get $hold_slack $name] - 5.0}]
          incr moved
        }
      }
      puts "eco: setup round $round, [dict size $ends] endpoints under their targets ($setup_target ps, more at a tile's inputs), $moved swaps"
      if {$moved == 0} break
    }
    write_swaps $swaps $build/eco_setup_swaps.txt
    lassign [worst max] slack end
    puts [format "eco: setup swaps %d, SS worst setup %.1f ps at %s, SLVT share %.1f%%" \
      [expr {[llength $swaps] / 2}] $slack $end [expr {100.0 * [slvt_share]}]]
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
      > $build/reports/eco_setup.rpt
    save_stage eco_swap
  }

  ends {
    # Hold ends left at FF, as timer pin names: after the swaps (round 1),
    # or after round 1's insertions on their extraction (round 2)
    if {$round == 1} {
      load_with_spef eco_swap
    } else {
      set ::clock_tree_built 1
      load_stage eco
      read_spef $build/eco_final.spef
    }
    set stream [open $build/eco_hold_ends_fast.txt w]
    set count 0
    set boundary 0
    foreach end [find_timing_paths -path_delay min -slack_max [expr {$hold_margin + $boundary_margin}] \
                   -group_path_count 20000 -endpoint_path_count 1] {
      set margin [end_margin $end]
      set slack [expr {[$end slack] * 1e12}]
      if {$slack >= $margin} continue
      # One end a line: its name and its deficit under its margin, in ps
      puts $stream "[get_full_name [$end pin]] [expr {$margin - $slack}]"
      incr count
      if {$margin > $hold_margin} { incr boundary }
    }
    close $stream
    puts "eco: round $round, $count hold ends under $hold_margin ps at FF ($boundary of them at a tile pin, under [expr {$hold_margin + $boundary_margin}] ps)"
  }

  slew {
    # Clock pins over the guard at TT, where sign-off judges clock slew;
    # each one's driver is listed for a larger drive
    load_with_spef eco_swap
    set drivers [dict create]
    set pins 0
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $clock_slew_guard} continue
      incr pins
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      set net [$iterm getNet]
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [[$candidate getInst] getName]
          if {![dict exists $drivers $driver] || $slew > [dict get $drivers $driver]} {
            dict set drivers $driver $slew
          }
        }
      }
    }
    set stream [open $build/eco_clock_drivers.txt w]
    dict for {driver slew} $drivers { puts $stream "$driver $slew" }
    close $stream
    puts "eco: $pins clock pins over $clock_slew_guard ps at TT, [dict size $drivers] drivers"
  }

  insert {
    # Round 1 works on the swapped database and its extraction; round 2 on
    # round 1's database and its new extraction, with hold buffers only
    if {$round == 1} {
      load_with_spef eco_swap
    } else {
      set ::clock_tree_built 1
      load_stage eco
      read_spef $build/eco_final.spef
    }
    set retry_file $build/eco_drt_retry_$round.txt
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25

    # Ends to buffer: the FF list and the ends under the margin here at SS,
    # each with its deficit
    set deficits [dict create]
    set stream [open $build/eco_hold_ends_fast.txt]
    foreach line [split [read $stream] \n] {
      set fields [split_line $line]
      if {[llength $fields] == 2} { dict set deficits [lindex $fields 0] [lindex $fields 1] }
    }
    close $stream
    foreach end [find_timing_paths -path_delay min -slack_max [expr {$hold_margin + $boundary_margin}] \
                   -group_path_count 20000 -endpoint_path_count 1] {
      set name [get_full_name [$end pin]]
      set deficit [expr {[end_margin $end] - [$end slack] * 1e12}]
      if {$deficit <= 0} continue
      if {![dict exists $deficits $name] || $deficit > [dict get $deficits $name]} {
        dict set deficits $name $deficit
      }
    }
    set plan {}
    dict for {name deficit} $deficits {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} { error "eco: hold end $name not found" }
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup]} { set setup 1e9 }
      if {$setup < $insert_setup_guard} {
        puts [format "eco: hold end %s left, %.1f ps short with %.1f ps of setup slack" $name $deficit $setup]
        continue
      }
      set count [expr {min(2, int(ceil($deficit / $hold_buffer_step)))}]
      lappend plan [list $name $count]
    }

    # Clock drivers over the slew guard. Run top_7's first ECO enlarged
    # each one by a size and left 17 pins at up to 67.9 ps at TT: those leaf
    # nets run 60 to 115 um along a channel with the driver's own output
    # slew at 12 to 31 ps, so the wire sets the slew. A leaf net of at least
    # four sinks over 40 um is split instead: a twin of its driver, on the
    # same input net, takes the half of the sinks farther from it. The rest
    # take the next larger buffer, same flavour.
    set larger {BUFx2 BUFx4f BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx8
                BUFx6f BUFx8 BUFx8 BUFx12f BUFx10 BUFx12f BUFx12 BUFx16f
                BUFx12f BUFx16f BUFx16f BUFx24
                INVx1 INVx2 INVx2 INVx3 INVx3 INVx4 INVx4 INVx5 INVx5 INVx6
                INVx6 INVx8 INVx8 INVx11 INVx11 INVx13}
    set split_length 40.0
    set resizes {}
    set splits {}
    if {$round == 1} {
      set stream [open $build/eco_clock_drivers.txt]
      foreach line [split [read $stream] \n] {
        set fields [split_line $line]
        if {[llength $fields] != 2} continue
        set inst [$block findInst [lindex $fields 0]]
        if {$inst eq "NULL"} { error "eco: clock driver [lindex $fields 0] not found" }
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          set net [$out getNet]
          set box [$net getTermBBox]
          set length [expr {double([$box dx] + [$box dy]) / $dbu}]
          # The trunk's buffers (scripts/clock_trunk.tcl) are enlarged only:
          # a twin of a pair node would break the H-tree's equal paths
          if {[llength [$net getITerms]] >= 5 && $length > $split_length && ![string match trunk_* [$inst getName]]} {
            lappend splits $inst
            continue
          }
        }
        if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} {
          puts "eco: clock driver [$inst getName] ([[$inst getMaster] getName]) has no larger buffer here"
          continue
        }
        if {![dict exists $larger $size]} continue
        set master [[ord::get_db] findMaster "[dict get $larger $size]_ASAP7_75t_$flavour"]
        if {$master eq "NULL"} continue
        lappend resizes $inst $master
      }
      close $stream
    }

    # Data drivers within 20 ps of the 320 ps slew limit at SS, in both
    # rounds: the next larger inverter or buffer, or two sizes larger
    # beyond 1.25 times the guard. The slew is the worst of the driver's
    # output and every pin that its net drives, as sign-off judges it. Run
    # top_7's first ECO left three INVx1 of u_feed, each driving a tile
    # input 52 um away, at 322.6 to 325.7 ps; repair_design on the route
    # stage's extraction did not take them. In run release_1_4a round 1's
    # repair_design put a BUFx2 (u_ctl/wire12217) in front of the clk_en
    # copies of tiles 4 to 7, 164 um of wire, on an estimate; routed, the
    # far pins read 383 to 391 ps at SS, while the buffer's own output
    # stayed under the guard and round 2 measured no slew.
    set data_slew_guard 300.0
    foreach inst [$block getInsts] {
      if {![regexp {^((INV|BUF)x[0-9]+f?)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size kind flavour]} continue
      if {![dict exists $larger $size]} continue
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      # Clock nets are the slew pass's
      if {[clock_root [$out getNet]] ne ""} continue
      set pin [get_pins -quiet "[$inst getName]/Y"]
      if {$pin eq ""} continue
      set slew [net_worst_slew $pin]
      if {$slew <= $data_slew_guard} continue
      set next [dict get $larger $size]
      if {$slew > 1.25 * $data_slew_guard && [dict exists $larger $next]} {
        set next [dict get $larger $next]
      }
      set master [[ord::get_db] findMaster "${next}_ASAP7_75t_$flavour"]
      if {$master eq "NULL"} continue
      puts [format "eco: data driver %s at %.1f ps on its net, %s to %s" [$inst getName] $slew $size $next]
      lappend resizes $inst $master
    }

    # Boundary setup ends (top, round 1): a tile input pin whose setup slack
    # by the views is still under its target (end_setup_target) after the
    # swaps. Each stretch of its data path from a driver to the next pin
    # longer than repeater_length gets a repeater at its midpoint, driving
    # that pin alone. In run release_1_3b the rd_lane[1] broadcast ran as a
    # chain of repeaters along the tiles' south edge, and u_tile_7's pin was
    # the last: stretches of 84 and 98 um took 43 and 51 ps of wire, with
    # 138 and 167 ps of slew at their far pins; a 63 um stretch took 21 ps.
    # Flat timing showed the cost inside the tile: its input buffer took
    # 78 ps at that slew, where the view's scalar arc assumes about 11 ps.
    # A repeater halfway gives each half about a quarter of the wire's RC
    # and the pin a slew of its own driver. Every cell of that path was
    # SLVT already, so no swap could mend it.
    set repeater_cell   BUFx6f_ASAP7_75t_SL
    set repeater_length 75.0
    set repeaters {}
    if {$round == 1 && $level eq "tiac_top"} {
      # The ends' figures are read before any other query, which would free
      # the path ends
      set short {}
      set tile_inputs [tile_input_pins]
      foreach end [find_timing_paths -path_delay max -to $tile_inputs \
                     -slack_max [expr {$setup_target + $boundary_setup_largest}] \
                     -group_path_count 1000 -endpoint_path_count 1] {
        set names {}
        foreach pin [sta::Path_pins [$end path]] { lappend names [get_full_name $pin] }
        lappend short [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] $names]
      }
      foreach entry $short {
        lassign $entry name slack names
        set pin [get_pins $name]
        if {![tile_pin $pin]} continue
        set target [expr {$setup_target + [pin_setup_margin $pin]}]
        if {$slack >= $target} continue
        puts [format "eco: boundary setup end %s at %.1f ps, target %.1f ps" $name $slack $target]
        # Consecutive pins of the path: a driver's output and the input it
        # drives, in either order
        for {set i 0} {$i < [llength $names] - 1} {incr i} {
          # A port is no instance pin: its stretch is left out
          set pa [sta::find_pin [lindex $names $i]]
          set pb [sta::find_pin [lindex $names [expr {$i + 1}]]]
          if {$pa eq "NULL" || $pb eq "NULL" || $pa eq "" || $pb eq ""} continue
          set a [sta::sta_to_db_pin $pa]
          set b [sta::sta_to_db_pin $pb]
          if {$a eq "NULL" || $b eq "NULL" || $a eq "" || $b eq ""} continue
          if {[$a isOutputSignal] && [$b isInputSignal]} {
            set driver $a
            set load $b
            set load_name [lindex $names [expr {$i + 1}]]
          } elseif {[$b isOutputSignal] && [$a isInputSignal]} {
            set driver $b
            set load $a
            set load_name [lindex $names $i]
          } else {
            continue
          }
          if {[$driver getNet] eq "NULL" || [$driver getNet] ne [$load getNet]} continue
          lassign [$driver getAvgXY] found dx dy
          lassign [$load getAvgXY] found lx ly
          set length [expr {double(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]
          if {$length <= $repeater_length} continue
          if {[lsearch -exact -index 0 $repeaters $load_name] >= 0} continue
          lappend repeaters [list $load_name [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}] $length]
        }
      }
    }

    # Nothing to insert, resize or repair: the database stands (round 1:
    # the setup pass's)
    # Data slew is judged at SS against 90% of the kit's 320 ps limit: in
    # run release_1_3a a BUFx16f driving 88 pins of u_seq over 20 um read
    # 315 ps at SS and 334 ps at FF after this stage, and sign-off's FF
    # slew check failed on 19 pins. This session loads the slow corner
    # only, so the fast corner's slew is covered by the SS margin.
    # Round 2 runs no repair_design: its count is reported, and its data
    # drivers over the guard are enlarged above.
    set_max_transition 288 [current_design]
    set slew_pins [sta::max_slew_violation_count]
    puts "eco: [llength $plan] hold ends to buffer, [llength $splits] clock leaf nets to split, [expr {[llength $resizes] / 2}] drivers to enlarge, $slew_pins pins over the slew limit at SS"
    puts "eco: [llength $repeaters] repeaters for boundary setup ends"
    # At the top, round 1 always inserts: the scan outputs' gates
    set gates_due [expr {$round == 1 && $level eq "tiac_top"}]
    set repair_due [expr {$round == 1 && $slew_pins > 0}]
    if {![llength $plan] && ![llength $resizes] && ![llength $splits] && ![llength $repeaters] && !$repair_due && ![file exists $retry_file] && !$gates_due} {
      puts "eco: insert pass (round $round) has nothing to insert"
      if {$round == 1} {
        file copy -force $build/eco_swap.odb $build/eco.odb
        file copy -force $build/eco_swap.sdc $build/eco.sdc
      }
      exit 0
    }

    # Every instance's master and location before the edits
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    global_route -start_incremental

    foreach {inst master} $resizes {
      puts "eco: driver [$inst getName] [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
    }
    # Leaf splits: the sinks sorted along the net's longer side; the half
    # whose centre lies farther from the driver moves to the twin, placed at
    # that half's centre. Nets that lose sinks are routed again below.
    set extra_nets {}
    foreach inst $splits {
      set net [[$inst findITerm Y] getNet]
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend sinks [list $iterm $x $y]
        }
      }
      set box [$net getTermBBox]
      set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
      set sinks [lsort -integer -index $axis $sinks]
      set half [expr {[llength $sinks] / 2}]
      set low  [lrange $sinks 0 [expr {$half - 1}]]
      set high [lrange $sinks $half end]
      lassign [$inst getLocation] dx dy
      set centre {}
      foreach group [list $low $high] {
        set sx 0.0
        set sy 0.0
        foreach entry $group { set sx [expr {$sx + [lindex $entry 1]}]; set sy [expr {$sy + [lindex $entry 2]}] }
        lappend centre [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      }
      set dlow  [expr {abs([lindex $centre 0 0] - $dx) + abs([lindex $centre 0 1] - $dy)}]
      set dhigh [expr {abs([lindex $centre 1 0] - $dx) + abs([lindex $centre 1 1] - $dy)}]
      if {$dlow > $dhigh} {
        set moved $low
        lassign [lindex $centre 0] cx cy
      } else {
        set moved $high
        lassign [lindex $centre 1] cx cy
      }
      set name "[$inst getName]_split"
      set twin [odb::dbInst_create $block [$inst getMaster] $name]
      $twin setLocation [expr {int($cx)}] [expr {int($cy)}]
      $twin setPlacementStatus PLACED
      [$twin findITerm A] connect [[$inst findITerm A] getNet]
      set twin_net [odb::dbNet_create $block "${name}_net"]
      $twin_net setSigType CLOCK
      [$twin findITerm Y] connect $twin_net
      foreach entry $moved {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $twin_net
      }
      lappend extra_nets $net
      puts "eco: clock leaf [$inst getName] split, [llength $moved] of [llength $sinks] sinks to $name"
    }
    # The top's scan outputs are gated by test_mode in round 1
    # (scripts/scan_out_gate.tcl), inside the incremental route
    if {$round == 1 && $level eq "tiac_top"} {
      source $project/scripts/scan_out_gate.tcl
    }
    # Slew and capacitance on the extraction (run top_6: one pin at 0.3226
    # ns against 0.320 ns), in round 1
    if {$round == 1} {
      repair_design -slew_margin 5 -cap_margin 5
    }

    # Repeaters of the boundary setup ends, before the hold buffers
    set index 0
    foreach entry $repeaters {
      lassign $entry name x y length
      incr index
      puts [format "eco: repeater eco_setup_buf_%d at (%.1f, %.1f) for %s, %.1f um from its driver" $index $x $y $name $length]
      insert_buffer -buffer_cell $repeater_cell -load_pins [sta::find_pin $name] \
        -location [list $x $y] -buffer_name eco_setup_buf_$index -net_name eco_setup_net_$index
    }

    set index 0
    foreach entry $plan {
      lassign $entry name count
      for {set n 0} {$n < $count} {incr n} {
        incr index
        set pin [sta::find_pin $name]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $hold_buffer_cell -load_pins $pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name eco_hold_buf_$index -net_name eco_hold_net_$index
      }
    }
    puts "eco: $index hold buffers on [llength $plan] ends, [llength $splits] clock leaf nets split, [expr {[llength $resizes] / 2}] drivers enlarged"
    restore_gate_ties
    # Supplies of the new cells
    global_connect

    # Legalize the new and resized cells only: the rest stay LOCKED
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} continue
      if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Nets of every new, resized or moved instance lose their wires, with
    # those of instances where an earlier attempt found no access point
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lappend changed $inst
      }
    }
    if {[file exists $retry_file]} {
      set stream [open $retry_file]
      foreach name [split [string trim [read $stream]] \n] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { lappend changed $inst }
      }
      close $stream
    }
    set nets [dict create]
    foreach net $extra_nets { dict set nets [$net getName] $net }
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
      }
    }
    set destroyed 0
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    puts "eco: [llength $changed] instances changed, $destroyed nets to route again"
    global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
    report_cell_mix
    save_stage eco
    if {$round == 2} { close [open $build/eco_round2.changed w] }
  }

  extract {
    set ::clock_tree_built 1
    load_stage eco
    extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
    write_spef $build/eco_final.spef
    puts "eco: extraction of the routed ECO written"
  }

  check {
    set ::clock_tree_built 1
    load_stage eco
    read_spef $build/eco_final.spef
    lassign [worst min] slack end
    puts [format "eco: after, FF worst hold %.1f ps at %s" $slack $end]
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
      > $build/reports/eco_hold.rpt
  }

  final {
    set ::clock_tree_built 1
    load_stage eco
    read_spef $build/eco_final.spef
    lassign [worst max] slack end
    puts [format "eco: after, SS worst setup %.1f ps at %s" $slack $end]
    # Pins over the kit's slew limits at SS, for the log; sign-off judges
    puts "eco: after, [sta::max_slew_violation_count] pins over the slew limit at SS"
  }

  default { error "eco: unknown PASS $pass" }
}
