# ============================================================================
# make_placed_case.tcl : small placed database for the utilization check
# ============================================================================
# Usage: NETLIST=... TOP=... UTILIZATION=... OUT=... openroad -no_init -exit tests/checks/make_placed_case.tcl

set asap7 $::env(FLOW_HOME)/platforms/asap7
read_lef $asap7/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $asap7/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Core sized from the cells at the given utilization, 1:2 as the tile
initialize_floorplan -utilization $::env(UTILIZATION) -aspect_ratio 2 \
  -core_space 1.08 -site asap7sc7p5t

# Cells side by side along the rows, from the south-west corner
set block [ord::get_db_block]
set rows  [$block getRows]
set row_index 0
set row  [lindex $rows $row_index]
set x    [[$row getBBox] xMin]
foreach inst [$block getInsts] {
  set width [[$inst getMaster] getWidth]
  if {$x + $width > [[$row getBBox] xMax]} {
    incr row_index
    set row [lindex $rows $row_index]
    set x   [[$row getBBox] xMin]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  set x [expr {$x + $width}]
}
write_db $::env(OUT)
