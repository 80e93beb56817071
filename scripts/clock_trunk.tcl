# ============================================================================
# clock_trunk.tcl : the top's clk trunk, an H-tree to the tiles' clock pins
# ============================================================================
# Sourced by the tree stage at the top, on the legal placement, before
# clock_tree_synthesis. The tree builder's own trunk (runs top_4 and top_5)
# reached the eight tiles' clock pins 93 ps apart once routed, and left
# wire-only levels inside its H-tree that the router wired as ordinary
# Steiner trees. This script builds the trunk instead:
#
#   clk port -> root buffer beside the port
#     -> centre buffer on the trunk line (the middle of the die)
#       -> east and west: a repeater halfway, then one node a half row
#          (four tiles) -> two nodes a tile pair -> two tile clock pins
#            -> a column tap beside each tile pin -> the clk gates of
#               that tile's column (scripts/clone_gates.tcl)
#              -> a channel branch at the foot of the channel east of
#                 the tile -> a repeater halfway up the channel -> the
#                 gates at the channel's north end
#
# Every node sits at the midpoint of the pins it serves, so that each tile
# pin is reached through the same buffers and the same wire length. The
# trunk line runs a few microns under the tiles' south edge, where their
# clock pins are. Nodes are placed on the trunk line and legalised by the
# stage's detailed placement. The pins are found by query: the tiles by
# master, the gates by master and clock.
#
# Sinks of the port other than tiles and gates (ungated registers) move to
# a net of their own behind a buffer from the root; the tree builder gets
# that net, the gates' output nets and ring_clk's nets by -clk_nets.
#
# Globals written:
#   trunk_cts_nets   nets left to the tree builder
#   trunk_nets       the trunk's own nets (non-default rule)

set trunk_cell   BUFx12f_ASAP7_75t_L
set trunk_clock  clk
set trunk_below  4.0
set trunk_repeat 70.0
# A column tap drives up to 16 gate clock pins beside it and 32 um to a
# channel branch; a BUFx4 there put the column's gates 20 to 60 ps late
# on the second trial. A channel branch drives about 110 um of wire up
# its channel.
set trunk_tap_cell  BUFx12f_ASAP7_75t_L
set trunk_chan_cell BUFx12f_ASAP7_75t_L
set trunk_tap_below 1.0

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_nets {}
set trunk_index 0

proc trunk_um {value} { return [expr {double($value) / $::dbu}] }

# A buffer at (x, y) um, input on in_net, output on a new net
proc trunk_buffer {name x y in_net {cell ""}} {
  global block trunk_cell dbu trunk_nets
  if {$cell eq ""} { set cell $trunk_cell }
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out
  lappend trunk_nets $out
  return $out
}

# ----------------------------------------------------------------------------
# Sinks of the clock port
# ----------------------------------------------------------------------------
set port [$block findBTerm $trunk_clock]
if {$port eq "NULL"} { error "clock_trunk: no port $trunk_clock" }
set port_net [$port getNet]
set tile_pins {}
set gate_pins {}
set other_pins {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "tiac_tile"} {
    lappend tile_pins $iterm
  } elseif {[string match ICG* $master]} {
    lappend gate_pins $iterm
  } else {
    lappend other_pins $iterm
  }
}
puts "clock_trunk: [llength $tile_pins] tile pins, [llength $gate_pins] gates, [llength $other_pins] other sinks"
if {[llength $tile_pins] != 8} { error "clock_trunk: expected 8 tile clock pins" }

proc trunk_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "clock_trunk: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [list [trunk_um $x] [trunk_um $y]]
}

# Tile pins west to east
set tile_pins [lsort -command {apply {{a b} {
  expr {[lindex [trunk_pin_xy $a] 0] < [lindex [trunk_pin_xy $b] 0] ? -1 : 1}
}}} $tile_pins]
set pin_y   [lindex [trunk_pin_xy [lindex $tile_pins 0]] 1]
set trunk_y [expr {floor(($pin_y - $trunk_below) / 0.27) * 0.27}]
lassign [trunk_pin_xy [lindex $tile_pins 0]] west_x
lassign [trunk_pin_xy [lindex $tile_pins end]] east_x
set centre_x [expr {($west_x + $east_x) / 2.0}]

