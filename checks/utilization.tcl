# ============================================================================
# utilization.tcl : standard-cell utilization of a placed database
# ============================================================================
# Usage: ODB=build/tiac_tile/3_place.odb openroad -no_init -exit checks/utilization.tcl
# Optional: UTIL_TARGET_PCT (58, the tile's), UTIL_TOLERANCE_PCT (2).

# Every way out of this script prints the CHECK line and sets the exit code.
proc finish {verdict figure} {
  puts "CHECK utilization $verdict $figure"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "utilization: set ODB to a readable database"
  finish FAIL "no figure (cannot run)"
}
set target    58.0
set tolerance 1.0
if {[info exists ::env(UTIL_TARGET_PCT)]} { set target $::env(UTIL_TARGET_PCT) }
if {[info exists ::env(UTIL_TOLERANCE_PCT)]} { set tolerance $::env(UTIL_TOLERANCE_PCT) }

if {[catch {read_db $::env(ODB)} message]} {
  puts "utilization: $message"
  finish FAIL "no figure (cannot run)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "utilization: $::env(ODB) holds no block"
  finish FAIL "no figure (cannot run)"
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "utilization: the core area is empty"
  finish FAIL "no figure (cannot run)"
}

set cell_area     0.0
set cell_count    0
set physical_area 0.0
set macro_area    0.0
set unplaced      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]

  # Macros and hardened blocks take their area out of the core
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }

  # Taps, fill and decap carry no logic
  if {$type in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match DECAP* [$master getName]]
      || [string match FILLER* [$master getName]]} {
    set physical_area [expr {$physical_area + $area}]
    continue
  }

  if {![string match CORE* $type]} {
    puts "utilization: [$inst getName] is of master type $type, not counted"
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}

if {$cell_count == 0} {
  puts "utilization: no standard cell in [$block getName]"
  finish FAIL "no figure (cannot run)"
}
if {[llength $unplaced] > 0} {
  puts "utilization: [llength $unplaced] cells are not placed, first [lindex $unplaced 0]"
  finish FAIL "no figure (database not placed)"
}

# ----------------------------------------------------------------------------
# Figure
# ----------------------------------------------------------------------------
set free_area [expr {$core_area - $macro_area}]
set percent   [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: %s: %d cells, %.1f um2 of cells, %.1f um2 core, %.1f um2 macros, %.1f um2 taps and fill" \
  [$block getName] $cell_count $cell_area $core_area $macro_area $physical_area]

set verdict [expr {abs($percent - $target) <= $tolerance ? "PASS" : "FAIL"}]
finish $verdict [format "%.1f%% of the core (target %.1f%% +- %.1f)" $percent $target $tolerance]
