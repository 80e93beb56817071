# ============================================================================
# clock_over_tiles.tcl : clock wire over the tiles of a routed top
# ============================================================================
# Environment: ODB (a routed database of the top: route.odb, eco.odb or
# final.odb), TRUNK_NETS (optional, glob patterns of the trunk's nets;
# default the H-tree's nets from the root to the tile pairs, as
# scripts/clock_trunk.tcl names them; its column taps and channel
# branches, also named trunk_*, are not exempt),
# TILE_MASTER (optional, default tiac_tile), MIN_BOX_UM (optional, default
# 20). Reads the database only; no Liberty, no timing.
#
# Clock nets are the nets of signal type CLOCK and every net reached from
# the clk and ring_clk ports through a cell with one input and one output
# signal pin (the kit's buffers and inverters) or through an ICG's CLK pin.
# A net found by the trace alone is counted as a clock net and listed.
# The trunk's nets are those that match TRUNK_NETS, and those that carry
# the boolean property tiac_trunk set to 1, so a trunk script that names
# its nets otherwise can mark them instead
# (odb::dbBoolProperty_create $net tiac_trunk 1).
#
# Each net's routed length is the centre-line length of its dbWire
# segments, by layer; its wire over the tiles is the part of those centre
# lines inside a tile instance's outline; its box is the half perimeter of
# its pins' centres. The worst ratio of routed length to box is taken over
# nets whose box is at least MIN_BOX_UM. The result is FAIL when a clock net
# other than the trunk's has wire over a tile, and when the database cannot
# be read, holds no tile or no clock net, or a clock net with pins on two
# places has no routed wire.

proc finish {verdict text} {
  puts "CHECK clock_over_tiles $verdict $text"
  if {$verdict ne "PASS"} { exit 1 }
  exit 0
}

# ----------------------------------------------------------------------------
# Database and settings
# ----------------------------------------------------------------------------
if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
  finish FAIL "no database: set ODB to a routed database of the top"
}
set odb_file $::env(ODB)
if {[catch {read_db $odb_file} error]} {
  finish FAIL "cannot read $odb_file: $error"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { finish FAIL "$odb_file holds no block" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set trunk_patterns {trunk_root_net trunk_centre_net trunk_*_rep_net trunk_*_half_net trunk_*_pair?_net}
if {[info exists ::env(TRUNK_NETS)] && $::env(TRUNK_NETS) ne ""} {
  set trunk_patterns $::env(TRUNK_NETS)
}
set tile_master tiac_tile
if {[info exists ::env(TILE_MASTER)] && $::env(TILE_MASTER) ne ""} {
  set tile_master $::env(TILE_MASTER)
}
set min_box_um 20.0
if {[info exists ::env(MIN_BOX_UM)] && $::env(MIN_BOX_UM) ne ""} {
  set min_box_um $::env(MIN_BOX_UM)
}

proc um {value} { return [expr {double($value) / $::dbu}] }

# Adds value to a dictionary entry that may not exist yet
proc add_to {dictionary_name key value} {
  upvar 1 $dictionary_name values
  if {[dict exists $values $key]} { set value [expr {[dict get $values $key] + $value}] }
  dict set values $key $value
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $tile_master || ![$master isBlock]} continue
  set box [$inst getBBox]
  lappend tiles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $tiles]} { finish FAIL "no instance of $tile_master in $odb_file" }

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------
# Signal pins of a master by direction
proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq $direction} { lappend pins [$mterm getName] }
  }
  return $pins
}

set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] $net }
}

set traced_only {}
set queue {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    finish FAIL "no clock port $port in $odb_file"
  }
  lappend queue [$bterm getNet]
}
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [$net getName]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  if {![dict exists $clock_nets $name]} {
    dict set clock_nets $name $net
    lappend traced_only $name
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set inputs  [signal_pins $master INPUT]
    set outputs [signal_pins $master OUTPUT]
    set pin [[$iterm getMTerm] getName]
    set follow ""
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
      set follow [lindex $outputs 0]
    } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      set follow GCLK
    }
    if {$follow eq ""} continue
    set out_net [[$inst findITerm $follow] getNet]
    if {$out_net ne "NULL"} { lappend queue $out_net }
  }
}
if {![dict size $clock_nets]} { finish FAIL "no clock net in $odb_file" }

proc is_trunk {net} {
  foreach pattern $::trunk_patterns {
    if {[string match $pattern [$net getName]]} { return 1 }
  }
  set property [odb::dbBoolProperty_find $net tiac_trunk]
  return [expr {$property ne "NULL" && [$property getValue]}]
}

