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
#   pass    corner  reads                         writes
#   slack   slow    route.odb                     eco.spef, setup slack of each cell
#   clock   slow    route.odb, eco.spef           clock swaps (top only)
#   hold    fast    route.odb, eco.spef, clock    hold swaps, hold slack of each cell
#                   swaps
#   setup   slow    route.odb, eco.spef, swaps    setup swaps, eco.odb
#   check   fast    eco.odb, eco.spef             worst hold
#   final   slow    eco.odb, eco.spef             worst setup
#
# extract_parasitics drops the router's patches from the database in memory,
# so the session that extracts never saves, and the session that saves never
# extracts. The swaps change no wire, so eco.spef serves every session.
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
# A test of the stage on a clean block may raise both margins
if {[info exists ::env(ECO_HOLD_MARGIN)]}  { set hold_margin  $::env(ECO_HOLD_MARGIN) }
if {[info exists ::env(ECO_SETUP_TARGET)]} { set setup_target $::env(ECO_SETUP_TARGET) }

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
proc run_passes {} {
  global build
  set script [file normalize [info script]]
  foreach {pass corner} {slack slow clock slow hold fast setup slow check fast final slow} {
    set ::env(PASS) $pass
    set ::env(CORNER) $corner
    set log $build/eco_$pass.log
    if {[catch {exec openroad -no_init -exit $script > $log 2>@1} message]} {
      puts "eco: pass $pass at $corner failed, see $log"
      puts [exec tail -n 20 $log]
      exit 1
    }
    set stream [open $log]
    foreach line [split [read $stream] \n] {
      if {[string match "eco:*" $line]} { puts $line }
    }
    close $stream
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
# from its slow view; the trunk is left as built.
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
      for {set round 1} {$round <= $clock_rounds} {incr round} {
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
        set moved 0
        foreach entry $entries {
          lassign $entry inst first last
          if {[string match trunk_* [$inst getName]]} continue
          if {$last > $high - $clock_window} {
            set direction faster
          } elseif {$first < $low + $clock_window} {
            set direction slower
          } else {
            continue
          }
          foreach cell [clock_chain $inst] {
            set master [twin [[$cell getMaster] getName] $direction]
            if {$master eq ""} continue
            $cell swapMaster $master
            lappend swaps [$cell getName] [$master getName]
            incr moved
          }
        }
        puts [format "eco: clock round %d, clk registers %.1f to %.1f ps, %d swaps" $round $low $high $moved]
        if {$moved == 0} break
      }
    }
    write_swaps $swaps $build/eco_clock_swaps.txt
    puts "eco: clock swaps [expr {[llength $swaps] / 2}]"
  }

  hold {
    load_with_spef route
    puts "eco: [apply_swaps $build/eco_clock_swaps.txt] clock swaps applied"
    set setup_slack [read_cell_slacks $build/eco_setup_slack.txt]
    lassign [worst min] slack end
    puts [format "eco: before, FF worst hold %.1f ps at %s" $slack $end]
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
      puts "eco: hold round $round, [llength $ends] endpoints under $hold_margin ps, [expr {[llength $swaps] / 2}] swaps so far"
    }
    write_swaps $swaps $build/eco_hold_swaps.txt
    lassign [worst min] slack end
    puts [format "eco: hold swaps %d, FF worst hold %.1f ps at %s, %d endpoints without a candidate" \
      [expr {[llength $swaps] / 2}] $slack $end $unmended]
    write_cell_slacks min $build/eco_hold_slack.txt
  }

  setup {
    load_with_spef route
    puts "eco: [apply_swaps $build/eco_clock_swaps.txt] clock swaps applied"
    puts "eco: [apply_swaps $build/eco_hold_swaps.txt] hold swaps applied"
    set hold_slack [read_cell_slacks $build/eco_hold_slack.txt]
    lassign [worst max] slack end
    puts [format "eco: after hold swaps, SS worst setup %.1f ps at %s" $slack $end]
    set swaps {}
    for {set round 1} {$round <= $rounds} {incr round} {
      set ends [find_timing_paths -path_delay max -slack_max $setup_target \
                  -group_path_count 1000 -endpoint_path_count 1]
      if {![llength $ends]} break
      set moved 0
      foreach end $ends {
        # Every cell of the path with a faster twin and hold slack to spare
        foreach inst [data_path_cells $end] {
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
      puts "eco: setup round $round, [llength $ends] endpoints under $setup_target ps, $moved swaps"
      if {$moved == 0} break
    }
    write_swaps $swaps $build/eco_setup_swaps.txt
    lassign [worst max] slack end
    puts [format "eco: setup swaps %d, SS worst setup %.1f ps at %s, SLVT share %.1f%%" \
      [expr {[llength $swaps] / 2}] $slack $end [expr {100.0 * [slvt_share]}]]
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
      > $build/reports/eco_setup.rpt
    save_stage eco
  }

  check {
    load_with_spef eco
    lassign [worst min] slack end
    puts [format "eco: after, FF worst hold %.1f ps at %s" $slack $end]
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
      > $build/reports/eco_hold.rpt
  }

  final {
    load_with_spef eco
    lassign [worst max] slack end
    puts [format "eco: after, SS worst setup %.1f ps at %s" $slack $end]
  }

  default { error "eco: unknown PASS $pass" }
}
