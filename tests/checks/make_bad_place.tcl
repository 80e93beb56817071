# ============================================================================
# make_bad_place.tcl : placed tile with a lane out of column
# ============================================================================
# Bad input for check_place.tcl and check_targets.tcl: lane 0 is moved
# three columns east, and one cell loses its VDD pin connection.
# Environment: BUILD (the tile's build folder), OUT (folder for the copy).
read_db $::env(BUILD)/place.odb
set block [ord::get_db_block]
set core  [$block getCoreArea]
set shift [expr {3 * [$core dx] / 4}]

proc leaves {module} {
  set found [$module getInsts]
  foreach child [$module getChildren] {
    set found [concat $found [leaves [$child getMaster]]]
  }
  return $found
}

# Lane 0 three columns east
foreach modinst [[$block getTopModule] getChildren] {
  if {![string match tiac_lane* [[$modinst getMaster] getName]]} continue
  regexp {(\d+)} [$modinst getName] -> lane
  if {$lane != 0} continue
  foreach inst [leaves [$modinst getMaster]] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
  }
}

# One open supply pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set vdd [$inst findITerm VDD]
  if {$vdd ne "NULL"} {
    $vdd disconnect
    break
  }
}
file mkdir $::env(OUT)
write_db $::env(OUT)/place.odb
file copy -force $::env(BUILD)/scan_chains.txt $::env(OUT)/scan_chains.txt
