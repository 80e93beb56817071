# ============================================================================
# eco_fn.tcl : metal-only functional ECO of the top (findings F-1 to F-3)
# ============================================================================
# Starts from the routed top of the base release ($BASE/final.odb) and
# writes the ECO's database, DEF, netlist, constraints and chain list in
# $BUILD. Every new function is a spare cell of scripts/spare_cells.tcl:
# no cell is added, removed, moved or resized. The patch is eco/rtl.patch;
# doc/plan.rst, section 6.3, lists its gates by kind and pool.
#
# The registers and nets are found by query on the base database. The base
# netlist has SDFHx1 scan flops: D carries the register's next state and QN
# its inverse. A changed register's old D net becomes an input of the
# patch's gate, which drives the register's D pin:
#
#   F-1 (u_ring, ring_clk)
#     skid_valid    spare flop, D = cap, QN = skid_n; clock from the nearest
#                   ring_clk leaf; on the ring_clk scan chain at its place
#     busy          NAND2(SEND_DATA_QN, skid_n)        SEND_DATA or skid
#     cap_n         NAND2(forward_word, busy)
#     cap           NOR2(cap_n, ring_rst), two copies  word into the skid
#     cap_b         INV(cap), two copies
#     response[i]   AO22(cap, ring_in_data[i], cap_b, D_old)
#     skid          INV(skid_n)
#     out_busy      OR2(SEND_DATA, skid), two copies
#     out_busy_b    AND2(SEND_DATA_QN, skid_n), two copies
#   The output register needs no new gate: each bit's D logic reads
#   SEND_DATA on two pins (the OA211's !SEND_DATA and the SEND_DATA term of
#   its C input, or the send OR2 of ring_out_valid), which move to out_busy
#   and out_busy_b, so that the register takes the response whenever the
#   output is busy.
#   F-2 (u_seq, clk), i = 16 to 45: holding[i]'s D is
#   OAI21(QN, load, INV(AND3(load, b, c))); the reset enters off the
#   critical load path (see the F-2 section)
#     data_i        b AND NOT rst_seq (or c, the input with more slack):
#                   AND2 or AO22 with rst_b = INV(rst_seq) in the spare's
#                   group, or NOR2(INV(b), rst_seq); NAND2 or XOR2 serve
#                   as the inverse and AOI21 or OAI21 as the NOR
#     load_k        load OR rst_seq on the OAI21's A2, one for each load
#                   copy on M1 to M4 (OR2, or NOR and inverse)
#     hold_q_i      QN OR rst_seq on A1, where the bit's load copy has
#                   wire above M4
#     hold_d_i      D_old AND NOT rst_seq on D, where QN has it too
#   F-3 (u_seq, clk)
#     quiet         NOR2(seq_start, rst_seq)
#     link_up       NOR2(commit_mode_QN, link_idle)   ring commit, link up
#     missed        AND2(quiet, link_up)
#     next_b        AOI21(missed, seq_commit_req, D_old)
#     commit_pending    NOR2(next_b, 0)
#   F-1's capture gates and AO22s come from the u_ring pool; F-3's gates
#   are the nearest free spares of their kind in any group; F-2's ANDs are
#   chosen by estimated loss of slack and its ORs by distance (see the
#   F-2 section).
#
# The one-hot bit of SEND_DATA is state[1] (Yosys's recoding of the node's
# state register); forward_word is the AND2 whose output enables both the
# forwarded header and the forwarded data word into the output register.
# These and the output bits' D logic are asserted below by structure, and
# sign-off's equiv and rtl checks prove the result against the patched RTL.
# No existing net that the ECO touches has wire above M4 (asserted).
#
# Routing (signoff help closing, ECO notes: the detailed router on a routed
# database rips up and reroutes its neighbours on every layer): the changed
# nets lose their wires in the edit pass. The route pass reads the edited
# database, types every other routed net's wire FIXED, which the router in
# its incremental mode leaves as it is, routes the changed nets on M1 to
# M4 alone, and types the held wires ROUTED again (the route pass below
# gives the trials behind this). The check pass runs the router's checker
# on the routed database in a session of its own. scripts/eco_route.sh
# repeats the route pass from the last routing, with the nets named in the
# last violations left free. The database keeps the design's hierarchy,
# which a DEF round trip would lose. The final pass writes the database,
# DEF, netlist and extraction.
#
#   PASS    reads                      writes
#   edit    $BASE/final.odb,           eco_edit.odb, eco_nets.txt,
#           $BASE/final.spef           scan_chains.txt,
#                                      reports/eco_fn_spares.txt
#   route   eco_edit.odb, eco_nets.txt eco_routed.odb, eco_free_nets.txt,
#           ECO_FREE, ECO_FROM         reports/eco_fn_drc.rpt
#   check   eco_routed.odb,            reports/eco_fn_check.rpt (the
#           eco_nets.txt,              router's checker, violations on a
#           eco_free_nets.txt          changed or rerouted net)
#   final   eco_routed.odb             final.odb, .def, .v, .sdc, .spef,
#                                      reports/eco_fn_setup.rpt, _hold.rpt
source [file dirname [info script]]/load.tcl
set pass      $::env(PASS)
set top_layer M4
file mkdir $build/reports

