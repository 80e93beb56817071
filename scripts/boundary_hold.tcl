# ============================================================================
# boundary_hold.tcl : hold and setup slack through the tiles' pins at the top
# ============================================================================
# Run as (from the project's root):
#   CORNER=FF TILE_VIEW=LIB OUT=FILE sta -no_init -exit scripts/boundary_hold.tcl
#   CORNER=FF PINS=FILE     OUT=FILE sta -no_init -exit scripts/boundary_hold.tcl
# With TILE_VIEW the eight tiles are timed by that Liberty view, as sign-off
# times the top; without it, flat, by the tile's netlist and extraction in
# each place, as checks/flat_timing.tcl does. Both read the same top
# netlist, extraction and functional SDC, and the same cell libraries.
#
# Writes to OUT one line a tile pin: its name, the worst hold and setup
# slack of the paths through it, in ps, and the startpoint and endpoint of
# the worst hold path. With the view, every signal pin of every tile that
# has a hold path is listed (the log counts them), and the ends of the
# MAX_PATHS worst by hold slack are named; the log also counts the hold ends
# launched by a tile and those of them that end at a tile's pin. Flat
# timing lists the pins named in PINS (the first field of each line), with
# a query for each, since a hierarchical pin carries no slack of its own.
# Fails when a file is missing or a pin is not found.
#
# Environment, with defaults from the sign-off runs of both levels:
#   CORNER        SS, TT or FF                 (FF)
#   TOP_NETLIST   build/signoff/tiac_top/layout/final.v
#   BLOCK_NETLIST build/signoff/tiac_tile/layout/final.v
#   TOP_SPEF      build/signoff/tiac_top/parasitics/$CORNER.spef
#   BLOCK_SPEF    build/signoff/tiac_tile/parasitics/$CORNER.spef
#   MAX_PATHS     50

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
proc fail {message} {
  puts "boundary_hold: FAIL $message"
  exit 1
}

set corner        [setting CORNER FF]
set top_netlist   [setting TOP_NETLIST build/signoff/tiac_top/layout/final.v]
set block_netlist [setting BLOCK_NETLIST build/signoff/tiac_tile/layout/final.v]
set top_spef      [setting TOP_SPEF build/signoff/tiac_top/parasitics/$corner.spef]
set block_spef    [setting BLOCK_SPEF build/signoff/tiac_tile/parasitics/$corner.spef]
set tile_view     [setting TILE_VIEW ""]
set pin_list      [setting PINS ""]
set max_paths     [setting MAX_PATHS 50]
set out           [setting OUT ""]
set asap7         $::env(FLOW_HOME)/platforms/asap7
set sdc_files     {constraints/tiac_top.func.sdc constraints/tiac_top.func_scan.sdc}

if {$out eq ""} { fail "no OUT file named" }
if {$tile_view eq "" && $pin_list eq ""} { fail "neither TILE_VIEW nor PINS named" }
set inputs [list $top_netlist $top_spef {*}$sdc_files]
if {$tile_view ne ""} {
  lappend inputs $tile_view
} else {
  lappend inputs $block_netlist $block_spef $pin_list
}
foreach file $inputs {
  if {![file readable $file]} { fail "no file $file" }
}
file mkdir [file dirname $out]
sta::set_thread_count 2
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) $corner

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# As checks/flat_timing.tcl reads them: the clock gate's falling arc loses
# its condition, so that registers behind a gate held open are timed.
set liberty_copies [file dirname $out]/liberty_$corner
file mkdir $liberty_copies
proc mended_liberty {path} {
  global liberty_copies
  set stream [open $path r]
  set text [read $stream]
  close $stream
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} { return $path }
  set copy $liberty_copies/[file tail $path]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

