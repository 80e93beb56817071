# ============================================================================
# lane_columns.tcl : placement probe, each lane fenced in its own column
# ============================================================================
# Run as:
#   LEVEL=tiac_tile BUILD=FOLDER THREADS=4 LANE_BASE=UM LANE_HEIGHT=UM \
#     openroad -no_init -exit scripts/lane_columns.tcl
# FOLDER holds a copy of the tile's pdn.odb and pdn.sdc; the probe writes its
# place.odb and place.def there. It runs the flow's placement stage
# (flow/place.tcl) unchanged, with one difference: while global placement
# runs, each lane is held in its quarter of the core by an exclusive fence
# LANE_HEIGHT um tall, whose south edge lies LANE_BASE um above the core's
# (the strip below is left to the port buffers and the cells that the south
# pins feed). The fences are removed
# after global placement, so repair and legal placement run as in the flow
# (fences also hold the repair buffers out, which stopped the detailed
# placer with DPL-0036 in a first try). LANE_HEIGHT = 0 sets no fence: the
# flow's own placement, for comparison. After placement the probe prints each
# lane's median x and routes globally as the route stage sets the layers.

set lane_height $::env(LANE_HEIGHT)
set lane_base   $::env(LANE_BASE)

rename ::global_placement ::global_placement_flow
proc ::global_placement {args} {
  global lane_height lane_base
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  if {$lane_height > 0} {
    # Fence height on the row grid (0.27 um rows)
    set row    [[lindex [$block getRows] 0] getSite]
    set row_dy [$row getHeight]
    set height [expr {int($lane_height * $dbu)}]
    set height [expr {$height - $height % $row_dy}]
    set base   [expr {int($lane_base * $dbu)}]
    set base   [expr {[$core yMin] + $base - $base % $row_dy}]
    set width  [expr {[$core dx] / 4}]
    foreach modinst [[$block getTopModule] getChildren] {
      if {![string match tiac_lane* [[$modinst getMaster] getName]]} continue
      regexp {(\d+)} [$modinst getName] -> lane
      set region [odb::dbRegion_create $block lane_$lane]
      $region setRegionType EXCLUSIVE
      set x0 [expr {[$core xMin] + $lane * $width}]
      odb::dbBox_create $region $x0 $base [expr {$x0 + $width}] [expr {$base + $height}]
      set group [odb::dbGroup_create $region lane_$lane]
      puts [format "lane_columns: lane %d fenced, %d cells, %.2f x %.2f um from y %.2f um" $lane \
        [fence_module $group [$modinst getMaster]] \
        [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
        [expr {double($base) / $dbu}]]
    }
  }
  # As the flow does in a level with regions: the timing-driven passes
  # weight the nets only, since their buffers would join no fence
  if {$lane_height > 0} { lappend args -keep_resize_below_overflow 0 }
  global_placement_flow {*}$args
  foreach group [$block getGroups] { odb::dbGroup_destroy $group }
  foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}

# Every leaf cell of a module and its children joins the group
proc fence_module {group module} {
  set count 0
  foreach inst [$module getInsts] {
    $group addInst $inst
    incr count
  }
  foreach child [$module getChildren] {
    incr count [fence_module $group [$child getMaster]]
  }
  return $count
}

proc module_x {module} {
  set xs {}
  foreach inst [$module getInsts] { lappend xs [lindex [$inst getLocation] 0] }
  foreach child [$module getChildren] { lappend xs {*}[module_x [$child getMaster]] }
  return $xs
}

source [file dirname [info script]]/../flow/place.tcl

# Lane medians after legal placement
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
foreach modinst [[$block getTopModule] getChildren] {
  if {![string match tiac_lane* [[$modinst getMaster] getName]]} continue
  set xs [lsort -integer [module_x [$modinst getMaster]]]
  puts [format "lane_columns: %s median x %.1f um" [$modinst getName] \
    [expr {double([lindex $xs [expr {[llength $xs] / 2}]]) / $dbu}]]
}

# Global route with the route stage's layers and adjustment
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_iterations 30 -verbose
