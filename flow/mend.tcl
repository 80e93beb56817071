# ============================================================================
# mend.tcl : last ECO step of the top, on the routed ECO database
# ============================================================================
# Two kinds of miss that the ECO stage (flow/eco.tcl) can leave are mended
# here, on eco.odb and its extraction (eco_final.spef):
#
# 1. Data pins over the slew guard at SS. The ECO stage enlarges an INV or
#    BUF driver by one or two sizes; where the wire sets the slew, a larger
#    driver does not serve. In run release_1_4c the ECO took u_seq/_24762_
#    from INVx4 to INVx5 to INVx6 over its two rounds, and place6146/A,
#    92 um from it on net cb_data[21], still read 0.323 ns at SS against
#    sign-off's 0.32 ns limit. Here a repeater halfway between the driver
#    and the pins over the guard drives those pins alone.
# 2. Clock wire over a tile. The route stage routes the top's clocks on M4
#    to M7, and M6 and M7 pass over the tiles, which route on M1 to M5. In
#    run release_1_4c clknet_0_u_icg_feed/u_icg_c3_gclk ran 7.4 um on M6
#    along tile 3's south edge, 16 nm inside its outline. Every clock net
#    but the trunk's that scripts/clock_over_tiles.tcl finds over a tile
#    loses its wire and is routed again on M5 and below. The tiles'
#    abstract blocks M1 to M5 over each tile, so the new wire stays off it.
#
# The stage runs in sub-sessions (PASS), one corner each, as the ECO stage
# does:
#   edit     slow   eco.odb, eco_final.spef   repeaters, clock nets routed
#                                             again; writes mend.odb
#   extract  slow   mend.odb                  mend.spef
#   report   slow   mend.odb, mend.spef       worst setup, pins over the slew
#                                             limit
#   report   fast   mend.odb, mend.spef       worst hold
# With nothing to mend, eco.odb and its extraction stand as mend.odb.
# Environment: LEVEL, BUILD, THREADS; PASS and CORNER for a sub-session.
source [file dirname [info script]]/load.tcl

# Pins over this slew at SS, in ps, get a repeater: 20 ps under the kit's
# 320 ps limit, the ECO stage's data slew guard
set data_slew_guard 300.0
# The ECO stage's repeater for boundary setup ends
set repeater_cell BUFx6f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Clock nets over the tiles, as the project's check reports them
# ----------------------------------------------------------------------------
# Runs scripts/clock_over_tiles.tcl on a database and returns the names of
# the nets other than the trunk's with wire over a tile. The check exits 1
# when it finds one; a run that prints no summary is an error here.
proc clock_nets_over_tiles {odb_file log} {
  global project
  set ::env(ODB) $odb_file
  catch {exec openroad -no_init -exit $project/scripts/clock_over_tiles.tcl > $log 2>@1}
  set stream [open $log]
  set text [read $stream]
  close $stream
  if {![regexp {CHECK clock_over_tiles (PASS|FAIL)} $text -> verdict]} {
    error "mend: scripts/clock_over_tiles.tcl gave no verdict on $odb_file, see $log"
  }
  set nets {}
  foreach line [split $text \n] {
    # Table rows: net, trunk (yes or no), routed um, over um, ...
    if {[regexp {^(\S+)\s+no\s+[0-9.]+\s+([0-9.]+)\s} $line -> name over] && $over > 0} {
      lappend nets $name
    }
  }
  if {$verdict eq "FAIL" && ![llength $nets]} {
    error "mend: scripts/clock_over_tiles.tcl failed on $odb_file with no net listed, see $log"
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Stage: the sub-sessions in order
# ----------------------------------------------------------------------------
proc run_pass {pass corner} {
  global build
  set ::env(PASS) $pass
  set ::env(CORNER) $corner
  set log $build/mend_${pass}_$corner.log
  set failed [catch {exec openroad -no_init -exit [file normalize [info script]] > $log 2>@1}]
  set stream [open $log]
  set text [read $stream]
  close $stream
  foreach line [split $text \n] {
    if {[string match "mend:*" $line]} { puts $line }
  }
  return [list $failed $text]
}

# The edit pass's incremental detailed route can stop on a pin without an
# access point (DRT-1231) on an instance it did not touch, as the ECO
# stage's did in run release_1_4c; that instance's nets then lose their
# wires too and the pass runs again, at most three times.
proc run_passes {} {
  global build
  set retry $build/mend_drt_retry.txt
  file delete -force $retry $build/mend_nothing.txt
  set routed 0
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    lassign [run_pass edit slow] failed text
    if {!$failed} { set routed 1; break }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "mend: pass edit failed, see $build/mend_edit_slow.log"
    }
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    puts "mend: edit attempt $attempt stopped on DRT-1231 at $pin; its nets are routed again next"
    set stream [open $retry a]
    puts $stream $inst
    close $stream
  }
  if {!$routed} { error "mend: pass edit stopped three times, see $build/mend_edit_slow.log" }
  if {[file exists $build/mend_nothing.txt]} {
    # Nothing to mend: the ECO's database and extraction stand
    file copy -force $build/eco.odb $build/mend.odb
    file copy -force $build/eco.sdc $build/mend.sdc
    file copy -force $build/eco_final.spef $build/mend.spef
  } else {
    lassign [run_pass extract slow] failed text
    if {$failed} { error "mend: pass extract failed, see $build/mend_extract_slow.log" }
  }
  foreach corner {slow fast} {
    lassign [run_pass report $corner] failed text
    if {$failed} { error "mend: pass report at $corner failed, see $build/mend_report_$corner.log" }
  }
  set left [clock_nets_over_tiles $build/mend.odb $build/mend_clock_over_tiles.log]
  puts "mend: after, [llength $left] clock nets other than the trunk's over a tile"
  if {[llength $left]} { error "mend: clock wire over a tile remains, see $build/mend_clock_over_tiles.log" }
}

