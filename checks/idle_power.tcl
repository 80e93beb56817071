# ============================================================================
# idle_power.tcl : standard-cell power of a netlist from VCD
# ============================================================================
# Usage: TOP_NETLIST=... BLOCK_NETLIST=... VCD=... SCOPE=... SDC=... \
#          sta -no_init -exit checks/idle_power.tcl
# Called by checks/idle_ratio.sh; prints one POWER line, or POWER FAIL.

proc cannot_run {message} {
  puts "POWER FAIL $message"
  exit 1
}

set asap7 $::env(FLOW_HOME)/platforms/asap7
foreach name {TOP_NETLIST VCD SCOPE SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
}

# ----------------------------------------------------------------------------
# Slow corner Liberty, all three flavours, and the SRAM
# ----------------------------------------------------------------------------
sta::suppress_msg 1212
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
    if {[llength $found] != 1} { cannot_run "no single $group $flavour Liberty at SS" }
    read_liberty [lindex $found 0]
  }
}
read_liberty $asap7/lib/NLDM/fakeregfile_32x46.lib

# ----------------------------------------------------------------------------
# Netlists and the functional constraints
# ----------------------------------------------------------------------------
read_verilog $::env(TOP_NETLIST)
if {[info exists ::env(BLOCK_NETLIST)] && $::env(BLOCK_NETLIST) ne ""} {
  read_verilog $::env(BLOCK_NETLIST)
}
if {![link_design tiac_top]} { cannot_run "link_design tiac_top failed" }
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
# The SAIF reader is not used: its names cannot hold '/', which every
# instance of a flattened netlist carries. The VCD holds only the measured
# window, so its first and last times bound the rates. The reader goes on
# past names it cannot find, so the share of pins with activity is checked:
# signoff's power check asks for 95%.
read_vcd -scope $::env(SCOPE) $::env(VCD)
sta::with_output_to_variable annotation { report_activity_annotation }
puts $annotation
if {![regexp {vcd\s+(\d+)} $annotation -> annotated]
    || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  cannot_run "unparsed activity annotation: $annotation"
}
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$share < 95.0} {
  cannot_run [format "activity on %.1f%% of the pins, below 95%%" $share]
}
sta::with_output_to_variable report { report_power -digits 6 }
puts $report

# Groups: internal, switching, leakage and total power in W
set groups {}
foreach line [split $report "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
         $line -> group internal switching leakage total]} {
    dict set groups $group $total
  }
}
foreach group {Total Macro Pad} {
  if {![dict exists $groups $group]} { cannot_run "report_power gave no $group line" }
}
set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
puts [format "POWER cells=%.6e total=%.6e macro=%.6e activity=%.1f%%" \
  $cells [dict get $groups Total] [dict get $groups Macro] $share]