# The clock pins sit at one offset in every tile, so the H-tree's nodes
# fall on the midpoints of equal spans; check that the spacing is uniform.
set pitch [expr {($east_x - $west_x) / 7.0}]
for {set t 0} {$t < 8} {incr t} {
  set x [lindex [trunk_pin_xy [lindex $tile_pins $t]] 0]
  if {abs($x - ($west_x + $t * $pitch)) > 0.5} {
    error "clock_trunk: tile pin $t at $x um is off the uniform pitch"
  }
}

# ----------------------------------------------------------------------------
# Root, centre and the H-tree
# ----------------------------------------------------------------------------
# The port's net keeps only the root buffer.
set box [[lindex [$port getBPins] 0] getBBox]
set port_x [trunk_um [expr {([$box xMin] + [$box xMax]) / 2}]]
set port_y [trunk_um [expr {([$box yMin] + [$box yMax]) / 2}]]
foreach iterm [concat $tile_pins $gate_pins $other_pins] { $iterm disconnect }
set root_net   [trunk_buffer trunk_root $port_x [expr {$port_y + 3.0}] $port_net]
set centre_net [trunk_buffer trunk_centre $centre_x $trunk_y $root_net]

# One side of the H-tree: from the centre to four tiles. The half-row node
# stands 2 tile pitches from the centre, with a repeater halfway, so that
# no buffer drives more than 70 um of trunk.
set tile_pair_net [dict create]
foreach side {west east} sign {-1 1} first {0 4} {
  set half_x [expr {$centre_x + $sign * 2.0 * $pitch}]
  set in_net $centre_net
  if {2.0 * $pitch > $trunk_repeat} {
    set in_net [trunk_buffer trunk_${side}_rep [expr {$centre_x + $sign * $pitch}] $trunk_y $in_net]
  }
  set half_net [trunk_buffer trunk_${side}_half $half_x $trunk_y $in_net]
  foreach pair {0 1} {
    set t0 [expr {$first + 2 * $pair}]
    set pair_x [expr {([lindex [trunk_pin_xy [lindex $tile_pins $t0]] 0] + \
                       [lindex [trunk_pin_xy [lindex $tile_pins [expr {$t0 + 1}]]] 0]) / 2.0}]
    set pair_net [trunk_buffer trunk_${side}_pair$pair $pair_x $trunk_y $half_net]
    foreach t [list $t0 [expr {$t0 + 1}]] {
      [lindex $tile_pins $t] connect $pair_net
      dict set tile_pair_net $t $pair_net
    }
  }
}

# ----------------------------------------------------------------------------
# Column taps and channel branches for the gates
# ----------------------------------------------------------------------------
# scripts/clone_gates.tcl split every clk gate by tile column and by
# channel. Each column gets a tap buffer beside its tile's clock pin, on
# the tile pair's net, so that the column's gates see the tile pin's
# arrival plus one small stage; each channel whose north end holds
# registers gets a branch buffer at the channel's foot, fed from the tap
# of the tile west of it, whose net climbs the channel to the gates there.
# In release 1.2 one feeder drove all four gates from the root and each
# gate's tree spanned the row (runs/release_1_2.rst, section 2).
set tile_south [trunk_um [[[[lindex $tile_pins 0] getInst] getBBox] yMin]]
set tap_gates     [dict create]
set channel_gates [dict create]
foreach iterm $gate_pins {
  lassign [trunk_pin_xy $iterm] x y
  if {$y > $tile_south} {
    # A channel's gate: the nearest channel middle
    set best 0
    for {set k 1} {$k < 7} {incr k} {
      set mid  [expr {$west_x + ($k + 0.5) * $pitch}]
      set prev [expr {$west_x + ($best + 0.5) * $pitch}]
      if {abs($x - $mid) < abs($x - $prev)} { set best $k }
    }
    dict lappend channel_gates $best $iterm
  } else {
    set t [expr {max(0, min(7, int(round(($x - $west_x) / $pitch))))}]
    dict lappend tap_gates $t $iterm
  }
}
if {![dict size $tap_gates] && ![dict size $channel_gates]} { error "clock_trunk: no clock gate on $trunk_clock" }