if {$level ne "tiac_top"} { error "mend: the stage is the top's" }
if {![info exists ::env(PASS)] || $::env(PASS) eq ""} {
  run_passes
  exit 0
}
set pass $::env(PASS)
file mkdir $build/reports

switch $pass {
  edit {
    set ::clock_tree_built 1
    load_stage eco
    read_spef $build/eco_final.spef
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
    # The ranges apply to the nets routed again here alone. A clock net
    # over a tile is made again as a new net (below), which the global
    # router takes as a signal net, so the signal range ends at M5 too. In
    # a probe on run release_1_4c's ECO database, the clock net's new guide
    # lay on M6 with the signal range at M2 to M7, and on M1 to M4 with it
    # at M2 to M5.
    set_routing_layers -signal M2-M5 -clock M4-M5
    set_global_routing_layer_adjustment M2-M7 0.25

    # Clock nets over the tiles
    set clock_nets {}
    foreach name [clock_nets_over_tiles $build/eco.odb $build/mend_clock_before.log] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "mend: clock net $name not found" }
      lappend clock_nets $net
      puts "mend: clock net $name over a tile, routed again on M5 and below"
    }

    # Input pins over the guard at SS, by net. A pin of a tile counts as a
    # load like any other. A net driven by a tie cell is a constant, whose
    # slew the timer does not judge: the tiles' tile_id ties read up to
    # 1.57 ns here in run release_1_4c and are left out.
    set far [dict create]
    set pins_over 0
    foreach pin [get_pins -of_objects [get_cells *]] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $data_slew_guard} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set constant 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set constant 1 }
      }
      if {$constant} continue
      incr pins_over
      dict lappend far [$net getName] [list $iterm $slew]
    }
    puts "mend: $pins_over input pins over $data_slew_guard ps at SS on [dict size $far] nets"

    # One repeater for each such net, halfway between the driver and the
    # centre of the pins over the guard
    set repeaters {}
    dict for {name entries} $far {
      set net [$block findNet $name]
      set driver_xy {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          set driver_xy [list $x $y]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set box [$bterm getBBox]
          set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {![llength $driver_xy]} { error "mend: net $name has no driver" }
      set sx 0.0
      set sy 0.0
      set loads {}
      foreach entry $entries {
        lassign $entry iterm slew
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        puts [format "mend: %s/%s at %.1f ps on net %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew $name]
      }
      set cx [expr {$sx / [llength $entries]}]
      set cy [expr {$sy / [llength $entries]}]
      lassign $driver_xy dx dy
      set length [expr {(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]
      lappend repeaters [list $name $loads [expr {($dx + $cx) / 2.0 / $dbu}] [expr {($dy + $cy) / 2.0 / $dbu}] $length]
    }

    set retry_file $build/mend_drt_retry.txt
    if {![llength $clock_nets] && ![llength $repeaters] && ![file exists $retry_file]} {
      puts "mend: nothing to mend"
      close [open $build/mend_nothing.txt w]
      exit 0
    }

    # The gate ties are restored before the incremental window opens: a
    # net that changes inside it is routed again, and the global router
    # first removes the old wire's usage, which stops (an assertion in
    # removeWireUsage) on a wire above the session's top layer, M5 here
    restore_gate_ties

    # Every instance's master and location before the edits
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    global_route -start_incremental

    set index 0
    foreach entry $repeaters {
      lassign $entry name loads x y length
      incr index
      set load_pins {}
      foreach load $loads { lappend load_pins [sta::find_pin $load] }
      puts [format "mend: repeater mend_slew_buf_%d at (%.1f, %.1f) on net %s for %d pins, %.1f um from the driver" \
              $index $x $y $name [llength $load_pins] $length]
      insert_buffer -buffer_cell $repeater_cell -load_pins $load_pins \
        -location [list $x $y] -buffer_name mend_slew_buf_$index -net_name mend_slew_net_$index
    }
    # Supplies of the new cells
    global_connect

    # Legalize the new cells only: the rest stay LOCKED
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

    # Wires destroyed: the clock nets over a tile, the nets of every new or
    # moved instance, and those of instances where an earlier attempt found
    # no access point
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
    foreach net $clock_nets { dict set nets [$net getName] $net }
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
    # The incremental global route takes a net again only when its pins
    # move; a destroyed wire, or a pin disconnected and connected again,
    # keeps the old guide. In this stage's first trial the clock net kept
    # its M6 guide and the detailed route put 6.8 um over tile 3 again.
    # Each clock net over a tile is therefore made again under its own
    # name, with the same pins and signal type, and is routed as a new net.
    set remade {}
    foreach net $clock_nets {
      set name [$net getName]
      set iterms [$net getITerms]
      foreach iterm $iterms { $iterm disconnect }
      odb::dbNet_destroy $net
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      foreach iterm $iterms { $iterm connect $net }
      lappend remade $net
    }
    set clock_nets $remade
    puts "mend: $index repeaters, [llength $clock_nets] clock nets, [llength $changed] instances changed, $destroyed nets to route again"
    global_route -end_incremental -congestion_report_file $build/reports/congestion_mend.rpt
    # The detailed router takes its layer range from the same setting and
    # stops (DRT-0155) on a kept guide above it, such as the tile_id ties'
    # on M6: the route stage's ranges hold again for it
    set_routing_layers -signal M2-M7 -clock M4-M7
    # The clock nets' new guides must lie on M5 and below: a guide on M6
    # or M7 can put wire over a tile again
    foreach net $clock_nets {
      set layers {}
      foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $layers} { lappend layers $layer }
      }
      puts "mend: clock net [$net getName] guides on [lsort $layers]"
      if {"M6" in $layers || "M7" in $layers} {
        error "mend: clock net [$net getName] still has a guide on M6 or M7"
      }
    }
    detailed_route -output_drc $build/reports/mend_drc.rpt -verbose 1
    report_cell_mix
    save_stage mend
  }

  extract {
    set ::clock_tree_built 1
    load_stage mend
    extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
    write_spef $build/mend.spef
    puts "mend: extraction written"
  }

  report {
    set ::clock_tree_built 1
    load_stage mend
    read_spef $build/mend.spef
    if {$::env(CORNER) eq "slow"} {
      set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      set end [lindex $ends 0]
      puts [format "mend: after, SS worst setup %.1f ps at %s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
      puts "mend: after, [sta::max_slew_violation_count] pins over the slew limit at SS"
      report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
        > $build/reports/mend_setup.rpt
    } else {
      set ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      set end [lindex $ends 0]
      puts [format "mend: after, FF worst hold %.1f ps at %s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
      report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
        > $build/reports/mend_hold.rpt
    }
  }

  default { error "mend: unknown PASS $pass" }
}
