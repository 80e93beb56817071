# ============================================================================
# measure_parasitics.tcl : parasitics for the top's measuring scripts
# ============================================================================
# Sourced by scripts/clock_segments.tcl and scripts/hold_ends.tcl after the
# design is loaded. With SPEF set, the parasitics are read from that file;
# without it the database is routed globally as the route stage routes it
# (flow/route.tcl: layers, adjustment and the trunk's spacing rule) and
# its parasitics estimated. Sets measure_source to say which.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set measure_source "SPEF $::env(SPEF)"
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  create_ndr -name trunk_1w2s -spacing { M1:M3 *1 M4:M7 *2 M8:M9 *1 }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match trunk_*_net [$net getName]] && [$net getName] ne "trunk_ungated_net"} {
      assign_ndr -ndr trunk_1w2s -net [$net getName]
    }
  }
  global_route
  estimate_parasitics -global_routing
  set measure_source "global route"
}