# A tap serves its column's gates and the branch of the channel east of it
set tap_nets [dict create]
for {set t 0} {$t < 8} {incr t} {
  if {![dict exists $tap_gates $t] && ![dict exists $channel_gates $t]} continue
  set x [expr {$west_x + $t * $pitch}]
  set net [trunk_buffer trunk_tap$t $x [expr {$trunk_y - $trunk_tap_below}] [dict get $tile_pair_net $t] $trunk_tap_cell]
  dict set tap_nets $t $net
  if {[dict exists $tap_gates $t]} {
    foreach iterm [dict get $tap_gates $t] { $iterm connect $net }
  }
}
# The branch climbs the channel in two stages: a buffer at the foot and
# a repeater halfway to the gates. One BUFx12f driving the whole 110 um
# left the channel gates' clock pins at 64.8 to 68.2 ps of slew at TT in
# trial clk_5 (sign-off's clock slew limit is 60 ps), and the ECO's slew
# pass reads only register clock pins.
dict for {k iterms} $channel_gates {
  set x [expr {$west_x + ($k + 0.5) * $pitch}]
  set net [trunk_buffer trunk_chan$k $x [expr {$trunk_y - $trunk_tap_below}] [dict get $tap_nets $k] $trunk_chan_cell]
  set gate_y 0.0
  foreach iterm $iterms {
    lassign [trunk_pin_xy $iterm] gx gy
    set gate_y [expr {$gate_y + $gy}]
  }
  set gate_y [expr {$gate_y / [llength $iterms]}]
  set mid_y [expr {floor(($trunk_y + $gate_y) / 2.0 / 0.27) * 0.27}]
  set net [trunk_buffer trunk_chanmid$k $x $mid_y $net $trunk_chan_cell]
  foreach iterm $iterms { $iterm connect $net }
}
# The tree builder moves a clock gate to the centre of its registers: on
# the third trial the copies under tile 2 left the tap for points up to
# 53 um away, and the tap's net, spread over them, took 60 ps. The gates
# are held FIRM through the tree builder (flow/cts.tcl sets them PLACED
# again for legalization).
set trunk_firm_gates {}
foreach iterm $gate_pins {
  set inst [$iterm getInst]
  $inst setPlacementStatus FIRM
  lappend trunk_firm_gates $inst
}
puts [format "clock_trunk: %d column taps, %d channel branches, %d gates" \
  [dict size $tap_nets] [dict size $channel_gates] [llength $gate_pins]]

set trunk_cts_nets {}
if {[llength $other_pins]} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $other_pins {
    lassign [trunk_pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $other_pins]
  set other_net [trunk_buffer trunk_ungated [expr {$sum_x / $count}] [expr {$sum_y / $count}] $root_net]
  foreach iterm $other_pins { $iterm connect $other_net }
  # This net is the tree builder's: it leaves the trunk's list
  set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $other_net]
  lappend trunk_cts_nets [$other_net getName]
}

# ----------------------------------------------------------------------------
# Nets left to the tree builder
# ----------------------------------------------------------------------------
# Every gate's output net (of both clocks), and ring_clk's port net, which
# feeds the ring's gate and its ungated registers
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} { lappend trunk_cts_nets [$net getName] }
}
set ring [$block findBTerm ring_clk]
if {$ring ne "NULL" && [$ring getNet] ne "NULL"} { lappend trunk_cts_nets [[$ring getNet] getName] }

puts [format "clock_trunk: trunk line at y %.2f um, tile pitch %.2f um, centre x %.2f um, %d trunk nets" \
  $trunk_y $pitch $centre_x [llength $trunk_nets]]
puts "clock_trunk: nets for the tree builder: $trunk_cts_nets"
