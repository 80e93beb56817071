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
#   F-2 (u_seq, clk)
#     rst_b         INV(rst_seq), one for each cluster of four AND2s
#                   by place
#     holding[i]    AND2(D_old, rst_b), i = 16 to 45
#   F-3 (u_seq, clk)
#     quiet         NOR2(seq_start, rst_seq)
#     link_up       NOR2(commit_mode_QN, link_idle)   ring commit, link up
#     missed        AND2(quiet, link_up)
#     next_b        AOI21(missed, seq_commit_req, D_old)
#     commit_pending    NOR2(next_b, 0)
#   F-1's capture gates and AO22s come from the u_ring pool; every other
#   gate is the nearest free spare of its kind in any group.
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
# database, sets every other routed net's wire aside and gives the net its
# shapes as special wires, which the router cannot move, routes the changed
# nets on M1 to M4 alone, and gives the held nets their wires back
# (scripts/eco_route.sh repeats the pass with the nets in the way of the
# last violations left free). The database keeps the design's hierarchy,
# which a DEF round trip would lose. The final pass writes the database,
# DEF, netlist and extraction.
#
#   PASS    reads                      writes
#   edit    $BASE/final.odb            eco_edit.odb, eco_nets.txt,
#                                      scan_chains.txt,
#                                      reports/eco_fn_spares.txt
#   route   eco_edit.odb, eco_nets.txt eco_routed.odb, eco_free_nets.txt,
#           ECO_FREE (optional)        reports/eco_fn_drc.rpt
#   check   eco_routed.odb,            reports/eco_fn_check.rpt (the
#           eco_nets.txt,              router's checker, violations on a
#           eco_free_nets.txt          changed or rerouted net)
#   final   eco_routed.odb             final.odb, .def, .v, .sdc, .spef,
#                                      reports/eco_fn_setup.rpt, _hold.rpt
source [file dirname [info script]]/load.tcl
set pass      $::env(PASS)
set top_layer M4
file mkdir $build/reports

