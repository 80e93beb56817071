# ============================================================================
# hold_ends.tcl : the top's hold ends under a margin, by group
# ============================================================================
# Run from the project's root:
#   LEVEL=tiac_top BUILD=FOLDER THREADS=2 CORNER=fast STAGE=NAME \
#     [SPEF=FILE] [MARGIN=15] openroad -no_init -exit scripts/hold_ends.tcl
# FOLDER holds STAGE.odb and the tile's views beside it. With SPEF the
# parasitics are read from FILE; without it the database is routed
# globally as the route stage routes it (its parasitics are what the route
# stage's hold repair reads). It changes nothing. Each timed hold end with
# less slack than MARGIN ps (the route stage repairs to 15 ps) falls in one
# group:
#   tile pin    an input pin of a tile
#   SRAM pin    a pin of an SRAM
#   scan in     a register's scan input (SI)
#   gate enable a clock gate's enable (ENA)
#   register    any other register pin
#   port        an output port
# It prints the count and the worst slack of each group, and the total.
# MARGIN is in the session's time unit (ps, from the kit's Liberty); the
# slack of a path end comes back in seconds.
source [file dirname [info script]]/../flow/load.tcl
set ::clock_tree_built 1
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 15.0}]
load_stage $::env(STAGE)
set_wire_rc -clock -layer M5
source [file dirname [info script]]/measure_parasitics.tcl
set_propagated_clock [all_clocks]
set counts [dict create]
set worst  [dict create]
set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
foreach end $ends {
  set pin [$end pin]
  set slack [expr {[$end slack] * 1e12}]
  set name [get_full_name $pin]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    set group port
  } else {
    set ref [get_property $cell ref_name]
    set port [lindex [split $name /] end]
    if {$ref eq "tiac_tile"} {
      set group "tile pin"
    } elseif {[string match fakeregfile* $ref]} {
      set group "SRAM pin"
    } elseif {$port eq "SI"} {
      set group "scan in"
    } elseif {[string match ICG* $ref]} {
      set group "gate enable"
    } else {
      set group register
    }
  }
  dict incr counts $group
  if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
}
set total 0
foreach group {"tile pin" "SRAM pin" "scan in" "gate enable" register port} {
  set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
  incr total $count
  set low [expr {[dict exists $worst $group] ? [format "%.1f ps" [dict get $worst $group]] : "-"}]
  puts [format "hold_ends: %-12s %6d ends under %.0f ps, worst %s" $group $count $margin $low]
}
puts [format "hold_ends: total %d ends under %.0f ps at %s (%s)" $total $margin [lindex [session_corners] 0] \
  $measure_source]
