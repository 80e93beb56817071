# ============================================================================
# floorplan.tcl : top outline, tiles, SRAMs, unit regions and pins
# ============================================================================
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Eight tiles stand in one row along the north core edge, tile 0 west, with
# channels of 9.936 um (23 sites of 0.432 um), under the specification's
# 10 um: every tile steps by the same pitch on the 0.432 um grid (tile
# origins rounded one by one gave channels of 10.368 um). The channels
# carry the repair buffers of nets that cross the row (run top_5 could not
# legalize 17 of them over the tiles). The outline is 3:1, and the band
# below the tiles takes the rest of the height: 505.872 x 170.64 um
# (86,322 um2, under the 86,500 um2 goal) with tiles of 54.0 x 108.0 um.
set margin  2.16
set channel 9.936

set tiles {}
for {set t 0} {$t < 8} {incr t} {
  set inst [$block findInst "u_tile_$t"]
  if {$inst eq "NULL"} { error "floorplan: no instance u_tile_$t" }
  lappend tiles $inst
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [expr {[$tile_master getWidth]  / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

set row_width   [expr {8 * $tile_width + 7 * $channel}]
set die_width   [expr {ceil(($row_width + 2 * $margin) / 0.432) * 0.432}]
set die_height  [expr {ceil(($die_width / 3.0) / 2.16) * 2.16}]
set band_height [expr {$die_height - 2 * $margin - $tile_height}]
puts [format "floorplan: die %.3f x %.3f um, tiles %.3f x %.3f um, band %.1f um" \
  $die_width $die_height $tile_width $tile_height $band_height]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $asap7/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Tile origins on the M5 pitch and the site grid (0.432 um) so that the
# tiles' pins and straps stay on the top's tracks.
set x0       [expr {round((($die_width - $row_width) / 2.0) / 0.432) * 0.432}]
set tile_top [expr {$die_height - $margin}]
set tile_y   [expr {floor(($tile_top - $tile_height) / 0.27) * 0.27}]
set tile_x   {}
for {set t 0} {$t < 8} {incr t} {
  set x [expr {$x0 + $t * ($tile_width + $channel)}]
  lappend tile_x $x
  place_macro -macro_name "u_tile_$t" -location [list $x $tile_y] -orientation R0
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The six SRAMs sit in the middle of the band beside tiac_seq, in two groups
# of three. The pins are on the LEF's west edge: the east group stands R0 and
# the west group MY, so both pin edges face the sequencer between them.
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 6} { error "floorplan: found [llength $srams] SRAMs, expected 6" }
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [expr {[$sram_master getWidth]  / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set center      [expr {$die_width / 2.0}]
set band_y0     $margin
set sram_y      [expr {round(($band_y0 + ($band_height - $sram_height) / 2.0) / 0.27) * 0.27}]

# Each SRAM leaves 12 um of channel at its pin edge for about five hold
# buffers a pin. The innermost pin edges stand 15 um either side of the
# centre line, where the sequencer's read and write ports sit.
set sram_pitch [expr {$sram_width + 12.0}]
for {set i 0} {$i < 6} {incr i} {
  set inst [lindex $srams $i]
  if {$i < 3} {
    set x [expr {$center - 15.0 - $i * $sram_pitch - $sram_width}]
    set orient MY
  } else {
    set x [expr {$center + 15.0 + ($i - 3) * $sram_pitch}]
    set orient R0
  }
  set x [expr {round($x / 0.432) * 0.432}]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient
}

# Global placement must not move a macro
foreach inst [concat $tiles $srams] {
  $inst setPlacementStatus FIRM
}

# Rows stop 2 um short of every macro
cut_rows -halo_width_x 2 -halo_width_y 2

# ----------------------------------------------------------------------------
# Unit placement
# ----------------------------------------------------------------------------
# The units have no regions. With a region for each of the ring node, time
# base, sequencer and spur monitor, the global placer diverged in a region
# and stopped at 19.5% overflow, and legalization then failed on 119 cells
# (run top_2). The fixed SRAMs in the band's middle, the ADC pins along the
# south edge, the ring pins on the west edge and the tiles' pins hold each
# unit by its connections; scripts/unit_spread.tcl reports where each unit
# lies.
set band_y1 [expr {$margin + $band_height - 2.0}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# South and north pins on M5, west and east pins on M4. ADC inputs and
# corrected outputs are in lane order under and over their tile's lane
# column, lane 0 west.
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
  if {$layer eq "M5"} {
    set size {0.024 0.3}
  } else {
    set size {0.3 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list [on_track $x 0.012 0.048] $y] \
    -pin_size $size -force_to_die_boundary -placed_status
}

proc put_row {names layer x0 x1 y} {
  set count [llength $names]
  set step  [expr {($x1 - $x0) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    put_pin [lindex $names $i] $layer [expr {$x0 + ($i + 0.5) * $step}] $y
  }
}

set lane_width [expr {$tile_width / 4.0}]
for {set lane 0} {$lane < 32} {incr lane} {
  set column_x0 [expr {[lindex $tile_x [expr {$lane / 4}]] + ($lane % 4) * $lane_width}]
  set column_x1 [expr {$column_x0 + $lane_width}]

  # Tile t's scan ports stand in the middle of its south strip, under its
  # scan pins (the middle of the tile's south edge): run top_5's chains ran
  # 490 um to the east edge and missed output setup by 90.4 ps. Lanes 4t+1
  # and 4t+2 leave 1.5 um each beside the tile's middle for them.
  set south {}
  for {set b 0} {$b < 8} {incr b} { lappend south "adc_data\[[expr {8 * $lane + $b}]\]" }
  lappend south "adc_ovr\[$lane\]"
  set row_x0 [expr {$column_x0 + 0.3}]
  set row_x1 [expr {$column_x1 - 0.3}]
  if {$lane % 4 == 1} { set row_x1 [expr {$column_x1 - 1.5}] }
  if {$lane % 4 == 2} { set row_x0 [expr {$column_x0 + 1.5}] }
  put_row $south M5 $row_x0 $row_x1 0

  set north {}
  for {set b 0} {$b < 10} {incr b} { lappend north "cor_data\[[expr {10 * $lane + $b}]\]" }
  lappend north "cor_ovr\[$lane\]"
  put_row $north M5 [expr {$column_x0 + 0.3}] [expr {$column_x1 - 0.3}] $die_height
}

# Clock and reset at the middle of the south edge, valid flags beside them
put_row {adc_valid rst_n clk} M5 [expr {$center - 3.0}] [expr {$center + 3.0}] 0
put_pin cor_valid M5 $center $die_height

# Ring and link state on the west edge, scan on the east edge, in the band
proc put_column {names x y0 y1} {
  set count [llength $names]
  set step  [expr {($y1 - $y0) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {$y0 + ($i + 0.5) * $step}]
    put_pin [lindex $names $i] M4 $x [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  }
}
set west [concat ring_clk ring_rst_n [bits ring_node_id*] ring_in_valid [bits ring_in_data*] \
  ring_out_valid [bits ring_out_data*] link_active]
put_column $west 0 [expr {$band_y0 + 4.0}] [expr {$band_y1 - 4.0}]
# The tiles' chains: scan_in and scan_out 4t to 4t+3 under tile t's middle,
# every third M5 track (0.144 um), inputs west of the middle, outputs east
for {set t 0} {$t < 8} {incr t} {
  set middle [expr {[lindex $tile_x $t] + $tile_width / 2.0}]
  for {set c 0} {$c < 4} {incr c} {
    set chain [expr {4 * $t + $c}]
    put_pin "scan_in\[$chain\]"  M5 [expr {$middle - 0.216 - (3 - $c) * 0.144}] 0
    put_pin "scan_out\[$chain\]" M5 [expr {$middle + 0.216 + $c * 0.144}] 0
  }
}
# The top's own chains (32 to 39) and the test controls on the east edge
set east [list scan_en test_mode]
foreach name [concat [bits scan_in*] [bits scan_out*]] {
  if {[regexp {\[([0-9]+)\]} $name -> chain] && $chain >= 32} { lappend east $name }
}
put_column $east $die_width [expr {$band_y0 + 2.0}] [expr {$band_y1 - 2.0}]

# ----------------------------------------------------------------------------
# Output port buffers
# ----------------------------------------------------------------------------
# Every output leaves through a buffer (sign-off's port rule). The corrected
# outputs have theirs from the RTL; the scan outputs come straight from the
# tiles, so each output driven by anything else gets a buffer here, left to
# the global placer.
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
  }
  if {$buffered} continue
  incr added

  # The port keeps its net, now driven by the buffer; the old driver and
  # any other loads move to a new net ahead of the buffer
  set inner  [odb::dbNet_create $block "port_out_net_$added"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "port_out_buf_$added"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
}
puts "floorplan: $added output ports buffered"
