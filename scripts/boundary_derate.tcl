# ============================================================================
# boundary_derate.tcl : hold at the tile's pins that its views leave out
# ============================================================================
# Run as:
#   LEVEL=tiac_tile BUILD=FOLDER THREADS=2 CORNER=fast \
#     openroad -no_init -exit scripts/boundary_derate.tcl
# FOLDER holds a copy of the tile's final.odb. The tile is timed as
# flow/views.tcl writes its views: functional SDC without the clock's
# driving cell, the trunk's largest slew of flow/tiac_tile/trunk_slew.tcl on
# clk. A path's figures count from the tile's pins.
#
# Input pin: the hold arc is the capture clock's latency plus the hold time
# minus the data delay from the pin, worst over the pin's ends, as
# write_timing_model finds it. It is found with the derate off (the view's
# arc) and with the SDC's derate (0.95 early on data, 1.05 late on the
# capture clock, as flat timing applies it); the gap is their difference.
# On run release_1_2's tile the arcs with the derate off equal the views'
# hold arcs within 0.005 ps at all three corners.
# Output pin: the view gives the late (max) clock-to-output with the derate
# off, for hold as well, and the top's SDC derates that arc as a cell delay
# (0.95 early). Flat timing launches on the early (min) path with the early
# derate, at a tile whose clock pin may have the trunk's smallest slew. The
# gap is the derated view arc minus that early arrival, in three parts: late
# against early path (spread), the derate, and the slew.
#
# Prints the range of the gap and the five worst pins of each direction,
# and writes one line a pin and edge to FOLDER/boundary_derate_CORNER.tsv.
# Fails when a pin has no path.
set NAME boundary_derate
source [file dirname [info script]]/boundary_load.tcl

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set uncertainty 8.0
# Early derate of cell delays in constraints/tiac_top.func.sdc, which the
# top applies to the view's clock-to-output arcs
set top_early 0.95

# Worst hold end of the paths from an input pin's edge, as {arc latency
# data} in ps: the arc as the view finds it (clock latency plus hold time
# minus data delay), the capture clock's latency and the data delay from
# the pin. The SDC's input delay counts from a register's clock, which the
# derate moves too, so the pin's own arrival is taken off. A property query
# after find_timing_paths frees its path ends (the timer stopped on signal
# 11), so the pin's arrival is read first.
proc hold_from {port edge} {
  global uncertainty
  set found {}
  set start [get_property [sta::get_port_pin $port] arrival_min_$edge]
  if {![finite $start]} { return {} }
  foreach end [find_timing_paths -path_delay min -${edge}_from $port -group_path_count 1 -endpoint_path_count 1] {
    set slack [ps [$end slack]]
    set arc   [expr {$start - $slack - $uncertainty}]
    set row   [list $arc [ps [$end target_clk_delay]] [expr {[ps [$end data_arrival_time]] - $start}]]
    if {$found eq "" || $arc > [lindex $found 0]} { set found $row }
  }
  return $found
}

# Arrival of an edge at an output pin, in ps
proc arrival_at {port edge delay} {
  set arrival [get_property [sta::get_port_pin $port] arrival_${delay}_$edge]
  if {![finite $arrival]} { return {} }
  return $arrival
}

proc pin_name {port} { return [get_full_name $port] }

# A table row with its figures at two decimals
proc format_row {row} {
  return [lmap value $row { if {[string is double -strict $value]} { format %.2f $value } else { set value } }]
}

# ----------------------------------------------------------------------------
# Input pins
# ----------------------------------------------------------------------------
set_input_transition $largest [get_ports clk]
foreach state {off on} early {1.0 0.95} late {1.0 1.05} {
  derate $early $late
  search
  foreach port $inputs {
    foreach edge {rise fall} {
      set row [hold_from $port $edge]
      if {$row eq ""} {
        puts "boundary_derate: FAIL no hold path from [pin_name $port] ($edge)"
        exit 1
      }
      set input($state,[pin_name $port],$edge) $row
    }
  }
}

# ----------------------------------------------------------------------------
# Output pins
# ----------------------------------------------------------------------------
# view: late, derate off, largest slew; early: the same on the early path;
# derated: with the derate as well; flat: at the smallest slew as well
foreach state {view early derated flat} early {1.0 1.0 0.95 0.95} late {1.0 1.0 1.05 1.05} \
        slew [list $largest $largest $largest $smallest] delay {max min min min} {
  derate $early $late
  set_input_transition $slew [get_ports clk]
  search
  foreach port $outputs {
    foreach edge {rise fall} {
      set row [arrival_at $port $edge $delay]
      if {$row eq ""} {
        puts "boundary_derate: FAIL no path to [pin_name $port] ($edge)"
        exit 1
      }
      set output($state,[pin_name $port],$edge) $row
    }
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# Input: the hold arc, with the capture clock's latency and the data delay
# of the worst end with the derate. Output: the arrival at the pin, and the
# gap's three parts.
set stream [open $build/boundary_derate_$corner.tsv w]
puts $stream [join {corner pin direction edge view_ps flat_ps gap_ps latency_ps data_ps spread_ps derate_ps slew_ps} \t]
set rows {}
foreach port $inputs {
  set name [pin_name $port]
  set gap -1e9
  foreach edge {rise fall} {
    set view [lindex $input(off,$name,$edge) 0]
    lassign $input(on,$name,$edge) flat latency data
    set row [list $name in $edge $view $flat [expr {$flat - $view}] $latency $data {} {} {}]
    puts $stream [join [concat $corner [format_row $row]] \t]
    if {[lindex $row 5] > $gap} {
      set gap [lindex $row 5]
      set worst_row $row
    }
  }
  lappend rows $worst_row
}
foreach port $outputs {
  set name [pin_name $port]
  set gap -1e9
  foreach edge {rise fall} {
    foreach state {view early derated flat} { set $state $output($state,$name,$edge) }
    set view  [expr {$top_early * $view}]
    set early [expr {$top_early * $early}]
    set row [list $name out $edge $view $flat [expr {$view - $flat}] {} {} \
      [expr {$view - $early}] [expr {$early - $derated}] [expr {$derated - $flat}]]
    puts $stream [join [concat $corner [format_row $row]] \t]
    if {[lindex $row 5] > $gap} {
      set gap [lindex $row 5]
      set worst_row $row
    }
  }
  lappend rows $worst_row
}
close $stream

puts [format "boundary_derate: %-7s clk slew %.1f ps (view), %.1f ps (smallest)" $corner $largest $smallest]
foreach direction {in out} {
  set sorted [lsort -real -decreasing -index 5 [lsearch -all -inline -index 1 $rows $direction]]
  puts [format "boundary_derate: %-7s %-3s %4d pins, gap %.2f to %.2f ps" $corner $direction \
    [llength $sorted] [lindex $sorted end 5] [lindex $sorted 0 5]]
  foreach row [lrange $sorted 0 4] {
    puts "boundary_derate: $corner [join [format_row $row] { }]"
  }
}
