# ============================================================================
# wire_by_unit.tcl : half-perimeter wire of a placed tile, by unit and port
# ============================================================================
# Run as: ODB=place.odb openroad -no_init -exit scripts/wire_by_unit.tcl
# Each signal net's half-perimeter (cell origins and port pins) is summed
# under the units that the net joins: lane, stat, u_coef, u_tctl, top (a
# cell at the tile's top level: port buffers, repair buffers, glue) and
# port. A second table sums the nets of each port group (the port name up
# to its first index or digit) by the die edge that the port lies on.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

proc unit_of {name} {
  if {[regexp {^g_lane} $name]} { return lane }
  if {[regexp {^g_stat} $name]} { return stat }
  if {[regexp {^(u_[a-z]+)[./]} $name -> unit]} { return $unit }
  return top
}

proc half_perimeter {xs ys} {
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Nets by unit
array set by_unit {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set units {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set unit [unit_of [$inst getName]]
    if {$unit ni $units} { lappend units $unit }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    if {"port" ni $units} { lappend units port }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
  }
  if {[llength $xs] < 2} continue
  set key [join [lsort $units] +]
  if {![info exists by_unit($key)]} { set by_unit($key) 0 }
  incr by_unit($key) [half_perimeter $xs $ys]
}
foreach key [lsort [array names by_unit]] {
  puts [format "wire_by_unit: units %-32s %10.0f um" $key [expr {double($by_unit($key)) / $dbu}]]
}

# Nets of each port group, by die edge
array set by_port {}
set edge_band [expr {2 * $dbu}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set xs [list [$box xMin]]
  set ys [list [$box yMin]]
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[$box yMin] > [$die yMax] - $edge_band} {
    set edge north
  } elseif {[$box yMin] < [$die yMin] + $edge_band} {
    set edge south
  } elseif {[$box xMin] < [$die xMin] + $edge_band} {
    set edge west
  } else {
    set edge east
  }
  regexp {^([A-Za-z_]*[A-Za-z])} [$bterm getName] -> group
  set key "$edge $group"
  if {![info exists by_port($key)]} { set by_port($key) 0 }
  incr by_port($key) [half_perimeter $xs $ys]
}
foreach key [lsort [array names by_port]] {
  puts [format "wire_by_unit: ports %-24s %10.0f um" $key [expr {double($by_port($key)) / $dbu}]]
}