# The pieces of a routed net: {box LAYER X0 Y0 X1 Y1} for each wire
# segment and {via VIA X Y} for each via (a dbTechVia or dbVia)
proc net_items {wire} {
  set items {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set point [$piece cget -point]
        lappend items [list via $via [$point getX] [$point getY]]
      } else {
        set box [$shape getBox]
        lappend items [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $items
}

# The shapes of a routed net: layer and box of each wire segment, and of
# each via's rectangle on its layers
proc net_shapes {wire} {
  set shapes {}
  foreach item [net_items $wire] {
    if {[lindex $item 0] eq "box"} {
      lappend shapes [lrange $item 1 end]
      continue
    }
    lassign $item kind via x y
    foreach box [$via getBoxes] {
      lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $shapes
}

if {$pass eq "edit"} {
set base      $::env(BASE)

# The tree is built: the constraints propagate the clocks
set ::clock_tree_built 1
read_timing
read_db $base/final.odb
read_constraints
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]


# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Registers by their RTL name: the instance name without its escapes and
# Yosys's cell suffix ($_DFF_P_ and the like)
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regsub {\$_[A-Z0-9_]+_$} $name "" rtl_name]} {
    dict set registers $rtl_name $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} { error "eco_fn: no register $name" }
  return [dict get $registers $name]
}
proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco_fn: no net $name" }
  return $net
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_fn: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "eco_fn: [$inst getName]/$pin is not connected" }
  return $net
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc master_of {iterm} { return [[[$iterm getInst] getMaster] getName] }
proc inst_xy {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# The net ahead of a chain of buffers
proc buffer_root {net} {
  while {1} {
    set drv [driver $net]
    if {$drv eq "" || ![string match BUF* [master_of $drv]]} { return $net }
    set net [pin_net [$drv getInst] A]
  }
}

# F-2's registers (holding[45:16]) and their next-state logic, read before
# any edit, with the base's setup slack at SS (the base's extraction).
# Each register's D is
#   OAI21(A1 = QN, A2 = load, B = INV(AND3(A = load, B = b, C = c)))
#   = holding AND NOT load, OR load AND b AND c
# with load the word-0 read's load enable (buffered copies); this
# structure is asserted for every bit.
foreach corner [session_corners] {
  read_spef -corner $corner $base/final.spef
}
proc pin_slack {inst pin} {
  set sta_pin [get_pins "[$inst getName]/$pin"]
  if {[llength $sta_pin] != 1} { error "eco_fn: [$inst getName]/$pin is not one pin" }
  set slack [get_property $sta_pin slack_max]
  if {![string is double -strict $slack]} { error "eco_fn: no setup slack at [$inst getName]/$pin" }
  return $slack
}
set f2_bits {}
for {set i 16} {$i < 46} {incr i} {
  set reg [register u_seq/holding\[$i\]]
  set oai [[driver [pin_net $reg D]] getInst]
  if {![string match OAI21* [[$oai getMaster] getName]]} { error "eco_fn: holding\[$i\]'s D is not an OAI21" }
  if {[[pin_net $oai A1] getName] ne [[pin_net $reg QN] getName]} { error "eco_fn: holding\[$i\]'s OAI21 A1 is not its QN" }
  set inv [[driver [pin_net $oai B]] getInst]
  if {![string match INV* [[$inv getMaster] getName]]} { error "eco_fn: holding\[$i\]'s OAI21 B is not an inverter" }
  set and3 [[driver [pin_net $inv A]] getInst]
  if {![string match AND3* [[$and3 getMaster] getName]]} { error "eco_fn: holding\[$i\]'s data term is not an AND3" }
  if {[[buffer_root [pin_net $and3 A]] getName] ne [[buffer_root [pin_net $oai A2]] getName]} {
    error "eco_fn: holding\[$i\]'s AND3 A and OAI21 A2 are not one load enable"
  }
  # The data term's input with the larger slack takes the reset
  set slack_b [pin_slack $and3 B]
  set slack_c [pin_slack $and3 C]
  set data_pin [expr {$slack_b >= $slack_c ? "B" : "C"}]
  dict set f2_logic $i [dict create reg $reg oai $oai and3 $and3 data_pin $data_pin \
    data_slack [expr {max($slack_b, $slack_c)}] d_slack [pin_slack $reg D]]
}

# The copies of rst_seq behind the base's buffers, with each copy's
# arrival at SS at its driver's output, read before any edit (the ECO's
# own buffers are no copies: trial t29 chained four of them, 515 ps)
set rst_arrival [dict create]
set todo [list [net_named rst_seq]]
while {[llength $todo] > 0} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  set drv [driver $net]
  if {$drv eq ""} { error "eco_fn: the rst_seq copy [$net getName] has no driver" }
  set pin [get_pins "[[$drv getInst] getName]/[[$drv getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { error "eco_fn: no arrival at the rst_seq copy [$net getName]" }
  # A copy whose arrival is not a finite number is no candidate
  if {$arrival > -1e9 && $arrival < 1e9} {
    dict set rst_arrival [$net getName] $arrival
  } else {
    puts "eco_fn: rst_seq copy [$net getName] has no finite arrival ($arrival), left out"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [master_of $iterm]]} {
      lappend todo [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}


# The slacks and arrivals above are read with the clock gates' tied
# enables lifted (flow/load.tcl), as the final pass and sign-off time
# them: with the ties in place OpenSTA passes no clock edge through those
# gates, and the rst_seq copies read no arrival (-INF). The ties are
# restored before any edit, so that they stay as routed.
restore_gate_ties

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# The unused spares of a pool (name prefix) and master, the nearest to a
# point first. A used spare loses dont_touch and its input ties.
# Whether one of a spare's input nets has wire above M4 (cached by net)
set high_cache [dict create]
proc tie_high_wire {inst} {
  global high_cache
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $high_cache $name]} { dict set high_cache $name [high_wire $net] }
    if {[dict get $high_cache $name]} { return 1 }
  }
  return 0
}
# At most group_cap spares of one sub-group of the u_ring pool serve the
# patch, so that F-1's 23 gates spread over the pool's eight sub-groups
# (trial t8). The cap binds no other pool: on the band groups and the
# u_seq pool it sent F-2's AND2s up to 95 um from their registers (the
# edit of commit 43826b1), since a band group holds one AND2.
set used_spares {}
set group_use [dict create]
set group_cap 3
# The top grid's M5 straps (VDD and VSS pairs every 2.7 um) reach the M2
# rails by via stacks at every row, whose M3 and M4 pads take those
# tracks. Every router violation of trial t17 (10) and of trial t16 (9) lay
# within 0.5 um of such a strap pair, in the u_ring and u_seq pools: a
# spare whose box comes within strap_margin of an M5 strap is taken only
# when no other spare of its kind is left.
set strap_spans {}
foreach supply {VDD VSS} {
  foreach swire [[net_named $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M5"} continue
      lappend strap_spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $strap_spans] == 0} { error "eco_fn: no M5 strap found on VDD or VSS" }
set strap_margin [expr {int(0.1 * $dbu)}]
proc near_strap {inst} {
  global strap_spans strap_margin
  set box [$inst getBBox]
  foreach span $strap_spans {
    lassign $span x0 y0 x1 y1
    if {[$box xMax] > $x0 - $strap_margin && [$box xMin] < $x1 + $strap_margin &&
        [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
  }
  return 0
}
# A spare is taken in this order: the nearest one clear of the straps in a
# sub-group under its cap; then clear of the straps in any sub-group; then
# at a strap; first among the spares within spare_reach of the point, then
# among all. Each step past the first is noted in the log. Without the
# reach, trial t18 took gates of F-2 and F-3 up to 110 um from their
# registers, on clk.
set spare_reach [expr {30.0 * $dbu}]
proc take_spare {prefix master x y} {
  global used_spares group_use group_cap spare_reach
  set tiers [list "" "" "" "" "" ""]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "${prefix}*" [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $master} continue
    if {[$inst getName] in $used_spares} continue
    # A spare whose tie net reaches above M4 would move that wire
    if {[tie_high_wire $inst]} continue
    regexp {^(spare_[a-z]+[0-9]+)_} [$inst getName] -> label
    set capped [expr {[string match spare_ring* $label] && [dict exists $group_use $label] &&
                      [dict get $group_use $label] >= $group_cap}]
    if {[near_strap $inst]} {
      set tier 2
    } elseif {$capped} {
      set tier 1
    } else {
      set tier 0
    }
    lassign [inst_xy $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance > $spare_reach} { incr tier 3 }
    set best [lindex $tiers $tier]
    if {$best eq "" || $distance < [lindex $best 0]} { lset tiers $tier [list $distance $inst] }
  }
  set best ""
  foreach tier {0 1 2 3 4 5} note {"" "over its sub-group's cap" "at an M5 strap"
                                   "beyond 30 um" "beyond 30 um, over its sub-group's cap"
                                   "beyond 30 um, at an M5 strap"} {
    if {[lindex $tiers $tier] eq ""} continue
    set best [lindex $tiers $tier]
    if {$note ne ""} { puts "eco_fn: note: [[lindex $best 1] getName] ($master) taken $note" }
    break
  }
  if {$best eq ""} { error "eco_fn: no $master left in pool $prefix" }
  set inst [lindex $best 1]
  lappend used_spares [$inst getName]
  regexp {^(spare_[a-z]+[0-9]+)_} [$inst getName] -> label
  dict incr group_use $label
  $inst setDoNotTouch 0
  return $inst
}
# The group's tie nets of a spare (spare_LABEL_KIND_N: spare_LABEL_tielo_net)
proc tie_net {inst value} {
  regexp {^(spare_[a-z]+[0-9]+)_} [$inst getName] -> label
  return [net_named "${label}_tie[expr {$value ? "hi" : "lo"}]_net"]
}
# Every net that gains or loses a pin is recorded, to be routed again
set touched [dict create]
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_fn: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}
set new_nets {}
proc new_net {name} {
  global new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend new_nets $net
  return $net
}
# A spare gate of a pool, near x y, with its inputs on the given nets and
# its output on a new net, which is returned
proc gate {prefix master x y inputs output} {
  set inst [take_spare $prefix $master $x $y]
  foreach {pin net} $inputs { connect $inst $pin $net }
  set out [new_net $output]
  set pin [expr {[string match SDFH* $master] ? "QN" : "Y"}]
  connect $inst $pin $out
  lappend ::eco_gates [list [$inst getName] $master $output]
  return $out
}
# Moves a register's D pin to a new net and returns the old D net
proc take_d {inst} {
  set old [pin_net $inst D]
  [$inst findITerm D] disconnect
  dict set ::touched [$old getName] $old
  return $old
}
proc centre {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [inst_xy $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}
set ::eco_gates {}
set changed_d {}

# Whether a net has wire or vias above M4 (V4 and up), which the ECO must
# leave as the base has them
proc high_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      if {[[$piece cget -layer] getName] ni {M1 V1 M2 V2 M3 V3 M4}} { return 1 }
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {[[$via getTopLayer] getName] ni {M1 M2 M3 M4}} { return 1 }
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# F-1: skid in the ring node
# ----------------------------------------------------------------------------
set ring_pool spare_ring
set ring_rst  [net_named ring_rst]
set send_data [register u_ring/state\[1\]]
set valid_reg [register u_ring/ring_out_valid]
set sd_n      [pin_net $send_data QN]
# SEND_DATA true: the inverter on state[1]'s QN
set sd ""
foreach iterm [$sd_n getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [master_of $iterm]]} {
    set sd [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$sd eq ""} { error "eco_fn: no inverter on state\[1\]'s QN" }

# forward_word: the valid register's D is OA21(forward_word, send, !rst),
# send = OR2(SEND_DATA, SEND_HEAD and no input)
set valid_drv [driver [pin_net $valid_reg D]]
if {![string match OA21* [master_of $valid_drv]]} { error "eco_fn: ring_out_valid D is not an OA21" }
set forward_word [pin_net [$valid_drv getInst] A1]
if {![string match AND2* [master_of [driver $forward_word]]]} { error "eco_fn: forward_word is not an AND2" }
set send_or [driver [pin_net [$valid_drv getInst] A2]]
if {![string match OR2* [master_of $send_or]]} { error "eco_fn: ring_out_valid's send term is not an OR2" }

# Each output data bit's D is OA211(response, !SEND_DATA, !rst, C) with C
# high in SEND_DATA: C is an AO221 whose C pin is SEND_DATA, or (bit 12) an
# AO21 whose B pin is the send OR2 above. With busy = SEND_DATA or skid in
# place of SEND_DATA on those pins, the bit takes the response whenever
# busy, as the patched RTL's output register does; the register's own D
# nets do not change.
set data_a2 {}
set data_c {}
set data_regs {}
for {set i 0} {$i < 16} {incr i} {
  set reg [register u_ring/ring_out_data\[$i\]]
  lappend data_regs $reg
  set drv [[driver [pin_net $reg D]] getInst]
  if {![string match OA211* [[$drv getMaster] getName]]} { error "eco_fn: ring_out_data\[$i\] D is not an OA211" }
  if {[[pin_net $drv A2] getName] ne [$sd_n getName]} { error "eco_fn: ring_out_data\[$i\] A2 is not !SEND_DATA" }
  lappend data_a2 [$drv findITerm A2]
  set c_drv [[driver [pin_net $drv C]] getInst]
  set c_master [[$c_drv getMaster] getName]
  if {[string match AO221* $c_master] && [[pin_net $c_drv C] getName] eq [$sd getName]} {
    lappend data_c [$c_drv findITerm C]
  } elseif {[string match AO21* $c_master] && [[pin_net $c_drv B] getName] eq [[$send_or getNet] getName]} {
    # through the send OR2, whose SEND_DATA pin moves below
  } else {
    error "eco_fn: ring_out_data\[$i\] C term has no SEND_DATA pin"
  }
}
set sd_pins [concat $data_c [list [[$send_or getInst] findITerm A]]]
if {[[pin_net [$send_or getInst] A] getName] ne [$sd getName]} { error "eco_fn: the send OR2's A is not SEND_DATA" }
lassign [centre $data_regs] ox oy

set resp_regs {}
for {set i 0} {$i < 16} {incr i} { lappend resp_regs [register u_ring/response\[$i\]] }
lassign [centre $resp_regs] rx ry

# The skid flop, on the ring_clk leaf whose driver is nearest
set skid [take_spare $ring_pool SDFHx1_ASAP7_75t_L $rx $ry]
lassign [inst_xy $skid] sx sy
set leaf ""
foreach net [$block getNets] {
  if {![string match "clknet_*leaf_ring_clk*" [$net getName]]} continue
  set drv [driver $net]
  if {$drv eq ""} continue
  lassign [inst_xy [$drv getInst]] dx dy
  set distance [expr {abs($dx - $sx) + abs($dy - $sy)}]
  if {$leaf eq "" || $distance < [lindex $leaf 0]} { set leaf [list $distance $net] }
}
if {$leaf eq ""} { error "eco_fn: no ring_clk leaf net" }
set leaf_net [lindex $leaf 1]
connect $skid CLK $leaf_net
set skid_n [new_net eco_f1_skid_n]
connect $skid QN $skid_n
lappend ::eco_gates [list [$skid getName] SDFHx1_ASAP7_75t_L eco_f1_skid_n]
puts "eco_fn: skid flop [$skid getName] on [$leaf_net getName]"

# Capture: a word to forward while busy, out of ring reset (near the skid
# flop and the response registers)
set busy_r [gate $ring_pool NAND2x1_ASAP7_75t_R $sx $sy [list A $sd_n B $skid_n] eco_f1_busy]
set cap_n  [gate $ring_pool NAND2x1_ASAP7_75t_R $sx $sy [list A $forward_word B $busy_r] eco_f1_cap_n]
set caps {}
set cap_bs {}
foreach copy {0 1} {
  set cap [gate $ring_pool NOR2x1_ASAP7_75t_R $rx $ry [list A $cap_n B $ring_rst] eco_f1_cap_$copy]
  lappend caps $cap
  lappend cap_bs [gate $ring_pool INVx1_ASAP7_75t_R $rx $ry [list A $cap] eco_f1_cap_b_$copy]
}
connect $skid D [lindex $caps 0]

# Output select: busy and its inverse near the output registers' D logic,
# from the nearest groups
set skid_t [gate spare_ INVx1_ASAP7_75t_R $ox $oy [list A $skid_n] eco_f1_skid]
set busys {}
set busy_ns {}
foreach copy {0 1} {
  lappend busys   [gate spare_ OR2x2_ASAP7_75t_R $ox $oy [list A $sd B $skid_t] eco_f1_out_busy_$copy]
  lappend busy_ns [gate spare_ AND2x2_ASAP7_75t_R $ox $oy [list A $sd_n B $skid_n] eco_f1_out_busy_b_$copy]
}
set index 0
foreach iterm $data_a2 {
  set inst [$iterm getInst]
  connect $inst A2 [lindex $busy_ns [expr {$index % 2}]]
  incr index
}
set index 0
foreach iterm $sd_pins {
  set inst [$iterm getInst]
  connect $inst [[$iterm getMTerm] getName] [lindex $busys [expr {$index % 2}]]
  incr index
}

# Response: the input word when cap is high. Bits 0 to 7 use the first
# copies, 8 to 15 the second. The input bit is taken after its input buffer,
# or at the port where the buffered net has wire above M4.
for {set i 0} {$i < 16} {incr i} {
  set copy [expr {$i / 8}]
  set resp [lindex $resp_regs $i]
  set port [$block findBTerm "ring_in_data\[$i\]"]
  if {$port eq "NULL"} { error "eco_fn: no port ring_in_data\[$i\]" }
  set in_net [$port getNet]
  set loads {}
  foreach iterm [$in_net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  if {[llength $loads] == 1 && [string match BUF* [master_of [lindex $loads 0]]]} {
    set buffered [[[lindex $loads 0] getInst] findITerm Y]
    set buffered [$buffered getNet]
    if {![high_wire $buffered]} { set in_net $buffered }
  }
  lassign [inst_xy $resp] x y
  set old [take_d $resp]
  set new [gate $ring_pool AO22x1_ASAP7_75t_R $x $y \
             [list A1 [lindex $caps $copy] A2 $in_net B1 [lindex $cap_bs $copy] B2 $old] eco_f1_resp_d_$i]
  connect $resp D $new
  lappend changed_d $resp
}

# ----------------------------------------------------------------------------
# F-1: the skid flop joins the ring_clk chain after its nearest member
# ----------------------------------------------------------------------------
# The chain list of the base ($BASE/scan_chains.txt): "chain N COUNT CLOCK"
# then one register a line. The flop after the nearest member takes the
# skid flop's QN as its scan input; the skid flop takes the scan input and
# scan enable that flop had.
set chains {}
set stream [open $base/scan_chains.txt]
foreach line [split [read $stream] \n] {
  if {[regexp {^chain (\d+) (\d+) (\S+)} $line -> id count clock]} {
    lappend chains [list $id $clock]
    set members($id) {}
  } elseif {[string trim $line] ne ""} {
    lappend members($id) [string trim $line]
  }
}
close $stream
set ring_chain ""
foreach entry $chains {
  lassign $entry id clock
  if {$clock eq "ring_clk"} { set ring_chain $id }
}
if {$ring_chain eq ""} { error "eco_fn: no ring_clk chain in $base/scan_chains.txt" }
set nearest ""
set index 0
foreach name $members($ring_chain) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_fn: chain member $name not found" }
  lassign [inst_xy $inst] x y
  set distance [expr {abs($x - $sx) + abs($y - $sy)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $index] }
  incr index
}
set after [lindex $nearest 1]
if {$after == [llength $members($ring_chain)] - 1} { incr after -1 }
set next_inst [$block findInst [lindex $members($ring_chain) [expr {$after + 1}]]]
set si_net [pin_net $next_inst SI]
set se_net [pin_net $next_inst SE]
connect $skid SI $si_net
connect $skid SE $se_net
connect $next_inst SI $skid_n
set members($ring_chain) [linsert $members($ring_chain) [expr {$after + 1}] [$skid getName]]
puts "eco_fn: skid flop on chain $ring_chain after [lindex $members($ring_chain) $after]"
set stream [open $build/scan_chains.txt w]
foreach entry $chains {
  lassign $entry id clock
  puts $stream "chain $id [llength $members($id)] $clock"
  foreach name $members($id) { puts $stream "  $name" }
}
close $stream

# ----------------------------------------------------------------------------
# F-2: compute reset of holding[45:16]
# ----------------------------------------------------------------------------
# The holding registers stand between u_sram_0 and u_sram_3 (x 241 to
# 252 um, y 19 to 31 um); the band groups b10, b11, b32 and b33 lie 13 to
# 38 um from them, the u_seq pool 40 to 60 um, round u_sram_0.
# The sequencer's own reset copy (rst_seq): commit_pending's D takes it
# through buffers, which is checked here
set pending [register u_seq/commit_pending]
set pending_drv [[driver [pin_net $pending D]] getInst]
set found 0
foreach iterm [$pending_drv getITerms] {
  if {[$iterm isInputSignal] && [[buffer_root [$iterm getNet]] getName] eq "rst_seq"} { set found 1 }
}
if {!$found} { error "eco_fn: commit_pending's D logic does not read rst_seq" }
# The copies of rst_seq behind its buffers; a gate reads the nearest copy
# that lies on M1 to M4
proc reset_copy {x y} {
  set todo [list [net_named rst_seq]]
  set best ""
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {![high_wire $net]} {
      lassign [inst_xy [[driver $net] getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    # The base's buffers only: a spare buffer that the ECO hangs on a copy
    # is no copy to read (trial t29 chained four of them, 515 ps)
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [master_of $iterm]] &&
          ![string match spare_* [[$iterm getInst] getName]]} {
        lappend todo [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {$best eq ""} { error "eco_fn: no copy of rst_seq on M1 to M4" }
  return [lindex $best 1]
}
# A spare group's reset buffer reads the copy of rst_seq with the least
# estimated arrival at the buffer: the copy's arrival at SS in the base
# and 2.3 ps a um from the copy's driver. The group's inverse and gates
# then read the buffer's output, a short wire: trial t31 let gates read a
# far copy directly, and a NAND2 so fed took 522 ps. Trial t30 fed every
# group from the nearest copy, u_seq/place5821 (BUFx2, 825 ps in the
# base), and the groups' buffers loaded it to 921.7 ps
proc reset_source {x y} {
  global rst_arrival dbu
  set best ""
  dict for {name arrival} $rst_arrival {
    set net [net_named $name]
    if {[high_wire $net]} continue
    lassign [inst_xy [[driver $net] getInst]] dx dy
    set estimate [expr {$arrival + 2.3 * (abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    if {$best eq "" || $estimate < [lindex $best 0]} { set best [list $estimate $net] }
  }
  if {$best eq ""} { error "eco_fn: no copy of rst_seq on M1 to M4" }
  puts [format "eco_fn: F-2 reset buffer at (%.1f, %.1f) reads %s, estimated %.1f ps" \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[lindex $best 1] getName] [lindex $best 0]]
  return [lindex $best 1]
}
# The reset enters each register's next state on pins whose paths have
# slack to spare, so that the critical path through the load enable
# (AND3 A, the inverter, OAI21 B) is left as it is:
#   data term   the AND3's B or C input (the one with more slack) takes
#               that input AND NOT rst_seq, so that the term is 0 in reset
#   hold term   the OAI21's A2 (a load enable copy) takes load OR rst_seq,
#               one gate for all the bits on that copy, where the copy has
#               no wire above M4; otherwise A1 takes QN OR rst_seq, one
#               gate a bit (QN has some 700 ps of slack)
# With rst_seq high D is then NOT((1) AND NOT(0)) = 0; with it low D is the
# base's. A bit whose load copy and QN both have wire above M4, which the
# ECO must leave as they are, takes D_old AND NOT rst_seq on its D pin.
# Trials t20 to t25 put that AND on every D pin: its wire to the spare and
# back lies on the critical path, and with at most one AND2 and one NOR2
# in each band group the best assignment by slack left setup -24.4 ps at
# SS (trial t25).
#
# An AND of x and NOT rst_seq, from spares of any group, in one of two
# forms:
#   direct  AND2 (A = x, B = rst_b), or AO22 (A1 = x, A2 = rst_b,
#           B1 = B2 = 0); rst_b is one inverse of rst_seq in the same group
#           or, when the group has none left, in the nearest group
#   pair    an inverse of x (INV; NAND2 or XOR2 with B = 1), then a NOR of
#           it with rst_seq (NOR2; AOI21 with A2 = 1; OAI21 with B = 1)
# An OR of x and rst_seq: OR2, or a NOR of them and an inverse.
# The loss of an AND at distance d from its load (manhattan, um) is
# estimated at 45 + 2.3 d ps (direct) and 65 + 2.3 d ps (pair), and 60
# ps more for an AO22, 25 for an OAI21 and 15 for an AOI21 (trials t20,
# t24 and t25 against the base's slack; the AO22's 60 ps from trial t37,
# where its five AO22s lost 38 ps more than estimated on average and the
# two over 70 ps missed setup by 15.5 and 6.5 ps); a spare at an M5 strap
# counts 15 ps more. Each AND takes the form of least estimated loss among the
# spares left, the tightest path first; each OR the nearest spares left.

# The free spares of each group by role. A spare whose tie net reaches
# above M4 is left out.
set inverse_kinds {INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R}
set nor_kinds     {NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R}
set and_kinds     {AND2x2_ASAP7_75t_R AO22x1_ASAP7_75t_R}
set or_kinds      {OR2x2_ASAP7_75t_R}
set buf_kinds     {BUFx2_ASAP7_75t_R}
set f2_free [dict create]
set f2_strap [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[a-z]+[0-9]+)_} $name -> label]} continue
  if {$name in $used_spares} continue
  set master [[$inst getMaster] getName]
  set role ""
  foreach r {inverse nor and or buf} {
    if {$master in [set ${r}_kinds]} { set role $r }
  }
  if {$role eq ""} continue
  if {[tie_high_wire $inst]} continue
  dict set f2_strap $name [near_strap $inst]
  dict lappend f2_free $label,$role $inst
}
# Spares of a role in a group: clear of the straps first, then the
# preferred kind first
proc f2_rank {inst} {
  set kinds [concat $::inverse_kinds $::nor_kinds $::and_kinds $::or_kinds $::buf_kinds]
  return [expr {100 * [dict get $::f2_strap [$inst getName]] + [lsearch $kinds [[$inst getMaster] getName]]}]
}
proc f2_spares {label role} {
  global f2_free
  if {![dict exists $f2_free $label,$role]} { return {} }
  return [lsort -command [list apply {{a b} { expr {[f2_rank $a] - [f2_rank $b]} }}] \
            [dict get $f2_free $label,$role]]
}
proc um_distance {inst x y} {
  lassign [inst_xy $inst] ix iy
  return [expr {(abs($ix - $x) + abs($iy - $y)) / double($::dbu)}]
}
# The group of the nearest free spare of a role to a point
proc f2_nearest_group {role x y} {
  global f2_free
  set best ""
  dict for {key spares} $f2_free {
    lassign [split $key ,] label r
    if {$r ne $role} continue
    foreach inst $spares {
      set d [um_distance $inst $x $y]
      if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $label] }
    }
  }
  if {$best eq ""} { error "eco_fn: no $role spare left for F-2" }
  return [lindex $best 1]
}
proc f2_take {label role} {
  global f2_free used_spares group_use
  set inst [lindex [f2_spares $label $role] 0]
  dict set f2_free $label,$role [lsearch -all -inline -not -exact [dict get $f2_free $label,$role] $inst]
  lappend used_spares [$inst getName]
  dict incr group_use $label
  $inst setDoNotTouch 0
  return $inst
}
# An inverse (INV, or NAND2 or XOR2 with B = 1) of a net, on a new net
proc f2_inverse {label input output} {
  set inst [f2_take $label inverse]
  set master [[$inst getMaster] getName]
  connect $inst A $input
  if {$master ne "INVx1_ASAP7_75t_R"} { connect $inst B [tie_net $inst 1] }
  set out [new_net $output]
  connect $inst Y $out
  lappend ::eco_gates [list [$inst getName] $master $output]
  return $out
}
# A NOR (NOR2; AOI21 with A2 = 1; OAI21 with B = 1) of two nets, on a
# new net
proc f2_nor {label a b output} {
  set inst [f2_take $label nor]
  set master [[$inst getMaster] getName]
  switch $master {
    NOR2x1_ASAP7_75t_R  { connect $inst A $a; connect $inst B $b }
    AOI21x1_ASAP7_75t_R { connect $inst A1 $a; connect $inst A2 [tie_net $inst 1]; connect $inst B $b }
    OAI21x1_ASAP7_75t_R { connect $inst A1 $a; connect $inst A2 $b; connect $inst B [tie_net $inst 1] }
  }
  set out [new_net $output]
  connect $inst Y $out
  lappend ::eco_gates [list [$inst getName] $master $output]
  return $out
}
set f2_kind_loss [dict create AO22x1_ASAP7_75t_R 60.0 OAI21x1_ASAP7_75t_R 25.0 AOI21x1_ASAP7_75t_R 15.0]
set f2_rst_b [dict create]
# Each group's gates read rst_seq through a buffer of their own (a spare
# BUF of the group, or of the nearest group with one left), and rst_b
# through one inverse, so that each copy of rst_seq gains at most two
# loads a group: trial t27 hung every gate on the nearest copy, which
# then took 230 ps and its NOR2 loads 328 ps (setup -161.3 ps at SS)
set f2_rst [dict create]
proc f2_rst {label x y} {
  global f2_rst
  if {![dict exists $f2_rst $label]} {
    set from $label
    if {[llength [f2_spares $label buf]] == 0} { set from [f2_nearest_group buf $x $y] }
    set inst [f2_take $from buf]
    lassign [inst_xy $inst] bx by
    connect $inst A [reset_source $bx $by]
    set out [new_net eco_f2_rst_[string range $label 6 end]]
    connect $inst Y $out
    lappend ::eco_gates [list [$inst getName] [[$inst getMaster] getName] [$out getName]]
    dict set f2_rst $label $out
  }
  return [dict get $f2_rst $label]
}
# x AND NOT rst_seq for a load at (x, y) with the given slack, on a new
# net; returns the net and a note of the form taken
proc f2_and {input x y output} {
  global f2_free f2_strap f2_kind_loss f2_rst_b
  set best ""
  dict for {key spares} $f2_free {
    lassign [split $key ,] label role
    if {$role ni {and nor}} continue
    set inverses [llength [f2_spares $label inverse]]
    set need_rst_b [expr {![dict exists $f2_rst_b $label]}]
    if {$role eq "and"} {
      set form direct
      set base_loss 45.0
    } else {
      # A pair leaves one inverse for rst_b while the group has a free
      # AND2 or AO22 and no rst_b
      set keep [expr {$need_rst_b && [llength [f2_spares $label and]] > 0}]
      if {$inverses - $keep < 1} continue
      set form pair
      set base_loss 65.0
    }
    foreach inst $spares {
      set kind [[$inst getMaster] getName]
      set extra [expr {[dict exists $f2_kind_loss $kind] ? [dict get $f2_kind_loss $kind] : 0.0}]
      set loss [expr {$base_loss + $extra + 2.3 * [um_distance $inst $x $y] + 15 * [dict get $f2_strap [$inst getName]]}]
      if {$best eq "" || $loss < [lindex $best 0]} { set best [list $loss $label $role $form] }
    }
  }
  if {$best eq ""} { error "eco_fn: no spare left for $output" }
  lassign $best loss label role form
  if {$form eq "direct"} {
    if {![dict exists $f2_rst_b $label]} {
      set first [lindex [f2_spares $label and] 0]
      lassign [inst_xy $first] gx gy
      set from $label
      if {[llength [f2_spares $label inverse]] == 0} { set from [f2_nearest_group inverse $gx $gy] }
      dict set f2_rst_b $label [f2_inverse $from [f2_rst $label $gx $gy] eco_f2_rst_b_[string range $label 6 end]]
    }
    set gate [f2_take $label and]
    set master [[$gate getMaster] getName]
    if {$master eq "AND2x2_ASAP7_75t_R"} {
      connect $gate A $input
      connect $gate B [dict get $f2_rst_b $label]
    } else {
      connect $gate A1 $input
      connect $gate A2 [dict get $f2_rst_b $label]
      connect $gate B1 [tie_net $gate 0]
      connect $gate B2 [tie_net $gate 0]
    }
    set out [new_net $output]
    connect $gate Y $out
    lappend ::eco_gates [list [$gate getName] $master $output]
  } else {
    set input_b [f2_inverse $label $input ${output}_n]
    lassign [inst_xy [lindex [f2_spares $label nor] 0]] gx gy
    set out [f2_nor $label $input_b [f2_rst $label $gx $gy] $output]
  }
  return [list $out [format "%s in %s, estimated loss %.1f ps" $form $label $loss]]
}
# x OR rst_seq near (x, y), on a new net: the nearest OR2, or the nearest
# group with a NOR and an inverse left
proc f2_or {input x y output} {
  global f2_free
  set best ""
  dict for {key spares} $f2_free {
    lassign [split $key ,] label role
    if {$role eq "or"} {
      set form or
    } elseif {$role eq "nor" && [llength [f2_spares $label inverse]] > 0} {
      set form pair
    } else {
      continue
    }
    foreach inst $spares {
      set d [um_distance $inst $x $y]
      if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $label $form] }
    }
  }
  if {$best eq ""} { error "eco_fn: no spare left for $output" }
  lassign $best distance label form
  if {$form eq "or"} {
    set gate [f2_take $label or]
    lassign [inst_xy $gate] gx gy
    connect $gate A $input
    connect $gate B [f2_rst $label $gx $gy]
    set out [new_net $output]
    connect $gate Y $out
    lappend ::eco_gates [list [$gate getName] [[$gate getMaster] getName] $output]
  } else {
    lassign [inst_xy [lindex [f2_spares $label nor] 0]] gx gy
    set out_b [f2_nor $label $input [f2_rst $label $gx $gy] ${output}_n]
    set out [f2_inverse $label $out_b $output]
  }
  return [list $out [format "%s in %s, %.1f um" $form $label $distance]]
}