# The shapes of a routed net: layer and box of each wire segment, and of
# each via's rectangle on its layers
proc net_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        # A via's shapes on its layers, as rectangles about its point
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set point [$piece cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        set box [$shape getBox]
        lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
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
# The clock gates' ties stay as routed (flow/load.tcl lifts them for timing)
restore_gate_ties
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
# Each gate is the nearest free spare of its kind in any group: the u_seq
# pool stands 20 to 30 um from the holding registers, and the band groups
# below them are nearer.
# The sequencer's own reset copy (rst_seq): commit_pending's D takes it
# through buffers, which is checked here
proc buffer_root {net} {
  while {1} {
    set drv [driver $net]
    if {$drv eq "" || ![string match BUF* [master_of $drv]]} { return $net }
    set net [pin_net [$drv getInst] A]
  }
}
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
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [master_of $iterm]]} {
        lappend todo [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {$best eq ""} { error "eco_fn: no copy of rst_seq on M1 to M4" }
  return [lindex $best 1]
}
# Each register's AND2 is the nearest spare (take_spare's order). The
# AND2s, sorted by place (x, then y), fall in clusters of at most four,
# and each cluster's AND2s read one reset inverse taken at the cluster's
# centre, so that an inverse drives four near loads. Trial t19 took one
# inverse for each quarter of the registers, at the registers: its AND2s
# stood 20 to 40 um away, in the u_seq pool (275 ps in the inverse, 224
# ps in the AND2, setup -115.9 ps at SS).
set holding {}
for {set i 16} {$i < 46} {incr i} {
  set reg [register u_seq/holding\[$i\]]
  lassign [inst_xy $reg] x y
  set and2 [take_spare spare_ AND2x2_ASAP7_75t_R $x $y]
  lassign [inst_xy $and2] ax ay
  lappend holding [list $ax $ay $i $reg $and2]
}
set holding [lsort -real -index 0 $holding]
set cluster_size 4
set copy 0
for {set k 0} {$k < [llength $holding]} {incr k $cluster_size} {
  set cluster [lrange $holding $k [expr {$k + $cluster_size - 1}]]
  set insts {}
  foreach member $cluster { lappend insts [lindex $member 4] }
  lassign [centre $insts] cx cy
  set rst_b [gate spare_ INVx1_ASAP7_75t_R $cx $cy [list A [reset_copy $cx $cy]] eco_f2_rst_b_$copy]
  incr copy
  foreach member $cluster {
    lassign $member ax ay i reg and2
    set old [take_d $reg]
    connect $and2 A $old
    connect $and2 B $rst_b
    set new [new_net eco_f2_hold_d_$i]
    connect $and2 Y $new
    lappend ::eco_gates [list [$and2 getName] AND2x2_ASAP7_75t_R eco_f2_hold_d_$i]
    connect $reg D $new
    lappend changed_d $reg
  }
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
  # Guides of the base's routing would bind the router: only the global
  # route of this pass gives guides
  foreach net [$block getNets] { $net clearGuides }
  set stream [open $build/eco_nets.txt]
  set changed [split [string trim [read $stream]] \n]
  close $stream
  foreach name $changed {
    if {[$block findNet $name] eq "NULL"} { error "eco_fn: changed net $name not in the edited DEF" }
  }
  # Nets that a previous round found in the way of the changed nets
  # (ECO_FREE, from scripts/eco_free.py) stay free when they lie on M1 to
  # M4: the router may move them, on M1 to M4
  set free_names {}
  if {[info exists ::env(ECO_FREE)] && $::env(ECO_FREE) ne ""} {
    set stream [open $::env(ECO_FREE)]
    set free_names [split [string trim [read $stream]] \n]
    close $stream
  }
  # Every other net is held: it becomes special, each of its shapes a
  # special shape of the same net, which the router keeps as it is
  set low_layers {M1 V1 M2 V2 M3 V3 M4}
  set held 0
  set kept_wires [dict create]
  set freed {}
  set shape_count 0
  foreach net [$block getNets] {
    if {[$net getName] in $changed} continue
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      # Unrouted in the base (a single pin, or pins joined by abutment)
      $net setSpecial
      continue
    }
    set shapes [net_shapes $wire]
    if {[$net getName] in $free_names} {
      set low 1
      foreach shape $shapes {
        if {[[lindex $shape 0] getName] ni $low_layers} { set low 0 }
      }
      if {$low} {
        lappend freed [$net getName]
        # In a later round the free net is routed again from its pins
        if {$continued} { odb::dbWire_destroy $wire }
        continue
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
    incr shape_count [llength $shapes]
    # The wire is kept aside and given back after the route
    $wire detach
    dict set kept_wires [$net getName] $wire
    $net setSpecial
    incr held
  }
  set stream [open $build/eco_free_nets.txt w]
  foreach name $freed { puts $stream $name }
  close $stream
  puts "eco_fn: $held nets held as special ($shape_count shapes), [llength $freed] free, [llength $changed] to route"
  set_routing_layers -signal M1-$top_layer -clock M1-$top_layer
  if {$continued} {
    # The changed nets keep the last round's wires, and each changed or
    # free net gets guides on M1 to M4 over its pins and wire, 1.5 um
    # around, so that the router mends the violations where they are
    set margin [expr {int(1.5 * [$block getDbUnitsPerMicron])}]
    set tech [ord::get_db_tech]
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
    global_route -congestion_report_file $build/reports/congestion_eco_fn.rpt
  }
  set end_iter {}
  if {[info exists ::env(ECO_DRT_END_ITER)]} { set end_iter [list -droute_end_iter $::env(ECO_DRT_END_ITER)] }
  # The database holds every pin's access points from the base's route;
  # computing them again and writing them back crashed the router here
  # (run t15, signal 11 in dbITerm::setAccessPoint)
  detailed_route -output_drc $build/reports/eco_fn_drc.rpt -verbose 1 -no_pin_access {*}$end_iter
  # The held nets get their own wires back
  dict for {name wire} $kept_wires {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    $wire attach $net
  }
  puts "eco_fn: [dict size $kept_wires] held nets have their wires back"

  write_db $build/eco_routed.odb
}

# ----------------------------------------------------------------------------
# Check pass: the router's checker on the routed database, in a session of
# its own
# ----------------------------------------------------------------------------
# The router does not check corner spacing or end-of-line keep-out between
# the changed nets and the held nets' special shapes: on run eco_t19,
# sign-off's routing check read 149 such violations, each between a changed
# net and a held net, where the router read none; its checker in the route
# session itself, which still holds the special shapes, read 2 on trial
# t20. Here every wire is a regular wire, and the checker runs over the box
# of the changed nets' wires, 2 um around (scripts/eco_route.sh takes its
# count and report with the router's).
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
  set counted 0
  set stream [open $build/reports/eco_fn_check.rpt w]
  foreach item $kept {
    set named 0
    foreach line $item {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
      foreach source $sources {
        if {[string match "net:*" $source] && [string range $source 4 end] in $changed} { set named 1 }
      }
    }
    if {$named} {
      puts $stream [join $item \n]
      incr counted
    }
  }
  close $stream
  puts "eco_fn: check_drc: [$category getMarkerCount] violations in the changed nets' box, $counted of them on a changed net"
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
