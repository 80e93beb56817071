# ============================================================================
# make_eco_spare_db.tcl : a top database with one spare flop put to use
# ============================================================================
# Usage: ODB=... CHAINS=... OUT=... [SPARE=spare_ring0_dff_0] [CHAIN=39]
#          [OFF_CHAIN=1] openroad -no_init -exit tests/cases/checks/make_eco_spare_db.tcl
#
# The database counterpart of make_eco_spare_case.py, for
# scripts/check_targets.tcl with STAGE=final: writes $OUT/final.odb, a copy
# of the top's database ODB in which the spare flop SPARE takes its CLK, D
# and SE from the first flop of chain CHAIN (a ring_clk leaf net on chain
# 39) and that flop's place on the chain, and $OUT/scan_chains.txt, the
# chain list CHAINS with the spare first on the chain. With OFF_CHAIN=1 the
# spare is clocked but stays off every chain, and the list is copied
# unchanged. The new net has no wire; the inputs are read only.

set spare_name [expr {[info exists ::env(SPARE)] ? $::env(SPARE) : "spare_ring0_dff_0"}]
set chain      [expr {[info exists ::env(CHAIN)] ? $::env(CHAIN) : 39}]
set off_chain  [expr {[info exists ::env(OFF_CHAIN)] && $::env(OFF_CHAIN) eq "1"}]
file mkdir $::env(OUT)

# Chain list: the chain's header line and first flop
set stream [open $::env(CHAINS)]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set header -1
for {set i 0} {$i < [llength $lines]} {incr i} {
  if {[regexp {^chain (\d+) (\d+) (\S+)$} [lindex $lines $i] -> number length clock] && $number == $chain} {
    set header $i
    break
  }
}
if {$header < 0} { error "make_eco_spare_db: no chain $chain in $::env(CHAINS)" }
set first_name [string trim [lindex $lines [expr {$header + 1}]]]

read_db $::env(ODB)
set block [ord::get_db_block]
set first [$block findInst $first_name]
set spare [$block findInst $spare_name]
if {$first eq "NULL"} { error "make_eco_spare_db: no instance $first_name" }
if {$spare eq "NULL"} { error "make_eco_spare_db: no instance $spare_name" }

# Clock, D and SE from the chain's first flop
foreach pin {CLK D SE} {
  set net [[$first findITerm $pin] getNet]
  set iterm [$spare findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
if {!$off_chain} {
  # The spare takes the first flop's scan input; its QN feeds that flop
  set scan_in [[$first findITerm SI] getNet]
  [$spare findITerm SI] disconnect
  [$spare findITerm SI] connect $scan_in
  set new_net [odb::dbNet_create $block eco_spare_scan]
  [$first findITerm SI] disconnect
  [$first findITerm SI] connect $new_net
  [$spare findITerm QN] connect $new_net
  set lines [lreplace $lines $header $header "chain $chain [expr {$length + 1}] $clock"]
  set lines [linsert $lines [expr {$header + 1}] "  $spare_name"]
}
write_db $::env(OUT)/final.odb
set stream [open $::env(OUT)/scan_chains.txt w]
puts $stream [join $lines "\n"]
close $stream
puts "make_eco_spare_db: $spare_name clocked by [[[$spare findITerm CLK] getNet] getName], [expr {$off_chain ? "off every chain" : "first on chain $chain"}]"
