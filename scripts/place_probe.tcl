# ============================================================================
# place_probe.tcl : the top's placement stage with one perturbation
# ============================================================================
# Run as the placement stage is (LEVEL, BUILD, THREADS set), with PROBE:
#   scan_gates  the 40 scan-output gates of run release_1_2a put in after
#               scan stitching, as commit 21145c0 did; SCAN_GATE_SCRIPT
#               names that commit's scripts/scan_out_gate.tcl
#   pad         one site more of cell padding on each side (2 for 1)
#   density     the global placement's target density 0.05 higher
# flow/place.tcl runs unchanged otherwise. The robustness probes of the
# top's clock structure (doc/plan.rst, section 4.1) run each perturbation
# through the tree stage and the route stage's global route, and compare
# the latest leaf there with the base run (scripts/route_probe.tcl).
set probe $::env(PROBE)
if {$probe ni {scan_gates pad density}} { error "place_probe: unknown PROBE $probe" }

rename ::global_placement ::global_placement_flow
proc ::global_placement {args} {
  set out {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$::probe eq "pad" && $word in {-pad_left -pad_right}} {
      incr i
      lappend out $word [expr {[lindex $args $i] + 1}]
    } elseif {$::probe eq "density" && $word eq "-density"} {
      incr i
      lappend out $word [expr {[lindex $args $i] + 0.05}]
    } else {
      lappend out $word
    }
  }
  puts "place_probe: $::probe: global_placement $out"
  global_placement_flow {*}$out
}

# The scan-output gates go in just before the gates are placed, that is
# right after scan stitching, where commit 21145c0 put them
rename ::source ::source_flow
proc ::source {args} {
  set file [lindex $args end]
  if {$::probe eq "scan_gates" && [string match */scripts/place_gates.tcl $file]} {
    puts "place_probe: scan_gates: $::env(SCAN_GATE_SCRIPT) after stitching"
    uplevel #0 [list source_flow $::env(SCAN_GATE_SCRIPT)]
  }
  uplevel 1 [list source_flow {*}$args]
}
source_flow [file dirname [info script]]/../flow/place.tcl
