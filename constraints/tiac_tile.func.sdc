# ============================================================================
# tiac_tile.func.sdc : tile constraints, functional mode
# ============================================================================
# Units: ps and fF (ASAP7 Liberty).
#
# Tile port budgets are derived from the top's register-to-pin paths, counted
# from the mean clock arrival, at the slow corner:
#
#   port group                  top end                        top share  budget
#   fd_*, ctl_*                 replicated top flop at the     clk-to-Q 60 + buffer and
#                               tile's south edge              20 um wire 40 + margin 50   150 in
#   cb_*, rd_lane               tiac_seq in the band's middle  clk-to-Q 60 + 300 um of
#                               to the farthest tile           buffered wire 300 + 40      400 in
#   rd_data                     captured in tiac_seq           the same path back           400 out
#   q_*                         top north port, 445 budget     445 + port buffer and
#                                                              10 um wire 40                485 out
#   nb_*, rst_n, tile_id, scan  top feeder and reset registers 45% of the clock             400
#
# Minimum input delays are the top's fast-corner clock-to-Q (20 ps) with no
# wire. Minimum output delays are 0 (a top register captures them).

# Flow variables
# tiac_scan_free 1: the flow leaves scan_en free so that repair also sees the
# shift paths' hold. tiac_views 1: timing views are written without a driving
# cell on clk, because write_timing_model adds it into every arc.
if {![info exists ::tiac_scan_free]} { set ::tiac_scan_free 0 }
if {![info exists ::tiac_views]}     { set ::tiac_views     0 }

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 888.9 [get_ports clk]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift is off.
if {!$::tiac_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow only: scan_en moves in scan shift alone, whose clock is 10 ns,
  # so its paths get eleven clk periods for setup.
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  set_multicycle_path -hold  10 -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
if {!$::tiac_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set share   [expr {0.45 * 888.9}]

# Feeders and strobes, south edge
set south_near [get_ports {fd_* ctl_*}]
set_input_delay {*}$outside -max 150 $south_near
set_input_delay {*}$outside -min 20  $south_near

# Coefficient broadcast and read-out, south edge
set broadcast [get_ports {cb_* rd_lane*}]
set_input_delay  {*}$outside -max $share $broadcast
set_input_delay  {*}$outside -min 20  $broadcast
set_output_delay {*}$outside -max $share [get_ports rd_data*]
set_output_delay {*}$outside -min 0   [get_ports rd_data*]

# Corrected outputs, north edge
set_output_delay {*}$outside -max 485 [get_ports q_*]
set_output_delay {*}$outside -min 0   [get_ports q_*]

# Neighbour exchange, west and east edges
set_input_delay  {*}$outside -max $share [get_ports nb_*_in*]
set_input_delay  {*}$outside -min 20  [get_ports nb_*_in*]
set_output_delay {*}$outside -max $share [get_ports nb_*_out*]
set_output_delay {*}$outside -min 0   [get_ports nb_*_out*]

# Reset, strap and scan ports
set rest [get_ports {rst_n tile_id* scan_en scan_in*}]
set_input_delay  {*}$outside -max $share $rest
set_input_delay  {*}$outside -min 20  $rest
set_output_delay {*}$outside -max $share [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