# How each bit's hold term takes the reset
set f2_a2 [dict create]
set f2_order {}
dict for {i logic} $f2_logic {
  set a2 [pin_net [dict get $logic oai] A2]
  set qn [pin_net [dict get $logic reg] QN]
  if {![high_wire $a2]} {
    dict set f2_logic $i hold a2
    dict lappend f2_a2 [$a2 getName] $i
  } elseif {![high_wire $qn]} {
    dict set f2_logic $i hold a1
  } else {
    dict set f2_logic $i hold d
  }
  set tight [expr {[dict get $f2_logic $i hold] eq "d" ? [dict get $logic d_slack] : [dict get $logic data_slack]}]
  lappend f2_order [list [expr {[dict get $f2_logic $i hold] eq "d" ? 0 : 1}] $tight $i]
}
# Bits that take the AND on D first, then the data terms, the tightest
# path first
set f2_order [lsort -real -index 1 $f2_order]
set f2_order [lsort -integer -index 0 $f2_order]
foreach entry $f2_order {
  lassign $entry kind tight i
  set logic [dict get $f2_logic $i]
  if {[dict get $logic hold] eq "d"} {
    set reg [dict get $logic reg]
    lassign [inst_xy $reg] x y
    set old [take_d $reg]
    lassign [f2_and $old $x $y eco_f2_hold_d_$i] out note
    connect $reg D $out
    lappend changed_d $reg
    puts [format "eco_fn: F-2 holding\[%d\]: D (slack %.1f ps) takes the AND, %s" $i $tight $note]
    continue
  }
  set and3 [dict get $logic and3]
  set pin [dict get $logic data_pin]
  lassign [inst_xy $and3] x y
  lassign [f2_and [pin_net $and3 $pin] $x $y eco_f2_data_$i] out note
  connect $and3 $pin $out
  puts [format "eco_fn: F-2 holding\[%d\]: data term's %s (slack %.1f ps, D %.1f ps) takes the AND, %s" \
          $i $pin $tight [dict get $logic d_slack] $note]
}
# The hold terms: one OR for each load enable copy on M1 to M4, at its
# bits' centre; one OR on QN for each other bit
set k 0
dict for {name bits} $f2_a2 {
  set oais {}
  foreach i $bits { lappend oais [dict get $f2_logic $i oai] }
  lassign [centre $oais] cx cy
  lassign [f2_or [net_named $name] $cx $cy eco_f2_load_$k] out note
  foreach oai $oais { connect $oai A2 $out }
  puts "eco_fn: F-2 load copy $name: [llength $bits] bits ([lsort -integer $bits]) take load OR rst_seq, $note"
  incr k
}
dict for {i logic} $f2_logic {
  if {[dict get $logic hold] ne "a1"} continue
  set oai [dict get $logic oai]
  lassign [inst_xy $oai] x y
  lassign [f2_or [pin_net $oai A1] $x $y eco_f2_hold_q_$i] out note
  connect $oai A1 $out
  puts "eco_fn: F-2 holding\[$i\]: QN OR rst_seq on A1, $note"
}