sta::suppress_msg 1212
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_[dict get $library_dates $group].lib*]
    if {[llength $found] != 1} { fail "no single $group $flavour Liberty at $corner" }
    if {$group eq "SEQ"} { set found [mended_liberty [lindex $found 0]] }
    read_liberty [lindex $found 0]
  }
}
read_liberty $asap7/lib/NLDM/fakeregfile_32x46.lib
if {$tile_view ne ""} { read_liberty $tile_view }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_verilog $top_netlist
if {$tile_view eq ""} { read_verilog $block_netlist }
if {![link_design tiac_top]} { fail "link_design tiac_top failed" }
set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "tiac_tile"} { lappend tiles [get_full_name $cell] }
}
if {[llength $tiles] != 8} { fail "[llength $tiles] tiles, 8 expected" }
read_spef $top_spef
if {$tile_view eq ""} {
  foreach tile $tiles { read_spef -path $tile $block_spef }
}
set ::clock_tree_built 1
foreach file $sdc_files { read_sdc $file }
set_propagated_clock [all_clocks]

proc ps {seconds} { return [expr {$seconds * 1e12}] }
proc finite {value} { return [expr {[string is double -strict $value] && abs($value) < 1e9}] }

# Worst path through a pin, as {slack startpoint endpoint}, slack in ps
proc worst_through {pin delay} {
  set end [lindex [find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq ""} { return {INF - -} }
  return [list [ps [$end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set hold  [ps [sta::worst_slack_cmd min]]
set setup [ps [sta::worst_slack_cmd max]]
puts [format "boundary_hold: %s %s, worst hold %.2f ps, worst setup %.2f ps" \
  $corner [expr {$tile_view ne "" ? "by the view [file tail $tile_view]" : "flat"}] $hold $setup]

# ----------------------------------------------------------------------------
# Slack through the tiles' pins
# ----------------------------------------------------------------------------
set stream [open $out w]
puts $stream [join {pin hold_ps setup_ps hold_start hold_end} \t]
if {$tile_view ne ""} {
  # A tile's pin is a leaf pin here, with slack of its own
  set rows {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      if {[get_property $pin direction] ni {input output}} continue
      if {[get_full_name $pin] eq "$tile/clk"} continue
      set hold_slack  [get_property $pin slack_min]
      set setup_slack [get_property $pin slack_max]
      if {![finite $hold_slack]} continue
      lappend rows [list [get_full_name $pin] $hold_slack $setup_slack]
    }
  }
  set rows [lsort -real -index 1 $rows]
  set count 0
  foreach row $rows {
    lassign $row name hold_slack setup_slack
    set start -
    set end -
    if {[incr count] <= $max_paths} {
      lassign [worst_through [get_pins $name] min] - start end
    }
    puts $stream [join [list $name [format %.2f $hold_slack] [format %.2f $setup_slack] $start $end] \t]
  }
  puts "boundary_hold: [llength $rows] tile pins with a hold path"

  # Paths from one tile to another would take the gaps of both pins
  set clock_pins {}
  set input_pins {}
  foreach tile $tiles {
    lappend clock_pins [get_pins $tile/clk]
    foreach pin [get_pins $tile/*] {
      if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "$tile/clk"} { lappend input_pins $pin }
    }
  }
  set launched [llength [find_timing_paths -path_delay min -from $clock_pins \
                           -group_path_count 100000 -endpoint_path_count 1]]
  if {$launched == 0} { fail "no hold end launched by a tile" }
  set crossing [llength [find_timing_paths -path_delay min -from $clock_pins -to $input_pins \
                           -group_path_count 100000 -endpoint_path_count 1]]
  puts "boundary_hold: $launched hold ends launched by a tile, $crossing of them at a tile pin"
} else {
  set listed 0
  set source [open $pin_list]
  foreach line [split [read $source] \n] {
    set name [lindex [split $line \t] 0]
    if {$name eq "" || $name eq "pin"} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { fail "no pin $name" }
    lassign [worst_through $pin min] hold_slack start end
    set setup_slack [lindex [worst_through $pin max] 0]
    puts $stream [join [list $name [format %.2f $hold_slack] [format %.2f $setup_slack] $start $end] \t]
    incr listed
  }
  close $source
  puts "boundary_hold: $listed tile pins timed"
}
close $stream
