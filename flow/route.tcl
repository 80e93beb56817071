# ============================================================================
# route.tcl : global and detailed routing
# ============================================================================
source [file dirname [info script]]/load.tcl

# The tree is built: the constraints propagate the clocks and count port
# budgets from the registers' mean clock arrival
set ::clock_tree_built 1
load_stage cts
file mkdir $build/reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_wire_rc -clock -layer M5

# Layers: the tile routes on M1 to M5, the top on M1 to M7. The top's
# clocks route on M4 to M7. A trial with the top's clocks on M4 and M5
# only, under the tiles' blockage, detoured the trunk in the band: on the
# global route its east half reached the tile pins 28 ps after its west
# half. No top clock net but the trunk's needs to cross a tile: the gates
# stand at the trunk's taps and their trees stay in their column or
# channel (scripts/clone_gates.tcl); scripts/clock_over_tiles.tcl reports
# the routed result.
if {$level eq "tiac_tile"} {
  set top_layer M5
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# The top's clock trunk (scripts/clock_trunk.tcl) routes at the single
# width with double spacing on M4 to M7. The kit allows no double width:
# its width table gives 1, 5 and 9 times the minimum on M4 to M7, and the
# rule deck's W.3 rejects even multiples. Run top_6's double width left 73
# W.3 markers, 6 bends on M5 (M5.AUX.3) and 15 Rect Only markers that the
# router could not mend. Five times the width would need a via as wide as
# the wire (V5.M6.AUX.2, V6.M7.AUX.2). Double spacing keeps the coupling
# to neighbours as the rule intended.
# The rule is set here rather than at the tree stage: repair after a tree
# that carries a rule stops with ODB-0445.
if {$level eq "tiac_top"} {
  create_ndr -name trunk_1w2s -spacing { M1:M3 *1 M4:M7 *2 M8:M9 *1 }
  set ruled 0
  set expected 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match trunk_* [$inst getName]] && [$inst getName] ne "trunk_ungated"} { incr expected }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match trunk_*_net [$net getName]] && [$net getName] ne "trunk_ungated_net"} {
      assign_ndr -ndr trunk_1w2s -net [$net getName]
      incr ruled
    }
  }
  puts "route: $ruled trunk nets on the double spacing rule"
  # Each trunk buffer of scripts/clock_trunk.tcl drives one net named after
  # it; a net renamed since would lose the rule without a message
  if {$ruled != $expected || $ruled < 11} { error "route: $ruled trunk nets found, $expected trunk buffers" }
}

# Global route, repair on its parasitics. Slew and capacitance first: the
# placement estimate left 98 pins over the slow corner's 320 ps slew limit
# in the top's first sign-off.
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing

# At the top, the gates are balanced again against the tiles on the global
# route. In run top_4 the tree stage's balance on the placement estimate
# held the branches within 14 ps, and the routed registers spread over
# 143 ps: the long trunk wires to the tiles were slower than the estimate.
# The leaves are reported first, before any delay goes in on the global
# route: the robustness probes compare the latest leaf there
# (doc/plan.rst, section 4.1).
# The detailed placer is set up first, on the legal placement (it moves
# nothing): insert_buffer legalizes each new buffer through it, and without
# it the first insertion stopped with signal 8 in Opendp::pointOffMacro.
if {$level eq "tiac_top"} {
  detailed_placement
  set balance_clock clk
  set balance_parasitics -global_routing
  estimate_parasitics -global_routing
  set balance_measure_only 1
  source $project/scripts/balance_clock.tcl
  set leaf_tag "global route, before balance:"
  source $project/scripts/leaf_report.tcl
  source $project/scripts/balance_clock.tcl
  estimate_parasitics -global_routing
  set leaf_tag "global route, after balance:"
  source $project/scripts/leaf_report.tcl
}
# Long wires are buffered at placement only: on the global route, buffers
# for wires over 100 um fell along routes over the tiles, and 17 of them
# could not be legalized.
# Slew is repaired to 20% under the limit: run top_5's extraction read 12
# pins over the 320 ps limit at SS where the global route had read them
# within 10% of it (u_seq's adder nets at 321 to 331 ps).
repair_design -slew_margin 20 -cap_margin 15
repair_timing -setup -setup_margin 5
repair_timing -hold  -hold_margin  15
# The ties are restored inside the incremental pass, so that their pins are
# routed; a distant tie is replaced by one beside its gate first.
global_route -start_incremental
localize_gate_ties
restore_gate_ties
adopt_region_cells
# A repair buffer placed over a tile moves to the channel or band beside it
# (in run top_5, 17 such buffers could not be legalized)
source $project/scripts/pull_into_rows.tcl
pull_into_rows
detailed_placement
check_placement -verbose
# The incremental pass reroutes only the nets that repair and legalization
# changed. In the top's first layout from the patched sources it ended with
# congestion (GRT-0116); the first global route's report there lists three
# horizontal gcell edges one track over (y = 56.4 to 57.0 um, x = 345 to
# 416 um), just below tiles 5 and 6, where the east trunk pair and the
# feeders' tile inputs cross and where pull_into_rows puts the repair
# buffers that stood over a tile (61 cells moved in that run). A full
# global route rips up every net and routes it again; it must end with no
# overflow (GRT-0116 stops the stage otherwise).
if {[catch {global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt} message]} {
  puts "route: incremental global route failed ($message); every net routed again"
  global_route -congestion_report_file $build/reports/congestion_full.rpt
}

# Detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
save_stage route