# ----------------------------------------------------------------------------
# F-3: a ring commit that meets the link up is pending again
# ----------------------------------------------------------------------------
set ctl_pool spare_
lassign [inst_xy $pending] px py
set commit_mode [register u_seq/commit_mode]
set quiet  [gate $ctl_pool NOR2x1_ASAP7_75t_R $px $py \
              [list A [net_named seq_start] B [reset_copy $px $py]] eco_f3_quiet]
set link_up [gate $ctl_pool NOR2x1_ASAP7_75t_R $px $py \
              [list A [pin_net $commit_mode QN] B [net_named link_idle]] eco_f3_link_up]
set missed [gate $ctl_pool AND2x2_ASAP7_75t_R $px $py \
              [list A $quiet B $link_up] eco_f3_missed]
set old [take_d $pending]
set next_b [gate $ctl_pool AOI21x1_ASAP7_75t_R $px $py \
              [list A1 $missed A2 [net_named seq_commit_req] B $old] eco_f3_next_b]
set inv [take_spare $ctl_pool NOR2x1_ASAP7_75t_R $px $py]
connect $inv A $next_b
connect $inv B [tie_net $inv 0]
set next [new_net eco_f3_next]
connect $inv Y $next
lappend ::eco_gates [list [$inv getName] NOR2x1_ASAP7_75t_R eco_f3_next]
connect $pending D $next
lappend changed_d $pending

