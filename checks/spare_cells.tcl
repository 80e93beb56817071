# ============================================================================
# spare_cells.tcl : spare groups of a placed database
# ============================================================================
# Usage: ODB=build/tiac_tile/place.odb openroad -no_init -exit checks/spare_cells.tcl
# Optional: LEVEL (default: the block's name).
#
# Spares are the cells that scripts/spare_cells.tcl names spare_GROUP_KIND_N;
# their ties (spare_GROUP_tiehi, spare_GROUP_tielo) are counted apart. A
# group stands at the mean centre of its spares.

# Every way out of this script prints the CHECK line and sets the exit code.
proc finish {verdict figure} {
  puts "CHECK spare_cells $verdict $figure"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc cannot_run {message} {
  puts "spare_cells: $message"
  finish FAIL "no figure (cannot run)"
}

# Share of the level's cells, distance from a register to its nearest
# group (Manhattan, um), and the tile's utilization band (%)
set share_floor   1.0
set reach_limit   30.0
set tile_band_max 59.0

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  cannot_run "set ODB to a readable database"
}
if {[catch {read_db $::env(ODB)} message]} { cannot_run $message }
set block [ord::get_db_block]
if {$block eq "NULL"} { cannot_run "$::env(ODB) holds no block" }
set level [$block getName]
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} { set level $::env(LEVEL) }
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells: spares, their ties, registers, and the areas
# ----------------------------------------------------------------------------
set cells      0
set cell_area  0.0
set macro_area 0.0
set ties       0
set spares     {}
set registers  {}
set unplaced   0
set faults     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {^(DECAP|FILLER)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {![$inst isPlaced]} { incr unplaced }
  set name [$inst getName]
  if {[regexp {^spare_([a-z]+[0-9]+)_tie(hi|lo)$} $name]} {
    incr ties
  } elseif {[regexp {^spare_([a-z]+[0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> group kind]} {
    lappend spares [list $inst $group $kind]
  } elseif {[string match spare_* $name]} {
    lappend faults "unparsed spare name $name"
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    lappend registers $inst
  }
}
if {$cells == 0} { cannot_run "no standard cell in [$block getName]" }
if {$unplaced} { cannot_run "$unplaced cells are not placed" }

# ----------------------------------------------------------------------------
# Each spare: inputs on a tie, output free, dont_touch on gates only
# ----------------------------------------------------------------------------
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$other getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set untied 0
set in_use 0
set touch  0
foreach entry $spares {
  lassign $entry inst group kind
  set flop [string match SDF* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && ![tied $iterm]} {
      incr untied
      if {$untied <= 5} { puts "spare_cells: [$inst getName]/[[$iterm getMTerm] getName] is not on a tie" }
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr in_use }
  }
  if {[$inst isDoNotTouch] == $flop} {
    incr touch
    if {$touch <= 5} { puts "spare_cells: [$inst getName] has dont_touch [$inst isDoNotTouch]" }
  }
}
if {$untied} { lappend faults "$untied spare inputs not on a tie" }
if {$in_use} { puts "spare_cells: $in_use spare outputs drive a net (spares in use)" }
if {$touch}  { lappend faults "$touch spares with dont_touch where the flow needs the other setting (gates set, flops clear)" }

# ----------------------------------------------------------------------------
# Groups and kinds
# ----------------------------------------------------------------------------
set groups [dict create]
set kinds  [dict create]
foreach entry $spares {
  lassign $entry inst group kind
  set box [$inst getBBox]
  dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $kind]
  dict incr kinds $kind
}
set centres {}
foreach group [lsort [dict keys $groups]] {
  set sum_x 0.0
  set sum_y 0.0
  set content [dict create]
  foreach member [dict get $groups $group] {
    lassign $member x y kind
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr content $kind
  }
  set count [llength [dict get $groups $group]]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lappend centres [list $group $x $y]
  set text {}
  foreach kind [lsort [dict keys $content]] { lappend text "$kind [dict get $content $kind]" }
  puts [format "spare_cells: group %-6s at %7.2f %7.2f um, %2d spares: %s" \
    $group [expr {$x / $dbu}] [expr {$y / $dbu}] $count [join $text ", "]]
}
set text {}
foreach kind [lsort [dict keys $kinds]] { lappend text "$kind [dict get $kinds $kind]" }
puts "spare_cells: by kind: [join $text ", "]"

# ----------------------------------------------------------------------------
# Share and utilization
# ----------------------------------------------------------------------------
set spare_count [llength $spares]
set share [expr {100.0 * $spare_count / $cells}]
set core  [$block getCoreArea]
set free  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "spare_cells: %s: %d spares and %d ties among %d cells (%d of the design), %.2f%%; utilization %.2f%%" \
  $level $spare_count $ties $cells [expr {$cells - $spare_count - $ties}] $share $utilization]

if {$spare_count == 0} {
  finish FAIL [format "no spares among %d cells" $cells]
}
if {$share < $share_floor} {
  # The tile's band holds over the share when one more group, at the mean
  # group's area with its two ties, would leave the band
  set group_area 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set group_area [expr {$group_area / [dict size $groups]}]
  set next [expr {100.0 * ($cell_area + $group_area) / $free}]
  if {$level eq "tiac_tile" && $next > $tile_band_max} {
    puts [format "spare_cells: share %.2f%% under %.0f%%: one more group (%.2f um2) would put utilization at %.2f%%, over the band's %.1f%%" \
      $share $share_floor $group_area $next $tile_band_max]
  } else {
    lappend faults [format "share %.2f%% under %.0f%%" $share $share_floor]
  }
}

# ----------------------------------------------------------------------------
# Distance from every register to its nearest group
# ----------------------------------------------------------------------------
set farthest 0.0
set farthest_name ""
foreach inst $registers {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach centre $centres {
    lassign $centre group gx gy
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
set farthest [expr {$farthest / $dbu}]
puts [format "spare_cells: %d registers, the farthest %.1f um from a group: %s" \
  [llength $registers] $farthest $farthest_name]
if {$farthest > $reach_limit} {
  lappend faults [format "register %s %.1f um from the nearest group, over %.0f um" $farthest_name $farthest $reach_limit]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set figure [format "%d spares in %d groups, %.2f%% of %d cells, farthest register %.1f um from a group (limit %.0f)" \
  $spare_count [dict size $groups] $share $cells $farthest $reach_limit]
foreach fault $faults { puts "spare_cells: FAIL $fault" }
finish [expr {[llength $faults] ? "FAIL" : "PASS"}] $figure
