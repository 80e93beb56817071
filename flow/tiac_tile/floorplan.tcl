# ============================================================================
# floorplan.tcl : tile outline, pins and lane columns
# ============================================================================
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the placed cells at 58% utilization. Placement changes the
# scan netlist's cell area: run tile_7 placed 3,197.9 um2 of standard cells
# from 3,273.7 um2 at the floorplan (factor 0.977; repair removed more
# buffering than the taps added). The outline is 1:2 (width to height) at
# the die. The margin of 1.08 um (4 rows, 20 sites) leaves room for the
# pins outside the core rows.
set utilization  0.58
set place_factor 0.977
set margin       1.08
set site_width   0.054
set row_height   0.270

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$cell_area * $place_factor / $utilization}]

# Die width W from (W - 2m)(2W - 2m) = core area, rounded to the nearest M5
# pin pitch and site grid (0.432 um); height on rows and the M4 pitch (2.16 um)
set root        [expr {sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $core_area))}]
set die_width   [expr {(6 * $margin + $root) / 4.0}]
set die_width   [expr {round($die_width / 0.432) * 0.432}]
set die_height  [expr {ceil((2 * $die_width) / 2.16) * 2.16}]
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cell_area $die_width $die_height $core_width $core_height]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $asap7/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# South and north pins stand on M5 (vertical), west and east pins on M4
# (horizontal), every third track at least.
set m5_offset 0.012
set m5_pitch  0.048
set m4_offset 0.012
set m4_pitch  0.048
set pin_depth 0.3
set slot_step [expr {3 * $m5_pitch}]

proc bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc on_track {x offset pitch} {
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

proc put_pin {name layer x y} {
  global pin_depth
  if {$layer eq "M5"} {
    set size [list 0.024 $pin_depth]
  } else {
    set size [list $pin_depth 0.024]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size $size -force_to_die_boundary -placed_status
}

# South edge slots, every third M5 track across the core
set slots {}
set x [on_track [expr {$margin + 0.5}] $m5_offset $m5_pitch]
while {$x < $die_width - $margin - 0.5} {
  lappend slots $x
  set x [expr {$x + $slot_step}]
}
set slot_count [llength $slots]
set middle     [expr {$slot_count / 2}]
set taken      [dict create $middle clk]

# Samples in lane order across the whole edge (lane 4t-4 west), each own
# lane's overload flag beside its sample
set lane_ordered {}
for {set sample 0} {$sample < 12} {incr sample} {
  for {set b 0} {$b < 8} {incr b} {
    lappend lane_ordered "fd_data\[[expr {8 * $sample + $b}]\]"
  }
  if {$sample >= 4 && $sample < 8} {
    lappend lane_ordered "fd_ovr\[[expr {$sample - 4}]\]"
  }
}
set count [llength $lane_ordered]
for {set i 0} {$i < $count} {incr i} {
  set slot [expr {round(($i + 0.5) * $slot_count / double($count))}]
  while {[dict exists $taken $slot]} { incr slot }
  dict set taken $slot [lindex $lane_ordered $i]
}

# Control, broadcast and read-out nearest the middle, where tiac_tctl and
# tiac_coef sit; clk takes the middle slot itself
set central [concat rst_n [bits tile_id*] fd_valid fd_accept [bits ctl_*] \
  scan_en [bits scan_in*] [bits scan_out*] cb_valid [bits cb_tile*] \
  [bits cb_lane*] [bits cb_data*] [bits rd_lane*] [bits rd_data*]]
set free {}
for {set slot 0} {$slot < $slot_count} {incr slot} {
  if {![dict exists $taken $slot]} { lappend free [list $slot [expr {abs($slot - $middle)}]] }
}
set free [lsort -integer -index 1 $free]
if {[llength $central] > [llength $free]} {
  error "floorplan: [llength $central] south pins for [llength $free] free slots"
}
foreach name $central entry [lrange $free 0 [expr {[llength $central] - 1}]] {
  dict set taken [lindex $entry 0] $name
}
dict for {slot name} $taken {
  put_pin $name M5 [lindex $slots $slot] 0
}

# North edge: each lane's corrected sample and overload flag over its column
set column_width [expr {$core_width / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names {}
  for {set b 0} {$b < 10} {incr b} { lappend names "q_data\[[expr {10 * $lane + $b}]\]" }
  lappend names "q_ovr\[$lane\]"
  set center [expr {$margin + ($lane + 0.5) * $column_width}]
  set first  [expr {$center - ([llength $names] - 1) / 2.0 * 2 * $slot_step}]
  foreach name $names {
    put_pin $name M5 [on_track $first $m5_offset $m5_pitch] $die_height
    set first [expr {$first + 2 * $slot_step}]
  }
}
put_pin q_valid M5 [on_track [expr {$die_width / 2.0}] $m5_offset $m5_pitch] $die_height

# West and east edges near the top: neighbour exchange on M4
set y_top [expr {$die_height - $margin - 1.0}]
foreach {edge x groups} [list west 0 {nb_q0_out* nb_q3_in*} east $die_width {nb_q0_in* nb_q3_out*}] {
  set y $y_top
  foreach pattern $groups {
    foreach name [bits $pattern] {
      put_pin $name M4 $x [on_track $y $m4_offset $m4_pitch]
      set y [expr {$y - 4 * $m4_pitch}]
    }
  }
}

# ----------------------------------------------------------------------------
# Lane columns
# ----------------------------------------------------------------------------
# Each lane's inputs (fd_*) and outputs (q_*) sit under and over its own
# quarter of the core, so the placer puts each lane in its column from the
# connectivity. No region holds them: four lane regions cover the core, and
# the global placer then has no room left for the other cells (GPL-0301).
# check_targets.tcl measures each lane's column after placement.
