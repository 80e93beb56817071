# ============================================================================
# flat_timing.tcl : flat timing of top and tiles, one corner
# ============================================================================
# Usage: CORNER=SS MODE=func sta -no_init -exit checks/flat_timing.tcl   (from the project's root)
#
# Environment, with defaults from the sign-off runs of both levels:
#   CORNER        SS, TT or FF                (SS)
#   MODE          func or shift               (func)
#   TOP, BLOCK    top and block design names  (tiac_top, tiac_tile)
#   SIGNOFF_TOP   the top's sign-off folder   (build/signoff/$TOP; the
#                 ECO top's is build/signoff/tiac_top_eco)
#   SIGNOFF_BLOCK the block's sign-off folder (build/signoff/$BLOCK)
#   TOP_NETLIST   $SIGNOFF_TOP/layout/final.v
#   BLOCK_NETLIST $SIGNOFF_BLOCK/layout/final.v
#   TOP_SPEF      $SIGNOFF_TOP/parasitics/$CORNER.spef
#   BLOCK_SPEF    $SIGNOFF_BLOCK/parasitics/$CORNER.spef
#   SDC           constraints/$TOP.$MODE.sdc, and constraints/$TOP.${MODE}_scan.sdc
#                 after it where that exists (sign-off's func mode reads both)
#   LIBERTY_EXTRA Liberty files of macros   (the SRAM's)
#   WORK          build/checks/flat_timing

# Every way out of this script prints the CHECK line and sets the exit code.
proc finish {verdict figure} {
  puts "CHECK flat_timing $verdict $figure"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc cannot_run {message} {
  puts "flat_timing: $message"
  finish FAIL "no figure (cannot run)"
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The specification's limits through the hierarchy, in ps
set skew_limit      100.0
set insertion_limit 595.0

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
set corner        [setting CORNER SS]
set mode          [setting MODE func]
set top           [setting TOP tiac_top]
set block         [setting BLOCK tiac_tile]
set signoff_top   [setting SIGNOFF_TOP build/signoff/$top]
set signoff_block [setting SIGNOFF_BLOCK build/signoff/$block]
set top_netlist   [setting TOP_NETLIST $signoff_top/layout/final.v]
set block_netlist [setting BLOCK_NETLIST $signoff_block/layout/final.v]
set top_spef      [setting TOP_SPEF $signoff_top/parasitics/$corner.spef]
set block_spef    [setting BLOCK_SPEF $signoff_block/parasitics/$corner.spef]
set sdc_default   [list constraints/$top.$mode.sdc]
if {[file exists constraints/$top.${mode}_scan.sdc]} { lappend sdc_default constraints/$top.${mode}_scan.sdc }
set sdc           [setting SDC $sdc_default]
set asap7         $::env(FLOW_HOME)/platforms/asap7
set extra_libs    [setting LIBERTY_EXTRA $asap7/lib/NLDM/fakeregfile_32x46.lib]
set work          [setting WORK build/checks/flat_timing]
# BLOCK_LIBERTY names the block's timing view: the block is then read as
# that view, as the top's sign-off reads it, and the session only writes
# PIN_SLACK (scripts/boundary_table.py); it gives no verdict.
set block_view    [setting BLOCK_LIBERTY ""]
if {$block_view ne ""} {
  if {[setting PIN_SLACK ""] eq ""} { cannot_run "BLOCK_LIBERTY without PIN_SLACK" }
  set block_netlist $block_view
  set block_spef    $block_view
}

puts "flat_timing: top netlist $top_netlist, parasitics $top_spef"
puts "flat_timing: block netlist $block_netlist, parasitics $block_spef"
if {$corner ni {SS TT FF}} { cannot_run "CORNER is $corner, not SS, TT or FF" }
foreach file [list $top_netlist $block_netlist $top_spef $block_spef {*}$sdc {*}$extra_libs] {
  if {![file readable $file]} { cannot_run "no file $file" }
}
file mkdir $work/liberty
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner

# ----------------------------------------------------------------------------
# Liberty: the corner's cells in all three flavours, and the macros
# ----------------------------------------------------------------------------
# The kit's clock gate passes no rising edge while ENA or SE is held at 1:
# the condition on its falling arc disables the default arc. A copy of each
# sequential file without that condition is read instead, so registers
# behind a free gate are timed.
proc mended_liberty {path} {
  global work
  set stream [open $path r]
  set text [read $stream]
  close $stream
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} { return $path }
  set copy $work/liberty/[file tail $path]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

sta::suppress_msg 1212
# The flow's library dates (flow/load.tcl); the kit holds a second, later
# SIMPLE file at FF, which the flow does not use.
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set date [dict get $library_dates $group]
    set found [glob -nocomplain $asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} { cannot_run "no single $group $flavour Liberty at $corner: $found" }
    if {$group eq "SEQ"} { set found [mended_liberty [lindex $found 0]] }
    read_liberty [lindex $found 0]
  }
}
foreach lib $extra_libs {
  read_liberty $lib
}
if {$block_view ne ""} { read_liberty $block_view }

# ----------------------------------------------------------------------------
# Netlists, parasitics and constraints
# ----------------------------------------------------------------------------
# The block is read as its netlist and never as its Liberty view, so its
# registers stand in the flat design.
read_verilog $top_netlist
if {$block_view eq ""} { read_verilog $block_netlist }
if {![link_design $top]} { cannot_run "link_design $top failed" }