# ----------------------------------------------------------------------------
# Record of the spares used
# ----------------------------------------------------------------------------
set stream [open $build/reports/eco_fn_spares.txt w]
puts $stream "# spare  master  output net"
foreach entry $::eco_gates { puts $stream [join $entry "  "] }
close $stream
puts "eco_fn: [llength $::eco_gates] spares used, [llength $changed_d] registers take a new D"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The changed nets: the new ones, and every net that gained or lost a pin
# (the old D nets, the nets that the spares now read, the spares' tie nets,
# the ring_clk leaf, the scan nets). Their wires are destroyed and routed
# again on M1 to $top_layer.
set changed [dict create]
foreach net $new_nets { dict set changed [$net getName] $net }
dict for {name net} $touched { dict set changed $name $net }
# Every existing net that the ECO touches must lie on M1 to M4, so that its
# new wiring leaves the masks above M4 as they are
set high {}
dict for {name net} $changed {
  if {[high_wire $net]} { lappend high $name }
}
if {[llength $high] > 0} { error "eco_fn: [llength $high] changed nets have wire above M4: $high" }
set stream [open $build/eco_nets.txt w]
dict for {name net} $changed { puts $stream $name }
close $stream
puts "eco_fn: [dict size $changed] nets to route"

set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_fn: $destroyed wires destroyed"

