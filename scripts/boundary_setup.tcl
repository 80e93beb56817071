# ============================================================================
# boundary_setup.tcl : setup at the tile's input pins that its views leave out
# ============================================================================
# Run as:
#   LEVEL=tiac_tile BUILD=FOLDER THREADS=2 CORNER=slow \
#     openroad -no_init -exit scripts/boundary_setup.tcl
# FOLDER holds a copy of the tile's final.odb. The tile is timed as
# flow/views.tcl writes its views: functional SDC without the clock's
# driving cell. A path's figures count from the tile's pins.
#
# Input pin: the setup arc is the data delay from the pin plus the setup
# time minus the capture clock's latency, worst over the pin's ends, as
# write_timing_model finds it. The view's arc has the derate off and the
# trunk's largest clk slew of flow/tiac_tile/trunk_slew.tcl. Flat timing
# applies the SDC's derate (1.05 late on the data inside the tile, 0.95
# early on the capture clock) at the slew of the tile's own clk pin, which
# may be the trunk's smallest: an earlier capture edge. The gap is the
# flat arc minus the view's, in ps; the view reads that much more setup
# slack at the pin than flat timing does.
#
# Output pins have no such gap: the view's clock-to-output arc is the late
# one at the largest slew, and the top's SDC derates it late as a cell
# delay, which is flat timing's late launch at the slowest clk edge.
#
# Prints the range of the gap and the ten worst pins, and writes one line
# a pin to FOLDER/boundary_setup_CORNER.tsv (the worse edge), which
# scripts/boundary_table.py turns into the ECO's table. Fails when a pin has
# no setup path.
set NAME boundary_setup
source [file dirname [info script]]/boundary_load.tcl

set inputs [all_inputs -no_clocks]

# Worst setup end of the paths from an input pin's edge, as {arc latency
# data} in ps. The arc is the data delay from the pin plus the setup time
# minus the capture latency, up to the period and uncertainty, which are the
# same in every state: arc = -(slack + start). The SDC's input delay counts
# from a register's clock, which the derate moves too, so the pin's own
# arrival (start) is taken off. The pin's arrival is read before
# find_timing_paths, whose path ends a later property query would free.
proc setup_from {port edge} {
  set start [get_property [sta::get_port_pin $port] arrival_max_$edge]
  if {![finite $start]} { return {} }
  set found {}
  foreach end [find_timing_paths -path_delay max -${edge}_from $port -group_path_count 1 -endpoint_path_count 1] {
    set slack [ps [$end slack]]
    set arc   [expr {-($slack + $start)}]
    set row   [list $arc [ps [$end target_clk_delay]] [expr {[ps [$end data_arrival_time]] - $start}]]
    if {$found eq "" || $arc > [lindex $found 0]} { set found $row }
  }
  return $found
}

# view: derate off at the largest slew; flat: the SDC's derate at the
# smallest slew
foreach state {view flat} early {1.0 0.95} late {1.0 1.05} slew [list $largest $smallest] {
  derate $early $late
  set_input_transition $slew [get_ports clk]
  search
  foreach port $inputs {
    foreach edge {rise fall} {
      set row [setup_from $port $edge]
      if {$row eq ""} {
        puts "boundary_setup: FAIL no setup path from [get_full_name $port] ($edge)"
        exit 1
      }
      set input($state,[get_full_name $port],$edge) $row
    }
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set stream [open $build/boundary_setup_$corner.tsv w]
puts $stream [join {corner pin edge view_ps flat_ps gap_ps latency_ps data_ps} \t]
set rows {}
foreach port $inputs {
  set name [get_full_name $port]
  set worst {}
  foreach edge {rise fall} {
    set view [lindex $input(view,$name,$edge) 0]
    lassign $input(flat,$name,$edge) flat latency data
    set row [list $name $edge $view $flat [expr {$flat - $view}] $latency $data]
    if {$worst eq "" || [lindex $row 4] > [lindex $worst 4]} { set worst $row }
  }
  puts $stream [join [concat $corner [lmap value $worst {
    if {[string is double -strict $value]} { format %.2f $value } else { set value } }]] \t]
  lappend rows $worst
}
close $stream

set sorted [lsort -real -decreasing -index 4 $rows]
puts [format "boundary_setup: %-5s clk slew %.1f ps (view), %.1f ps (flat)" $corner $largest $smallest]
puts [format "boundary_setup: %-5s %4d input pins, gap %.2f to %.2f ps" $corner \
  [llength $sorted] [lindex $sorted end 4] [lindex $sorted 0 4]]
foreach row [lrange $sorted 0 9] {
  lassign $row name edge view flat gap latency data
  puts [format "boundary_setup: %-5s %-18s %-4s view %8.2f flat %8.2f gap %6.2f latency %7.2f data %7.2f" \
    $corner $name $edge $view $flat $gap $latency $data]
}