set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $block} { lappend copies [get_full_name $cell] }
}
if {[llength $copies] == 0} { cannot_run "no instance of $block in $top" }

read_spef $top_spef
if {$block_view eq ""} {
  foreach copy $copies {
    read_spef -path $copy $block_spef
  }
}

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
foreach file $sdc {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# With PIN_SLACK set, the worst setup slack through each data input pin of
# every copy of the block is written to that file, one pin a line in ps:
# flat, or at the pin by the view with BLOCK_LIBERTY set
# (scripts/boundary_table.py compares the two). A pin with no path through
# it is left out.
if {[info exists ::env(PIN_SLACK)] && $::env(PIN_SLACK) ne ""} {
  set stream [open $::env(PIN_SLACK) w]
  set written 0
  foreach copy $copies {
    foreach pin [get_pins $copy/*] {
      if {[get_property $pin direction] ne "input"} continue
      if {[get_property $pin name] eq "clk"} continue
      # The view ends each path at the pin; flat paths run through it
      if {$block_view ne ""} {
        set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
      }
      if {![llength $paths]} continue
      puts $stream "[get_full_name $pin]\t[expr {[[lindex $paths 0] slack] * 1e12}]"
      incr written
    }
  }
  close $stream
  puts "flat_timing: setup slack through $written block input pins written to $::env(PIN_SLACK)"
  if {$written == 0} { cannot_run "no block input pin timed" }
  if {$block_view ne ""} {
    puts "flat_timing: block read as its view: pin slack only, no verdict"
    exit 0
  }
}


# A loaded net without parasitics would be timed with no wire. Drivers of
# nets with no load (the tree's dummy loads, unused outputs) do not count.
# At each block's ports the two SPEF files meet, so those nets read as
# partially annotated; they are reported only.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated 0
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section none
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "none" && [string trim $line] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins [string trim $line]]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr unannotated
      if {$unannotated <= 5} { puts "flat_timing: no parasitics on the loaded net of [string trim $line]" }
    }
  }
}
if {$section eq ""} { cannot_run "unparsed report_parasitic_annotation" }
puts "flat_timing: $unannotated loaded nets without parasitics, $partial drivers partially annotated"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -digits 1 -format end -group_path_count 5
report_checks -path_delay min -digits 1 -format end -group_path_count 5

# ----------------------------------------------------------------------------
# Clock arrival at every flop, by clock
# ----------------------------------------------------------------------------
# Insertion is the latest arrival of the active rising edge at a flop's clock
# pin, and skew the spread of those arrivals over all flops of the clock,
# at this corner with its late derate.
# A spare flop (scripts/spare_cells.tcl: named spare_*, its clock pin on a
# tie cell) has no clock edge by design and is counted apart; any other
# flop without one fails the check.
proc spare_tied_clock {pin} {
  set path [split [get_full_name $pin] /]
  if {![string match spare_* [lindex $path end-1]]} { return 0 }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 0 }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
  }
  return 0
}
set unclocked {}
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival in {INF -INF}} {
    if {[spare_tied_clock $pin]} {
      incr spare_flops
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  foreach clock [get_property $pin clocks] {
    lappend arrivals([get_name $clock]) $arrival
    # Group by the instance's first level of hierarchy (a tile copy or a
    # top unit), to show where the spread comes from
    set group "[get_name $clock] [lindex [split [get_full_name $pin] /] 0]"
    if {![info exists group_min($group)] || $arrival < $group_min($group)} { set group_min($group) $arrival }
    if {![info exists group_max($group)] || $arrival > $group_max($group)} { set group_max($group) $arrival }
    incr group_count($group)
  }
}
foreach group [lsort [array names group_count]] {
  puts [format "flat_timing: group %-28s %6d flops, arrival %.1f to %.1f ps" \
    $group $group_count($group) $group_min($group) $group_max($group)]
}
puts "flat_timing: $spare_flops spare flops with a tied clock, not timed"
if {[llength $unclocked] > 0} {
  puts "flat_timing: [llength $unclocked] flops get no clock edge, first [lindex $unclocked 0]"
}
if {[array size arrivals] == 0} { cannot_run "no clocked flop" }

set passed [expr {$setup >= 0 && $hold >= 0 && [llength $unclocked] == 0 && $unannotated == 0}]
set worst_skew      0.0
set worst_insertion 0.0
foreach clock [lsort [array names arrivals]] {
  set values [lsort -real $arrivals($clock)]
  set earliest  [lindex $values 0]
  set latest    [lindex $values end]
  set skew      [expr {$latest - $earliest}]
  puts [format "flat_timing: clock %s: %d flops, arrival %.1f to %.1f ps, skew %.1f ps" \
    $clock [llength $values] $earliest $latest $skew]
  set worst_skew      [expr {max($worst_skew, $skew)}]
  set worst_insertion [expr {max($worst_insertion, $latest)}]
}
if {$worst_skew > $skew_limit || $worst_insertion > $insertion_limit} { set passed 0 }

puts [format "flat_timing: %s %s, %d copies of %s, setup %.1f ps, hold %.1f ps" \
  $mode $corner [llength $copies] $block $setup $hold]
set figure [format "%s %s: setup %.1f ps, hold %.1f ps, skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f)" \
  $mode $corner $setup $hold $worst_skew $skew_limit $worst_insertion $insertion_limit]
finish [expr {$passed ? "PASS" : "FAIL"}] $figure