# Access points. The base's router computed them only for connected pins,
# so the spares' outputs have none (tile: 240 of 280 spare outputs on the
# routed database), and the route pass's router reads the points that the
# database holds (-no_pin_access). They are computed here for every pin
# of the edited database, and every pin of a changed net must have one.
pin_access
set no_access {}
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      lappend no_access "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $no_access] > 0} { error "eco_fn: [llength $no_access] pins without access point: $no_access" }
puts "eco_fn: every pin of the changed nets has an access point"
write_db $build/eco_edit.odb
}

# ----------------------------------------------------------------------------
# Route pass: the changed nets alone, every other wire held
# ----------------------------------------------------------------------------
# Every other routed net keeps its regular wire, typed FIXED: the detailed
# router runs in its incremental mode and neither rips up nor reroutes a
# FIXED net, and its checker reads the held wires as sign-off reads them.
# Trial t32 so held every net (55,436): the router ended round 1 with 1
# violation and the checker with 7, and no held net's wire changed; with
# the held nets as special shapes (trials t26 to t31) the router could not
# see corner spacing against them (the one violation probed disappears
# when either net is special) and the checker read 82 to 168.
# A net whose port has pins above M4 stops the router when it is routed
# and the router's top layer is M4 (DRT-0415): those nets (708 at the
# top) are held as special shapes, each segment a special box and each
# via a special via, and get their wires back after the route.
if {$pass eq "route"} {
  # The edited database itself, so that the design keeps its hierarchy; a
  # later round (ECO_FROM) starts from the last round's routed database
  set continued [expr {[info exists ::env(ECO_FROM)] && $::env(ECO_FROM) ne ""}]
  if {$continued} {
    read_db $::env(ECO_FROM)
  } else {
    read_db $build/eco_edit.odb
  }
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  # Guides of the base's routing would bind the router: only this pass
  # gives guides, to the nets that it routes
  foreach net [$block getNets] { $net clearGuides }
  set stream [open $build/eco_nets.txt]
  set changed [split [string trim [read $stream]] \n]
  close $stream
  foreach name $changed {
    if {[$block findNet $name] eq "NULL"} { error "eco_fn: changed net $name not in the edited database" }
  }
  # Nets that a previous round found in the way of the changed nets
  # (ECO_FREE, from scripts/eco_free.py) are routed again from their pins
  # when they lie on M1 to M4
  set free_names {}
  if {[info exists ::env(ECO_FREE)] && $::env(ECO_FREE) ne ""} {
    set stream [open $::env(ECO_FREE)]
    set free_names [split [string trim [read $stream]] \n]
    close $stream
  }
  set low_layers {M1 V1 M2 V2 M3 V3 M4}
  set fixed {}
  set unrouted {}
  set kept_wires [dict create]
  set freed {}
  foreach net [$block getNets] {
    if {[$net getName] in $changed} continue
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      # Unrouted in the base (a single pin, or pins joined by abutment):
      # special while the routers run, so that they leave it
      $net setSpecial
      lappend unrouted $net
      continue
    }
    if {[$net getName] in $free_names} {
      set low 1
      foreach item [net_items $wire] {
        if {[lindex $item 0] eq "via"} {
          set top_name [[[lindex $item 1] getTopLayer] getName]
        } else {
          set top_name [[lindex $item 1] getName]
        }
        if {$top_name ni $low_layers} { set low 0 }
      }
      if {$low} {
        lappend freed [$net getName]
        # In a later round the free net is routed again from its pins
        if {$continued} { odb::dbWire_destroy $wire }
        continue
      }
    }
    set port_high 0
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > 4} { set port_high 1 }
        }
      }
    }
    if {!$port_high} {
      $net setWireType FIXED
      lappend fixed $net
      continue
    }
    # A port net above M4: special segments and vias, its wire set aside
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item [net_items $wire] {
      if {[lindex $item 0] eq "via"} {
        lassign $item kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $item kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    $wire detach
    dict set kept_wires [$net getName] $wire
    $net setSpecial
  }
  # A changed net that the last violations name is routed again from its
  # pins, like a free net
  set rerouted 0
  if {$continued} {
    foreach name $changed {
      if {$name ni $free_names} continue
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  set stream [open $build/eco_free_nets.txt w]
  foreach name $freed { puts $stream $name }
  close $stream
  puts "eco_fn: $rerouted changed nets routed again from their pins"
  puts "eco_fn: [llength $fixed] nets held as FIXED wires, [dict size $kept_wires] port nets as special shapes,\
        [llength $unrouted] unrouted, [llength $freed] free, [llength $changed] to route"
  set_routing_layers -signal M1-$top_layer -clock M1-$top_layer
  if {$continued} {
    # The changed nets keep the last round's wires, and each changed or
    # free net gets guides on M1 to M4 over its pins and wire, 1.5 um
    # around, so that the router mends the violations where they are
    set margin [expr {int(1.5 * [$block getDbUnitsPerMicron])}]
    foreach name [concat $changed $freed] {
      set net [$block findNet $name]
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        set b [$iterm getBBox]
        lappend xs [$b xMin] [$b xMax]
        lappend ys [$b yMin] [$b yMax]
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        foreach shape [net_shapes $wire] {
          lassign $shape layer x0 y0 x1 y1
          lappend xs $x0 $x1
          lappend ys $y0 $y1
        }
      }
      if {[llength $xs] < 4} continue
      set rect [odb::Rect]
      $rect init [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
      foreach layer_name {M1 M2 M3 M4} {
        set layer [$tech findLayer $layer_name]
        odb::dbGuide_create $net $layer $layer $rect 0
      }
    }
  } else {
    # The global router routes every regular net: the FIXED nets are
    # special while it runs, so that only the changed nets take guides
    foreach net $fixed { $net setSpecial }
    global_route -congestion_report_file $build/reports/congestion_eco_fn.rpt
    foreach net $fixed { $net clearSpecial }
  }
  set end_iter {}
  if {[info exists ::env(ECO_DRT_END_ITER)]} { set end_iter [list -droute_end_iter $::env(ECO_DRT_END_ITER)] }
  # The database holds every pin's access points from the base's route;
  # computing them again and writing them back crashed the router here
  # (run t15, signal 11 in dbITerm::setAccessPoint)
  detailed_route -output_drc $build/reports/eco_fn_drc.rpt -verbose 1 -no_pin_access {*}$end_iter
  # The held nets as they were: regular wires, typed ROUTED
  foreach net $fixed { $net setWireType ROUTED }
  dict for {name wire} $kept_wires {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    $wire attach $net
  }
  foreach net $unrouted { $net clearSpecial }
  puts "eco_fn: [llength $fixed] FIXED nets and [dict size $kept_wires] port nets held as they were"
  write_db $build/eco_routed.odb
}

# ----------------------------------------------------------------------------
# Check pass: the router's checker on the routed database, in a session of
# its own
# ----------------------------------------------------------------------------
# The router's checker over the box of the changed nets' wires, 2 um
# around, on the routed database as sign-off reads it (scripts/eco_route.sh
# takes its count and report with the router's). The route session holds
# the port nets above M4 as special shapes, which the router's checker
# does not read as it reads their wires (check x1 and trials t26 to t31,
# runs/release_1_4.rst, section 4).
if {$pass eq "check"} {
  read_db $build/eco_routed.odb
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  $block setMaxRoutingLayer [$tech getRoutingLayerCount]
  foreach net [$block getNets] { $net clearGuides }
  # The changed nets, and the nets that the last route round left free
  # and routed again (eco_free_nets.txt)
  set changed {}
  foreach list [list $build/eco_nets.txt $build/eco_free_nets.txt] {
    if {![file exists $list]} continue
    set stream [open $list]
    foreach name [split [string trim [read $stream]] \n] {
      if {$name ne ""} { lappend changed $name }
    }
    close $stream
  }
  set xs {}
  set ys {}
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    foreach shape [net_shapes $wire] {
      lassign $shape layer x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  if {[llength $xs] == 0} { error "eco_fn: the changed nets have no wire to check" }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  file delete -force $build/reports/eco_fn_check_all.rpt
  drt::check_drc -box $box -output_file $build/reports/eco_fn_check_all.rpt -marker_name eco_check
  set category [$block findMarkerCategory eco_check]
  if {$category eq "NULL"} { error "eco_fn: the checker left no marker category" }
  # The base's routing breaks some of the checker's rules too (153 of the
  # 307 violations in the box on run eco_t19 name no changed net): only the
  # violations that name a changed or rerouted net count, and go into
  # eco_fn_check.rpt
  set stream [open $build/reports/eco_fn_check_all.rpt]
  set text [read $stream]
  close $stream
  set kept {}
  set item {}
  foreach line [split $text \n] {
    if {[string match "violation type:*" $line] && [llength $item] > 0} {
      lappend kept $item
      set item {}
    }
    if {[string trim $line] ne ""} { lappend item $line }
  }
  if {[llength $item] > 0} { lappend kept $item }
  # A violation of one net against itself whose box lies inside a single
  # shape of that net on the layer, as the database's path iterator gives
  # the wire, marks no gap in the metal: the checker misread the wire
  # there. Trial t37 left one such place in three rounds, a tie net's M3
  # between two stacked VIA23 36 nm apart, whose M3 segment covers the 8
  # nm that the checker reads as a gap. Those go into eco_fn_check_self.rpt
  # and do not count; any other violation counts.
  proc inside_own_shape {name layer_name x0 y0 x1 y1} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { return 0 }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set bx0 [expr {round($x0 * $dbu)}]
    set by0 [expr {round($y0 * $dbu)}]
    set bx1 [expr {round($x1 * $dbu)}]
    set by1 [expr {round($y1 * $dbu)}]
    foreach shape [net_shapes [$net getWire]] {
      lassign $shape layer sx0 sy0 sx1 sy1
      if {[$layer getName] ne $layer_name} continue
      if {$sx0 <= $bx0 && $sy0 <= $by0 && $sx1 >= $bx1 && $sy1 >= $by1} { return 1 }
    }
    return 0
  }
  set counted 0
  set misread 0
  set stream [open $build/reports/eco_fn_check.rpt w]
  set self_stream [open $build/reports/eco_fn_check_self.rpt w]
  foreach item $kept {
    set named 0
    set nets {}
    set others 0
    set box ""
    foreach line $item {
      regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
        bx0 by0 bx1 by1 blayer
      if {[info exists blayer]} { set box [list $blayer $bx0 $by0 $bx1 $by1]; unset blayer }
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
      foreach source $sources {
        if {[string match "net:*" $source]} {
          set name [string map {\\ ""} [string range $source 4 end]]
          if {$name in $changed} { set named 1 }
          if {$name ni $nets} { lappend nets $name }
        } else {
          incr others
        }
      }
    }
    if {!$named} continue
    if {[llength $nets] == 1 && $others == 0 && [llength $box] == 5 &&
        [inside_own_shape [lindex $nets 0] {*}$box]} {
      puts $self_stream [join $item \n]
      incr misread
      continue
    }
    puts $stream [join $item \n]
    incr counted
  }
  close $stream
  close $self_stream
  puts "eco_fn: check_drc: [$category getMarkerCount] violations in the changed nets' box, [expr {$counted + $misread}] of them on a changed net, $misread of those inside the net's own shape (eco_fn_check_self.rpt)"
  puts "eco_fn: check violations: $counted"
}

# ----------------------------------------------------------------------------
# Final pass: database, netlist, extraction
# ----------------------------------------------------------------------------
if {$pass eq "final"} {
  set ::clock_tree_built 1
  read_timing
  read_db $build/eco_routed.odb
  read_constraints
  restore_gate_ties
  global_connect
  write_db $build/final.odb
  write_sdc -no_timestamp $build/final.sdc
  write_def $build/final.def
  write_verilog $build/final.v
  lift_gate_ties
  extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
  write_spef $build/final.spef
  foreach corner [session_corners] {
    read_spef -corner $corner $build/final.spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -through [get_nets eco_*] -group_path_count 10 -digits 1 \
    > $build/reports/eco_fn_setup.rpt
  report_checks -path_delay min -through [get_nets eco_*] -group_path_count 10 -digits 1 \
    > $build/reports/eco_fn_hold.rpt
}
