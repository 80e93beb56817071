# ============================================================================
# floorplan.tcl : netlist to floorplan with scan flops
# ============================================================================
source [file dirname [info script]]/load.tcl

# Netlist
read_physical
read_timing
read_verilog $build/synth.v
link_design $level

# Scan flops take the place of plain flops before the core is sized
source $project/scripts/scan_swap.tcl

# Outline, rows, tracks, pins and regions of the level
source $project/flow/$level/floorplan.tcl

# Taps: signoff wants each cell within 30 um of a tap along its wells
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

read_constraints

# Every data input meets a buffer first (sign-off's port rule); the clock
# ports are left to the tree. buffer_ports puts each buffer on its pin,
# outside the rows, so the new buffers are left to the global placer.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} { $inst setPlacementStatus NONE }
}
report_cell_mix
save_stage floorplan
