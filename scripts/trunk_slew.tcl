# ============================================================================
# trunk_slew.tcl : clock slew at the tiles' clock pins of the routed top
# ============================================================================
# Run as:
#   LEVEL=tiac_top BUILD=FOLDER THREADS=2 CORNER=slow SPEF=FILE \
#     openroad -no_init -exit scripts/trunk_slew.tcl
# FOLDER holds the top's final.odb, and FOLDER/../tiac_tile/views the
# tile's views (flow/load.tcl reads the one of CORNER). SPEF is the top's
# extraction for that corner. Prints the late (max) and early (min) slew of
# a rise and a fall at every tile's clk pin, in ps, then the largest and
# smallest over the pins. Fails when a pin has no slew.
source [file dirname [info script]]/../flow/load.tcl
set corner $::env(CORNER)

read_timing
read_db $build/final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $project/constraints/tiac_top.func.sdc

# Tile clock pins, found by the instance's master, and their drivers
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "tiac_tile"} continue
  set pin [get_pins [$inst getName]/clk]
  lappend pins $pin
  set driver($pin) "none"
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver($pin) "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
}
if {[llength $pins] != 8} {
  puts "trunk_slew: FAIL [llength $pins] tile clock pins, 8 expected"
  exit 1
}

set kinds {slew_max_rise slew_max_fall slew_min_rise slew_min_fall}
puts [format "trunk_slew: %-8s %-14s %9s %9s %9s %9s  %s" corner pin "late r" "late f" "early r" "early f" driver]
foreach kind $kinds { set values($kind) {} }
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
  set row {}
  foreach kind $kinds {
    set slew [get_property $pin $kind]
    if {![string is double -strict $slew]} {
      puts "trunk_slew: FAIL no $kind at [get_full_name $pin]"
      exit 1
    }
    lappend values($kind) $slew
    lappend row [format %9.2f $slew]
  }
  puts [format "trunk_slew: %-8s %-14s %s  %s" $corner [get_full_name $pin] [join $row " "] $driver($pin)]
}
foreach kind $kinds {
  set sorted [lsort -real $values($kind)]
  puts [format "trunk_slew: %-8s %-14s %.2f to %.2f ps" $corner $kind [lindex $sorted 0] [lindex $sorted end]]
}
