# ============================================================================
# spare_cells.tcl : spare gate groups for metal-only changes
# ============================================================================
# Sourced by flow/place.tcl after global placement, scan stitching and the
# clock-gate moves, before repair; place_spare_cells adds the groups and
# the following detailed placement legalizes them. doc/plan.rst, section 6,
# lists the groups and the patches that size the top's pools.

# Group content: kind, master, count, input tie (0 TIELO, 1 TIEHI).
# Gates are RVT, the flavour of most of the design's logic cells and the
# lowest-leakage one; no SLVT, since the finishing stage swaps SLVT cells
# to RVT, which a dont_touch cell refuses (ODB-0368), and SLVT counts
# against the specification's share. Sizes are the smallest that synthesis
# and repair use (the x1p and xp cells are on the flow's dont-use list);
# XOR2x2 is narrower than XOR2x1 in this kit. The flop is the design's scan
# flop (scripts/scan_swap.tcl), SDFHx1 in LVT, the flavour that synthesis
# gives every flop. The kit has no MUX2: the second INV is the select
# inverter of an AO22 mux.
# Inputs are tied where the series stack is off (NAND and AND-OR kinds low,
# NOR and OR-AND kinds high), the state of least leakage; the flop's clock,
# data, scan input and scan enable are tied low.
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_R  1 0
  nor2  NOR2x1_ASAP7_75t_R   1 1
  and2  AND2x2_ASAP7_75t_R   1 0
  or2   OR2x2_ASAP7_75t_R    1 1
  inv   INVx1_ASAP7_75t_R    2 1
  buf   BUFx2_ASAP7_75t_R    1 1
  ao22  AO22x1_ASAP7_75t_R   1 0
  aoi21 AOI21x1_ASAP7_75t_R  1 0
  oai21 OAI21x1_ASAP7_75t_R  1 1
  xor2  XOR2x2_ASAP7_75t_R   1 1
  dff   SDFHx1_ASAP7_75t_L   1 0
}
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low  TIELOx1_ASAP7_75t_L

# Every register must have a group within 30 um (Manhattan). The grids are
# drawn for 26 um, so that moves out of a macro's halo and legalization
# stay inside the limit.
set spare_reach 26.0
# The share of the level's cells that spares must reach
set spare_share 0.01
# Macro halo, where the rows stop (cut_rows in flow/tiac_top/floorplan.tcl)
set spare_halo 2.0
# A group's cells stand in rows of at most this width, in um
set spare_row_width 3.0
# The tile keeps 58% +- 1 point with its spares: groups are added only
# while the placed utilization stays at or under this figure, in %
set spare_tile_ceiling 58.9

# The top's pools, at the placed centroid of each unit: twice the gates of
# the drafted patches for doc/interface.rst findings F-1 (u_ring), F-2
# (u_seq) and F-3 (gates between u_ctl's link_idle and u_seq's commit
# request, pooled at u_ctl), as doc/plan.rst section 6.3 derives them. Each pool is cut into sub-groups
# of at most 12 cells, each with its own ties.
set spare_pools {
  u_ring ring {dff 2 ao22 66 inv 6 and2 2 nor2 6 or2 4 nand2 2}
  u_seq  seq  {and2 60 inv 2}
  u_ctl  ctl  {and2 2 nor2 4 aoi21 2}
}

# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------
# Boxes of the macros with their halo, in dbu
proc spare_keepouts {} {
  global spare_halo
  set block [ord::get_db_block]
  set halo  [expr {int($spare_halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# A cluster of half width hw and half height hh centred at x y, moved into
# the core and out of every keep-out to the nearest free side (dbu)
proc spare_free_centre {x y hw hh} {
  set core [[ord::get_db_block] getCoreArea]
  for {set pass 0} {$pass < 4} {incr pass} {
    set x [expr {max([$core xMin] + $hw, min($x, [$core xMax] - $hw))}]
    set y [expr {max([$core yMin] + $hh, min($y, [$core yMax] - $hh))}]
    set moved 0
    foreach box [spare_keepouts] {
      lassign $box x0 y0 x1 y1
      if {$x + $hw <= $x0 || $x - $hw >= $x1 || $y + $hh <= $y0 || $y - $hh >= $y1} continue
      set best ""
      foreach {nx ny} [list [expr {$x0 - $hw}] $y [expr {$x1 + $hw}] $y $x [expr {$y0 - $hh}] $x [expr {$y1 + $hh}]] {
        if {$nx - $hw < [$core xMin] || $nx + $hw > [$core xMax] || $ny - $hh < [$core yMin] || $ny + $hh > [$core yMax]} continue
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
      }
      if {$best ne ""} {
        lassign $best distance x y
        set moved 1
      }
    }
    if {!$moved} break
  }
  return [list $x $y]
}

# Rows and columns of a grid over a w x h region (um) with at least count
# places, each place within reach of every point of its cell; the fewest
# places, then the shortest reach
proc spare_grid {w h count} {
  global spare_reach
  set best ""
  for {set rows 1} {$rows <= 40} {incr rows} {
    for {set cols 1} {$cols <= 40} {incr cols} {
      set places [expr {$rows * $cols}]
      if {$places < $count} continue
      set reach [expr {$w / (2.0 * $cols) + $h / (2.0 * $rows)}]
      if {$reach > $spare_reach} continue
      if {$best eq "" || $places < [lindex $best 0] ||
          ($places == [lindex $best 0] && $reach < [lindex $best 3])} {
        set best [list $places $rows $cols $reach]
      }
    }
  }
  if {$best eq ""} { error "spare_cells: no grid of $count places covers $w x $h um" }
  return [lrange $best 1 3]
}

# ----------------------------------------------------------------------------
# One group
# ----------------------------------------------------------------------------
# Master and input tie of a kind
proc spare_kind {kind} {
  global spare_kinds
  foreach {name master count tie} $spare_kinds {
    if {$name eq $kind} { return [list $master $tie] }
  }
  error "spare_cells: unknown kind $kind"
}

# Creates a group's ties and cells named spare_LABEL_KIND_N around x y
# (dbu), inputs tied, and returns its instances. content is a list of kind
# and count.
proc spare_group {label content x y} {
  global spare_tie_high spare_tie_low spare_row_width
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]

  # Ties: one of each, on nets of their own
  set ties {}
  foreach {value master pin} [list 0 $spare_tie_low L 1 $spare_tie_high H] {
    set tie [odb::dbInst_create $block [$db findMaster $master] "spare_${label}_tie[expr {$value ? "hi" : "lo"}]"]
    set net [odb::dbNet_create $block "spare_${label}_tie[expr {$value ? "hi" : "lo"}]_net"]
    [$tie findITerm $pin] connect $net
    dict set tie_nets $value $net
    lappend ties $tie
  }

  # Cells, every input on its kind's tie
  set cells {}
  foreach {kind count} $content {
    lassign [spare_kind $kind] master_name tie
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare_cells: no master $master_name" }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master "spare_${label}_${kind}_$n"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [dict get $tie_nets $tie] }
      }
      lappend cells $inst
    }
  }

  # Rows of at most spare_row_width, centred on x y, on the site grid
  set all   [concat $ties $cells]
  set row   [lindex [$block getRows] 0]
  set site  [[$row getSite] getWidth]
  set high  [[$row getSite] getHeight]
  set limit [expr {int($spare_row_width * $dbu)}]
  set lines {}
  set line {}
  set width 0
  foreach inst $all {
    set w [[$inst getMaster] getWidth]
    if {$width + $w > $limit && [llength $line]} {
      lappend lines $line
      set line {}
      set width 0
    }
    lappend line $inst
    incr width $w
  }
  lappend lines $line
  set hw [expr {$limit / 2}]
  set hh [expr {[llength $lines] * $high / 2}]
  lassign [spare_free_centre $x $y $hw $hh] x y
  set core [$block getCoreArea]
  set orients [dict create]
  foreach row [$block getRows] { dict set orients [[$row getBBox] yMin] [$row getOrient] }
  set y0 [expr {[$core yMin] + (($y - $hh - [$core yMin]) / $high) * $high}]
  foreach line $lines {
    set x0 [expr {[$core xMin] + (($x - $hw - [$core xMin]) / $site) * $site}]
    foreach inst $line {
      if {[dict exists $orients $y0]} { $inst setOrient [dict get $orients $y0] }
      $inst setLocation $x0 $y0
      $inst setPlacementStatus PLACED
      incr x0 [[$inst getMaster] getWidth]
    }
    incr y0 $high
  }
  return [list $ties $cells]
}

# Group content of a grid group
proc spare_standard_content {} {
  global spare_kinds
  set content {}
  foreach {kind master count tie} $spare_kinds { lappend content $kind $count }
  return $content
}

# Area of a group in um2, ties included
proc spare_group_area {content} {
  global spare_tie_high spare_tie_low
  set db   [ord::get_db]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  set masters [list $spare_tie_high $spare_tie_low]
  foreach {kind count} $content {
    set master [lindex [spare_kind $kind] 0]
    for {set n 0} {$n < $count} {incr n} { lappend masters $master }
  }
  foreach name $masters {
    set master [$db findMaster $name]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Standard cells of the block, as checks/utilization.tcl counts them (no
# taps, fill or decap): count and area in um2
proc spare_cell_totals {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(DECAP|FILLER)} [$master getName]]} continue
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list $count $area]
}

