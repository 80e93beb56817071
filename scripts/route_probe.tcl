# ============================================================================
# route_probe.tcl : the top's route stage up to the leaf report
# ============================================================================
# Run as the route stage is (LEVEL, BUILD, THREADS set). flow/route.tcl
# runs unchanged until its repair, after the leaf report on the global
# route before the balance and the balance itself; the session then writes
# the global route's guides, reports the clock guides over the tiles, and
# ends. The probe's figures are the leaf report's line "global route,
# before balance" (scripts/leaf_report.tcl) and the line
# "route_probe: clock guides over tiles".
#
# Over the tiles: every net reached from the clk and ring_clk ports through
# buffers, inverters and clock gates is a clock net. A guide box of such a
# net counts when it lies on M6 or above over a tile, or on M4 or M5 more
# than edge um inside a tile's outline (a tile's clock pin sits on its
# south edge, so the pair nets' last guide box overlaps the edge). The
# H-tree's nets (root to the tile pairs) are listed apart; the column taps
# and channel branches count as any other clock net. Any other clock net
# over a tile fails the probe: on release 1.2's tree database five of
# u_icg_feed's nets did (108 to 190 um over the tiles).
set probe_edge 2.0

proc probe_clock_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set todo {}
  foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend todo [$bterm getNet] }
  }
  if {![llength $todo]} { error "route_probe: no clock port" }
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      }
    }
  }
  return $nets
}

proc probe_guides_over_tiles {file} {
  global probe_edge
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set edge [expr {round($probe_edge * $dbu)}]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tiac_tile"} {
      set box [$inst getBBox]
      lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $tiles] != 8} { error "route_probe: [llength $tiles] tiles found" }
  set clock [probe_clock_nets]
  set stream [open $file]
  set net ""
  set over [dict create]
  set boxes 0
  set clock_boxes 0
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "("} continue
    if {$line eq ")"} { set net ""; continue }
    if {[llength $line] == 1} { set net $line; continue }
    if {[llength $line] != 5} { close $stream; error "route_probe: guide line not read: $line" }
    incr boxes
    if {![dict exists $clock $net]} continue
    incr clock_boxes
    lassign $line x0 y0 x1 y1 layer
    set high [expr {$layer ni {M1 M2 M3 M4 M5}}]
    foreach tile $tiles {
      lassign $tile tx0 ty0 tx1 ty1
      if {!$high} {
        set tx0 [expr {$tx0 + $edge}]
        set ty0 [expr {$ty0 + $edge}]
        set tx1 [expr {$tx1 - $edge}]
        set ty1 [expr {$ty1 - $edge}]
      }
      set ix [expr {min($x1, $tx1) - max($x0, $tx0)}]
      set iy [expr {min($y1, $ty1) - max($y0, $ty0)}]
      if {$ix <= 0 || $iy <= 0} continue
      dict incr over $net [expr {max($ix, $iy)}]
    }
  }
  close $stream
  if {$boxes == 0 || $clock_boxes == 0} { error "route_probe: no guides or no clock guides in $file" }
  set bad 0
  dict for {net length} $over {
    set trunk 0
    foreach pattern {trunk_root_net trunk_centre_net trunk_*_rep_net trunk_*_half_net trunk_*_pair?_net} {
      if {[string match $pattern $net]} { set trunk 1 }
    }
    if {!$trunk} { incr bad }
    puts [format "route_probe: over a tile: %s %.1f um%s" $net [expr {double($length) / $dbu}] [expr {$trunk ? " (trunk)" : ""}]]
  }
  puts [format "route_probe: clock guides over tiles: %d clock nets, %d guide boxes of clock nets, %d nets over a tile, %d of them not the trunk's: %s" \
    [dict size $clock] $clock_boxes [dict size $over] $bad [expr {$bad ? "FAIL" : "PASS"}]]
}

rename ::repair_design ::repair_design_flow
proc ::repair_design {args} {
  write_guides $::build/probe.guide
  probe_guides_over_tiles $::build/probe.guide
  puts "route_probe: stop before repair_design"
  exit 0
}
source [file dirname [info script]]/../flow/route.tcl
