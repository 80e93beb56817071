# ============================================================================
# view_probe.tcl : a level's timing view of one corner, with the clock pin's
#                  slew and the on-chip derate as flat timing applies them
# ============================================================================
# Run as:
#   LEVEL=tiac_tile BUILD=FOLDER THREADS=4 CORNER=fast CLK_SLEW=PS [DERATE=1] \
#     openroad -no_init -exit scripts/view_probe.tcl
# FOLDER holds a copy of the level's final.odb; the view is written to
# FOLDER/views/. The probe runs flow/views.tcl unchanged, except that the
# clk port's slew is CLK_SLEW in place of the trunk's slew that the flow
# takes from flow/tiac_tile/trunk_slew.tcl (0 gives the ideal clock pin of
# the flow up to release 1.2) and, with DERATE=1, each SDC read is followed
# by the top's on-chip derate (0.95 early, 1.05 late). It measures how much
# of the gap between the view's hold arcs and flat timing each one
# explains (runs/release_1_1.rst, section 6).
set clock_pin_slew $::env(CLK_SLEW)
rename ::read_sdc ::read_sdc_flow
proc ::read_sdc {args} {
  read_sdc_flow {*}$args
  if {[info exists ::env(DERATE)] && $::env(DERATE)} {
    set_timing_derate -early 0.95 -cell_delay -net_delay
    set_timing_derate -late  1.05 -cell_delay -net_delay
  }
  puts "view_probe: clk slew $::env(CLK_SLEW) ps, derate [expr {[info exists ::env(DERATE)] ? $::env(DERATE) : 0}]"
}
source [file dirname [info script]]/../flow/views.tcl
