# ============================================================================
# unit_spread.tcl : where each unit of a placed level lies
# ============================================================================
# Environment: LEVEL, BUILD, STAGE (place). Prints, for each child module of
# the top, its cell count, the centre of its cells and the box that holds
# the middle 90% of them in x and y, in um.
read_db $::env(BUILD)/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc leaves {module} {
  set found [$module getInsts]
  foreach child [$module getChildren] {
    set found [concat $found [leaves [$child getMaster]]]
  }
  return $found
}

# Value at a fraction of a sorted list
proc at {values fraction} {
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

puts [format "%-16s %7s %9s %9s %21s %21s" unit cells "x (um)" "y (um)" "x 5% to 95%" "y 5% to 95%"]
foreach modinst [[$block getTopModule] getChildren] {
  set xs {}
  set ys {}
  foreach inst [leaves [$modinst getMaster]] {
    lassign [$inst getLocation] x y
    lappend xs [expr {double($x) / $dbu}]
    lappend ys [expr {double($y) / $dbu}]
  }
  if {[llength $xs] < 20} continue
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  puts [format "%-16s %7d %9.1f %9.1f %10.1f %10.1f %10.1f %10.1f" [$modinst getName] [llength $xs] \
    [at $xs 0.5] [at $ys 0.5] [at $xs 0.05] [at $xs 0.95] [at $ys 0.05] [at $ys 0.95]]
}