# Registers of the design: flops and latches that are no spares
proc spare_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
proc place_spare_cells {} {
  global level spare_share spare_halo spare_reach spare_tile_ceiling spare_pools
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set core    [$block getCoreArea]
  set content [spare_standard_content]
  set cells_per_group 0
  foreach {kind count} $content { incr cells_per_group $count }
  set group_area [spare_group_area $content]
  lassign [spare_cell_totals] design_cells design_area

  set places {}
  if {$level eq "tiac_tile"} {
    # Grid over the core, as many groups as the share asks (spares over
    # all cells, ties included) and the utilization band allows
    set needed 1
    while {$cells_per_group * $needed < $spare_share * ($design_cells + ($cells_per_group + 2) * $needed)} {
      incr needed
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set room [expr {int(floor(($spare_tile_ceiling / 100.0 * $core_area - $design_area) / $group_area))}]
    set count [expr {min($needed, $room)}]
    while {1} {
      lassign [spare_grid [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $count] rows cols reach
      if {$rows * $cols <= $room || $count <= 1} break
      incr count -1
    }
    if {$rows * $cols > $room} { error "spare_cells: no grid of groups fits under $spare_tile_ceiling%" }
    if {$rows * $cols < $needed} {
      puts "spare_cells: the utilization band holds: [expr {$rows * $cols}] groups fit under $spare_tile_ceiling%, $needed would reach the share"
    }
    set index 0
    for {set r 0} {$r < $rows} {incr r} {
      for {set c 0} {$c < $cols} {incr c} {
        set x [expr {[$core xMin] + int(($c + 0.5) * [$core dx] / $cols)}]
        set y [expr {[$core yMin] + int(($r + 0.5) * [$core dy] / $rows)}]
        lappend places [list [format g%02d $index] $content $x $y]
        incr index
      }
    }
    puts [format "spare_cells: tile grid %d x %d, reach %.1f um" $cols $rows $reach]
  } else {
    set tiles {}
    foreach inst [$block getInsts] {
      if {[$inst isBlock] && [[$inst getMaster] getName] eq "tiac_tile"} { lappend tiles $inst }
    }
    if {![llength $tiles]} { error "spare_cells: no tile in $level" }
    set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]

    # Channels between tiles where registers stand: groups along the span
    # of those registers, each within reach of its part of the span
    set halo [expr {int($spare_halo * $dbu)}]
    set registers [spare_registers]
    for {set t 0} {$t < [llength $tiles] - 1} {incr t} {
      set x0 [expr {[[[lindex $tiles $t] getBBox] xMax] + $halo}]
      set x1 [expr {[[[lindex $tiles [expr {$t + 1}]] getBBox] xMin] - $halo}]
      set y0 [[[lindex $tiles $t] getBBox] yMin]
      set y1 [[[lindex $tiles $t] getBBox] yMax]
      set low ""
      set high ""
      foreach inst $registers {
        lassign [$inst getLocation] x y
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        if {$low eq "" || $y < $low} { set low $y }
        if {$high eq "" || $y > $high} { set high $y }
      }
      if {$low eq ""} continue
      set span   [expr {2 * ($spare_reach * $dbu - ($x1 - $x0) / 2)}]
      set pieces [expr {max(1, int(ceil(double($high - $low) / $span)))}]
      for {set k 0} {$k < $pieces} {incr k} {
        set y [expr {$low + int(($k + 0.5) * ($high - $low) / $pieces)}]
        lappend places [list "h$t$k" $content [expr {($x0 + $x1) / 2}] $y]
      }
      puts [format "spare_cells: channel %d, registers from y %.1f to %.1f um, %d groups" \
        $t [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] $pieces]
    }

    # Pools at the units' placed centroids, in sub-groups of 12 cells
    foreach {unit label pool} $spare_pools {
      set sum_x 0
      set sum_y 0
      set members 0
      foreach inst [$block getInsts] {
        if {![string match "$unit/*" [$inst getName]]} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr members
      }
      if {$members == 0} { error "spare_cells: no cell of $unit" }
      set cx [expr {$sum_x / $members}]
      set cy [expr {$sum_y / $members}]
      set kinds {}
      foreach {kind count} $pool {
        for {set n 0} {$n < $count} {incr n} { lappend kinds $kind }
      }
      set piece 0
      for {set first 0} {$first < [llength $kinds]} {incr first 12} {
        set sub {}
        foreach kind [lrange $kinds $first [expr {$first + 11}]] { dict incr sub $kind }
        # Sub-groups stack north and south of the centroid
        set step [expr {($piece + 1) / 2 * ($piece % 2 ? 1 : -1)}]
        lappend places [list "$label$piece" $sub $cx [expr {$cy + $step * int(1.2 * $dbu)}]]
        incr piece
      }
      puts [format "spare_cells: pool of %s at %.1f %.1f um, %d cells in %d sub-groups" \
        $unit [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $kinds] $piece]
    }

    # Band below the tiles: a grid over its whole width, with the groups
    # that the share still needs
    set spares 0
    foreach place $places {
      foreach {kind count} [lindex $place 1] { incr spares $count }
    }
    set groups [llength $places]
    set count 1
    while {$spares + $cells_per_group * $count < $spare_share * ($design_cells + $spares
             + $cells_per_group * $count + 2 * ($groups + $count))} {
      incr count
    }
    set band_top [[[lindex $tiles 0] getBBox] yMin]
    foreach tile $tiles { set band_top [expr {min($band_top, [[$tile getBBox] yMin])}] }
    set band_h [expr {double($band_top - [$core yMin]) / $dbu}]
    lassign [spare_grid [expr {[$core dx] / double($dbu)}] $band_h $count] rows cols reach
    set index 0
    for {set r 0} {$r < $rows} {incr r} {
      for {set c 0} {$c < $cols} {incr c} {
        set x [expr {[$core xMin] + int(($c + 0.5) * [$core dx] / $cols)}]
        set y [expr {[$core yMin] + int(($r + 0.5) * ($band_top - [$core yMin]) / $rows)}]
        lappend places [list [format b%02d $index] $content $x $y]
        incr index
      }
    }
    puts [format "spare_cells: band grid %d x %d, reach %.1f um" $cols $rows $reach]
  }

  # Build the groups
  set gates {}
  set flops {}
  set ties  {}
  foreach place $places {
    lassign $place label group_content x y
    lassign [spare_group $label $group_content $x $y] group_ties cells
    set ties [concat $ties $group_ties]
    foreach inst $cells {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      } else {
        lappend gates $inst
      }
    }
  }

  # Supplies first: global_connect skips a dont_touch cell (ODB-0383).
  # Gates are dont_touch, so repair and the ECO neither resize nor remove
  # them; an ECO that uses one clears it first, since a dont_touch cell
  # refuses to connect or disconnect a pin (ODB-0369, ODB-0370). The
  # flops stay free: a dont_touch flop stops the tree builder.
  global_connect
  foreach inst $gates { $inst setDoNotTouch 1 }

  set spares [expr {[llength $gates] + [llength $flops]}]
  set total  [expr {$design_cells + $spares + [llength $ties]}]
  puts [format "spare_cells: %d groups, %d spares (%d gates, %d flops) and %d ties, %.2f%% of %d cells" \
    [llength $places] $spares [llength $gates] [llength $flops] [llength $ties] \
    [expr {100.0 * $spares / $total}] $total]
}
