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
report_cell_mix
save_stage floorplan
