# ============================================================================
# check_targets.tcl : placed design against floorplan and scan targets
# ============================================================================
# Checks utilization, outline, keep-outs, pin sides and layers, macro
# orientation, scan chains and the routing layers that the flow sets.
# Environment: LEVEL, BUILD and THREADS as for the flow's stages; STAGE
# names the database read, $BUILD/$STAGE.odb (default place, so final on
# the ECO top's build/tiac_top_eco); the chain list is
# $BUILD/scan_chains.txt.
source [file dirname [info script]]/../flow/load.tcl
set stage place
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} { set stage $::env(STAGE) }
read_db $build/$stage.odb
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}

# Targets of the level
if {$level eq "tiac_tile"} {
  set aspect       2.0
  set utilization  {0.55 0.64}
  set top_layer    M5
  set chain_count  4
  set pin_sides {
    south {clk rst_n tile_id* fd_* ctl_* cb_* rd_* scan_*}
    north {q_*}
    west  {nb_q0_out* nb_q3_in*}
    east  {nb_q0_in* nb_q3_out*}
  }
} else {
  set aspect       [expr {1.0 / 3.0}]
  set utilization  {0.10 0.62}
  set top_layer    M7
  set chain_count  8
  # The tiles' chains (0 to 31) have their scan ports on the south edge
  # under their tile (below); the top's own chains (32 to 39) and the test
  # controls on the east edge
  set pin_sides {
    south {clk rst_n adc_*}
    north {cor_*}
    west  {ring_* link_active}
    east  {scan_* test_mode}
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - $aspect) > 0.05 * $aspect} {
  lappend faults [format "outline height to width %.3f, target %.3f" $ratio $aspect]
}
# Standard cells over the core less the macros: the top's tiles and SRAMs
# are not counted on either side
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {$cell_area / ([$core dx] * double([$core dy]) - $macro_area)}]
puts [format "check_targets: utilization %.1f%%" [expr {100 * $used}]]
lassign $utilization low high
if {$used < $low || $used > $high} {
  lappend faults [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $used}] [expr {100 * $low}] [expr {100 * $high}]]
}

# ----------------------------------------------------------------------------
# Pins: side and layer
# ----------------------------------------------------------------------------
proc side_of {bterm die} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] <= [$die yMin]} { return [list south $layer] }
      if {[$box yMax] >= [$die yMax]} { return [list north $layer] }
      if {[$box xMin] <= [$die xMin]} { return [list west  $layer] }
      if {[$box xMax] >= [$die xMax]} { return [list east  $layer] }
      return [list inside $layer]
    }
  }
  return {none none}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [side_of $bterm $die] side layer
  set wanted ""
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge }
    }
  }
  if {$level eq "tiac_top" && [regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind chain] && $chain < 32} {
    set wanted south
  }
  if {$wanted ne "" && $side ne $wanted} { lappend faults "pin $name on $side, wanted $wanted" }
  if {$layer ni {M4 M5 M6 M7}} { lappend faults "pin $name on $layer" }
}

# ----------------------------------------------------------------------------
# Macros: keep-out and orientation
# ----------------------------------------------------------------------------
# Each macro keeps a halo free of rows, and SRAMs face their pin edge (west
# in the LEF) toward the logic: R0 or MY only.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[string match fakeregfile* [$master getName]] && [$inst getOrient] ni {R0 MY}} {
    lappend faults "[$inst getName] orientation [$inst getOrient]"
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
        [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      lappend faults "row [$row getName] under macro [$inst getName]"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains 0
set on_chain 0
set chained [dict create]
set file [open $build/scan_chains.txt]
set last ""
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (\d+) (\S+)} $line]} {
    if {$last ne "" && [regexp {sync[^/]*[./]meta} $last]} { lappend faults "a chain ends on $last" }
    incr chains
    set last ""
  } elseif {[regexp {^\s+(\S+)$} $line -> last]} {
    incr on_chain
    dict incr chained $last
  }
}
if {$last ne "" && [regexp {sync[^/]*[./]meta} $last]} { lappend faults "a chain ends on $last" }
close $file

