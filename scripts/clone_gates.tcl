# ============================================================================
# clone_gates.tcl : the top's clk gates cloned by tile column
# ============================================================================
# Sourced by the top's placement stage after scripts/place_gates.tcl, on the
# global placement. In release 1.2 each of the top's four clk gates drove
# one tree over its whole unit: u_icg_feed's registers spread over the
# 500 um row and climbed the channels, its latest leaf hung 127 um from its
# driver, and one net's global route over tiles 5 and 6 decided the
# insertion between 548.5 and 624.9 ps (runs/release_1_2.rst, section 2).
# Here every gate of clk is split by where its registers lie:
#
#   column t   registers in the band, nearest tile t's clock pin: a copy
#              at the trunk's tap under tile t (scripts/clock_trunk.tcl)
#   channel k  registers in the channel between tiles k and k+1, more than
#              north_above um over the tiles' south edge: a copy at their
#              centre, fed by a branch up the channel
#   macro t    SRAM clock pins nearest tile t's clock pin: a copy at the
#              tap under tile t
#
# A group of fewer than min_group registers joins the nearest group of the
# same gate. A group of more than max_group registers is halved across its
# longer side until none is larger: on the first trial u_seq's copy under
# tile 3 drove 1,008 registers through a tree four levels deep, whose
# leaves spread from 437 to 492 ps on the placement estimate while the
# copies of 100 to 300 registers spread under 15 ps. Every part stands at
# its column's tap. The largest group keeps the original instance. A copy reads
# the same enable and test enable, so every copy passes the same edges: the
# function is unchanged, and sign-off's equivalence proves clock gates as
# enables. The trunk script later finds the copies by query.
#
# Globals written:
#   clone_report   one line a gate group

set clone_min_group  8
# Every copy, the original included, is an ICGx4. A copy stands at its tap
# and drives the wire down to its local tree: on the fourth trial an ICGx1
# drove 12.7 fF there with 198 ps of slew and 96 ps of delay at SS.
set clone_master ICGx4_ASAP7_75t_R
set clone_max_group  300
set clone_north_above 20.0

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set clone_report {}

proc clone_um {value} { return [expr {double($value) / $::dbu}] }

# Tile clock pins, west to east, and the trunk line 4 um under them (the
# same rule as scripts/clock_trunk.tcl)
set clone_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tiac_tile"} continue
  lassign [[$inst findITerm clk] getAvgXY] found x y
  if {!$found} { error "clone_gates: no location for [$inst getName]/clk" }
  lappend clone_tiles [list [clone_um $x] [clone_um $y] [clone_um [[$inst getBBox] yMin]]]
}
if {[llength $clone_tiles] != 8} { error "clone_gates: [llength $clone_tiles] tiles found, 8 expected" }
set clone_tiles [lsort -real -index 0 $clone_tiles]
set clone_pin_x   [lmap tile $clone_tiles {lindex $tile 0}]
set clone_pin_y   [lindex $clone_tiles 0 1]
set clone_south   [lindex $clone_tiles 0 2]
set clone_trunk_y [expr {floor(($clone_pin_y - 4.0) / 0.27) * 0.27}]

# Column of a point: the nearest tile clock pin in x. Channel of a point:
# the nearest channel middle, halfway between two tile pins.
proc clone_column {x} {
  set best 0
  for {set t 1} {$t < 8} {incr t} {
    if {abs($x - [lindex $::clone_pin_x $t]) < abs($x - [lindex $::clone_pin_x $best])} { set best $t }
  }
  return $best
}
proc clone_channel {x} {
  set best 0
  for {set k 1} {$k < 7} {incr k} {
    set mid  [expr {([lindex $::clone_pin_x $k] + [lindex $::clone_pin_x [expr {$k + 1}]]) / 2.0}]
    set prev [expr {([lindex $::clone_pin_x $best] + [lindex $::clone_pin_x [expr {$best + 1}]]) / 2.0}]
    if {abs($x - $mid) < abs($x - $prev)} { set best $k }
  }
  return $best
}

# The clk gates: ICG cells whose CLK is on the clk port's net
set clk_net [[$block findBTerm clk] getNet]
set clone_gates {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend clone_gates $inst }
}
if {![llength $clone_gates]} { error "clone_gates: no clock gate on clk" }