# ----------------------------------------------------------------------------
# Wire of one net
# ----------------------------------------------------------------------------
# Centre line of a segment: along its longer side, shortened by half its
# width at each end, which is how the router extends a wire past its points
proc centre_line {box} {
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x1 - $x0 >= $y1 - $y0} {
    set half [expr {($y1 - $y0) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    return [list h [expr {$x0 + $half}] [expr {$x1 - $half}] $y]
  }
  set half [expr {($x1 - $x0) / 2.0}]
  set x [expr {($x0 + $x1) / 2.0}]
  return [list v [expr {$y0 + $half}] [expr {$y1 - $half}] $x]
}

# Length of a centre line inside a tile's outline, with the tiles crossed
proc over_tiles {line} {
  lassign $line way low high across
  set length 0.0
  set crossed {}
  foreach tile $::tiles {
    lassign $tile name tx0 ty0 tx1 ty1
    if {$way eq "h"} {
      if {$across <= $ty0 || $across >= $ty1} continue
      set inside [expr {min($high, $tx1) - max($low, $tx0)}]
    } else {
      if {$across <= $tx0 || $across >= $tx1} continue
      set inside [expr {min($high, $ty1) - max($low, $ty0)}]
    }
    if {$inside > 0} {
      set length [expr {$length + $inside}]
      lappend crossed $name
    }
  }
  return [list $length $crossed]
}

# Routed length by layer, wire over the tiles by layer, and tiles crossed
proc net_wire {net} {
  set routed [dict create]
  set over [dict create]
  set crossed {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return [list $routed $over $crossed] }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isSegment]} continue
      set layer [[$piece cget -layer] getName]
      set line [centre_line [$shape getBox]]
      lassign $line way low high
      add_to routed $layer [expr {$high - $low}]
      lassign [over_tiles $line] inside tiles_crossed
      if {$inside > 0} {
        add_to over $layer $inside
        foreach tile $tiles_crossed {
          if {$tile ni $crossed} { lappend crossed $tile }
        }
      }
    }
  }
  return [list $routed $over $crossed]
}

# Half perimeter of the pins' centres and the number of pin places
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return [list 0.0 [llength $xs]] }
  set places [llength [lsort -unique [lmap x $xs y $ys {list $x $y}]]]
  set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $box $places]
}

proc sum_of {values} {
  set total 0.0
  foreach value [dict values $values] { set total [expr {$total + $value}] }
  return $total
}

proc by_layer {values} {
  set text {}
  foreach layer [lsort [dict keys $values]] {
    lappend text [format "%s %.1f" $layer [um [dict get $values $layer]]]
  }
  return [join $text ", "]
}

# ----------------------------------------------------------------------------
# Every clock net
# ----------------------------------------------------------------------------
puts "clock_over_tiles: $odb_file, [dict size $clock_nets] clock nets\
  ([llength $traced_only] found by the trace alone), [llength $tiles] tiles of $tile_master,\
  trunk nets $trunk_patterns or property tiac_trunk"
foreach name $traced_only {
  puts "clock_over_tiles: traced, not of type CLOCK: $name"
}

set total_routed [dict create]
set total_over 0.0
set trunk_over 0.0
set offenders {}
set unrouted {}
set worst_ratio 0.0
set worst_net ""
set worst_text ""
puts [format "%-34s %5s %9s %9s %9s %6s  %s" net trunk "routed um" "over um" "box um" ratio \
  "routed by layer | over the tiles by layer | tiles"]
foreach name [lsort [dict keys $clock_nets]] {
  set net [dict get $clock_nets $name]
  lassign [net_wire $net] routed over crossed
  lassign [pin_box $net] box places
  set length [sum_of $routed]
  set inside [sum_of $over]
  dict for {layer value} $routed { add_to total_routed $layer $value }
  if {$length == 0 && $places > 1} { lappend unrouted $name }
  set ratio [expr {$box > 0 ? $length / $box : 0.0}]
  if {[um $box] >= $min_box_um && $ratio > $worst_ratio} {
    set worst_ratio $ratio
    set worst_net $name
    set worst_text [format "%.1f um routed for a %.1f um box" [um $length] [um $box]]
  }
  if {$inside <= 0} continue
  set trunk [is_trunk $net]
  set total_over [expr {$total_over + $inside}]
  if {$trunk} {
    set trunk_over [expr {$trunk_over + $inside}]
  } else {
    lappend offenders $name
  }
  puts [format "%-34s %5s %9.1f %9.1f %9.1f %6.2f  %s | %s | %s" $name [expr {$trunk ? "yes" : "no"}] \
    [um $length] [um $inside] [um $box] $ratio [by_layer $routed] [by_layer $over] [join $crossed " "]]
}

# ----------------------------------------------------------------------------
# Summary and verdict
# ----------------------------------------------------------------------------
set all_routed [sum_of $total_routed]
puts ""
puts [format "clock nets                  %d" [dict size $clock_nets]]
puts [format "clock wire                  %.1f um (%s)" [um $all_routed] [by_layer $total_routed]]
puts [format "wire over tiles             %.1f um, trunk %.1f um, other nets %.1f um" \
  [um $total_over] [um $trunk_over] [um [expr {$total_over - $trunk_over}]]]
puts [format "nets over tiles, not trunk  %d" [llength $offenders]]
if {$worst_net ne ""} {
  puts [format "worst routed/box ratio      %.2f on %s, %s (boxes of %.0f um or more)" \
    $worst_ratio $worst_net $worst_text $min_box_um]
}

if {[llength $unrouted]} {
  finish FAIL "[llength $unrouted] clock nets have no routed wire, first [lindex $unrouted 0]"
}
if {[llength $offenders]} {
  finish FAIL [format "%d clock nets other than the trunk's run %.1f um over the tiles, first %s" \
    [llength $offenders] [um [expr {$total_over - $trunk_over}]] [lindex $offenders 0]]
}
finish PASS [format "no clock net but the trunk's over a tile; trunk %.1f um over the tiles" \
  [um $trunk_over]]