# A spare flop (scripts/spare_cells.tcl: named spare_*) stands outside the
# chains while its clock pin is tied: its clock net is driven by a tie cell,
# as checks/flat_timing.tcl reads it. A spare flop that a metal-only ECO has
# put to use has a clock, and is counted as a scan flop that must be on a
# chain.
proc spare_tied_clock {inst} {
  if {![string match spare_* [lindex [split [$inst getName] /] end]]} { return 0 }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return 0 }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set scan_flops 0
set plain_flops 0
set spare_flops 0
set used_spares 0
set off_chain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name] && [spare_tied_clock $inst]} {
    incr spare_flops
  } elseif {[string match SDFH* $name]} {
    incr scan_flops
    if {[string match spare_* [lindex [split [$inst getName] /] end]]} { incr used_spares }
    if {[[$inst findITerm SI] getNet] eq "NULL"} { lappend faults "[$inst getName] has an open SI" }
    if {[dict exists $chained [$inst getName]]} {
      dict unset chained [$inst getName]
    } else {
      lappend off_chain [$inst getName]
    }
  }
  if {[string match DFFHQN* $name]} { incr plain_flops }
}
puts "check_targets: $chains chains, $on_chain flops on chains, $scan_flops scan flops ($used_spares spare flops in use), $plain_flops plain flops, $spare_flops spare flops with a tied clock"
if {$chains != $chain_count} { lappend faults "$chains chains, wanted $chain_count" }
if {$on_chain != $scan_flops} { lappend faults "$on_chain flops on chains of $scan_flops scan flops" }
if {[llength $off_chain]} {
  lappend faults "[llength $off_chain] scan flops on no chain, first [lindex $off_chain 0]"
}
if {[dict size $chained]} {
  lappend faults "[dict size $chained] chain entries name no scan flop, first [lindex [dict keys $chained] 0]"
}
if {$plain_flops} { lappend faults "$plain_flops flops without scan" }

# ----------------------------------------------------------------------------
# Lane columns (tile)
# ----------------------------------------------------------------------------
# The median x of each lane's cells must lie in its quarter of the core,
# lane 0 west.
proc leaves {module} {
  set found [$module getInsts]
  foreach child [$module getChildren] {
    set found [concat $found [leaves [$child getMaster]]]
  }
  return $found
}
if {$level eq "tiac_tile"} {
  set column_width [expr {[$core dx] / 4.0}]
  set lanes_found 0
  foreach modinst [[$block getTopModule] getChildren] {
    if {![string match tiac_lane* [[$modinst getMaster] getName]]} continue
    incr lanes_found
    regexp {(\d+)} [$modinst getName] -> lane
    set xs {}
    foreach inst [leaves [$modinst getMaster]] {
      lassign [$inst getLocation] x y
      lappend xs $x
    }
    set xs [lsort -integer $xs]
    set median [lindex $xs [expr {[llength $xs] / 2}]]
    set column [expr {int(($median - [$core xMin]) / $column_width)}]
    puts [format "check_targets: lane %d median x %.1f um, column %d" $lane [expr {double($median) / $dbu}] $column]
    if {$column != $lane} { lappend faults "lane $lane placed in column $column" }
  }
  if {$lanes_found != 4} { lappend faults "$lanes_found lane instances, wanted 4" }
}

# ----------------------------------------------------------------------------
# Routing layers set by the flow
# ----------------------------------------------------------------------------
set route_script [open $project/flow/route.tcl]
set text [read $route_script]
close $route_script
if {![regexp "set top_layer $top_layer" $text]} { lappend faults "route.tcl does not route $level up to $top_layer" }
# A routed database (STAGE final) is read by path and shape, as
# scripts/clock_over_tiles.tcl reads it; a placed one has no wires.
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set above ""
  $paths begin $wire
  while {$above eq "" && [$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set layer [$piece cget -layer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set above [$layer getName]
        break
      }
    }
  }
  if {$above ne ""} { lappend faults "net [$net getName] on $above" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach fault $faults { puts "check_targets: FAIL $fault" }
if {[llength $faults]} { exit 1 }
puts "check_targets: PASS"
