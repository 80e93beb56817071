# ============================================================================
# place_gates.tcl : move clock gates to their loads
# ============================================================================
# Each ICG moves to the centroid of the clock pins that it drives, so its
# gated net stays short and its branch balances against the others. The
# following detailed placement legalizes it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if {$loads == 0} continue
  $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  $inst setPlacementStatus PLACED
  puts "place_gates: [$inst getName] to the centre of $loads loads"
}