foreach gate $clone_gates {
  set name [$gate getName]
  set gated [[$gate findITerm GCLK] getNet]
  # Group the loads: c<t> for the band, n<k> for a channel's north end
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set x [clone_um $x]
    set y [clone_um $y]
    if {[[$iterm getInst] isBlock]} {
      # A macro's clock pin (an SRAM) gets a copy of its own: on a copy
      # that also drove registers, the tree builder made one tree for the
      # SRAMs and one for the registers, and the registers' tree came
      # 124 ps later than the rest on the second trial
      set key m[clone_column $x]
    } elseif {$y > $clone_south + $clone_north_above} {
      set key n[clone_channel $x]
    } else {
      set key c[clone_column $x]
    }
    dict lappend groups $key $iterm
  }
  # Centres of the groups
  set centres [dict create]
  dict for {key iterms} $groups {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    dict set centres $key [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
  }
  # Small groups join the nearest larger group of the gate, smallest first
  set order [lsort -command {apply {{a b} {
    expr {[llength [dict get $::clone_groups_now $a]] - [llength [dict get $::clone_groups_now $b]]}
  }}} [dict keys [set ::clone_groups_now $groups]]]
  foreach key $order {
    set size [llength [dict get $groups $key]]
    if {$size >= $clone_min_group || [dict size $groups] == 1 || [string index $key 0] eq "m"} continue
    lassign [dict get $centres $key] x0 y0
    set best ""
    dict for {other iterms} $groups {
      if {$other eq $key || [llength $iterms] < $clone_min_group || [string index $other 0] eq "m"} continue
      lassign [dict get $centres $other] x1 y1
      set d [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $other] }
    }
    if {$best eq ""} continue
    set into [lindex $best 1]
    dict set groups $into [concat [dict get $groups $into] [dict get $groups $key]]
    dict unset groups $key
    set ::clone_groups_now $groups
  }
  # Large groups are halved across their longer side, at the median
  set pending [dict keys $groups]
  while {[llength $pending]} {
    set key [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set iterms [dict get $groups $key]
    if {[llength $iterms] <= $clone_max_group} continue
    set points {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set low  [lmap p [lrange $points 0 [expr {$half - 1}]] {lindex $p 0}]
    set high [lmap p [lrange $points $half end] {lindex $p 0}]
    dict unset groups $key
    foreach part [list $low $high] suffix {a b} {
      dict set groups $key$suffix $part
      set sx 0.0
      set sy 0.0
      foreach iterm $part {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      dict set centres $key$suffix [list [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]]
      lappend pending $key$suffix
    }
  }
  set ::clone_groups_now $groups

  # The largest group keeps the original
  set keys [lsort -command {apply {{a b} {
    expr {[llength [dict get $::clone_groups_now $b]] - [llength [dict get $::clone_groups_now $a]]}
  }}} [dict keys $groups]]
  set enable [[$gate findITerm ENA] getNet]
  set test   [[$gate findITerm SE] getNet]
  # A free gate's enable is lifted to an undriven net while the flow works
  # on timing (flow/load.tcl); a copy gets a lifted net of its own and is
  # restored to the same tie before routing.
  set lifted_tie ""
  foreach entry $::lifted_ties {
    if {[lindex $entry 0] eq $gate} { set lifted_tie [lindex $entry 1] }
  }
  set master [[ord::get_db] findMaster $clone_master]
  if {$master eq "NULL"} { error "clone_gates: no master $clone_master" }
  foreach key $keys {
    set iterms [dict get $groups $key]
    if {$key eq [lindex $keys 0]} {
      set inst $gate
      $inst swapMaster $master
    } else {
      set inst [odb::dbInst_create $block $master "${name}_$key"]
      [$inst findITerm CLK] connect $clk_net
      if {$lifted_tie ne ""} {
        set own [odb::dbNet_create $block "${name}_${key}_lifted_enable"]
        [$inst findITerm ENA] connect $own
        lappend ::lifted_ties [list $inst $lifted_tie]
      } else {
        [$inst findITerm ENA] connect $enable
      }
      [$inst findITerm SE] connect $test
      set out [odb::dbNet_create $block "${name}_${key}_gclk"]
      $out setSigType CLOCK
      [$inst findITerm GCLK] connect $out
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
      }
    }
    # A column's copy stands at the tap under its tile; a channel's at the
    # centre of its registers
    if {[string index $key 0] in {c m}} {
      regexp {^[cm]([0-9]+)} $key -> t
      set x [lindex $clone_pin_x $t]
      set y [expr {$clone_trunk_y - 1.0}]
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
    } else {
      lassign [dict get $centres $key] x y
      set x [expr {round($x)}]
      set y [expr {round($y)}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend clone_report [format "%-24s %-4s %5d loads at (%.1f, %.1f) um" \
      [$inst getName] $key [llength $iterms] [clone_um $x] [clone_um $y]]
  }
}
foreach line $clone_report { puts "clone_gates: $line" }
puts "clone_gates: [llength $clone_report] gates of clk after cloning ([llength $clone_gates] before)"
