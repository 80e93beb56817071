# ============================================================================
# pull_into_rows.tcl : cells outside the rows moved in before legalization
# ============================================================================
# The tree builder places a leaf buffer at the centre of its cluster, which
# can fall outside the rows: on the top's trunk trial two of u_feed's leaf
# buffers stood where the detailed placer could not reach a free site
# (DPL-0036). Before legalization, each placed cell outside the core is
# moved to the nearest point inside it, and each cell over a macro or its
# 2 um halo to the nearest side of that halo.
proc pull_into_rows {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo  [expr {2 * $dbu}]
  set core  [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} { lappend macros [$inst getBBox] }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set w [$box getDX]
    set h [$box getDY]
    set x [$box xMin]
    set y [$box yMin]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $w))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $h))}]
    foreach m $macros {
      set x0 [expr {[$m xMin] - $halo - $w}]
      set x1 [expr {[$m xMax] + $halo}]
      set y0 [expr {[$m yMin] - $halo - $h}]
      set y1 [expr {[$m yMax] + $halo}]
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      # Nearest side of the halo that lies inside the core
      set best ""
      foreach {nx ny} [list $x0 $y $x1 $y $x $y0 $x $y1] {
        if {$nx < [$core xMin] || $nx > [$core xMax] - $w || $ny < [$core yMin] || $ny > [$core yMax] - $h} continue
        set d [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $nx $ny] }
      }
      if {$best ne ""} { lassign $best d x y }
    }
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  if {$moved} { puts "load: $moved cells moved into the rows before legalization" }
}
