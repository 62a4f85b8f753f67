# Top floorplan: lanes, SRAM pairs, clock trunk reservations, pins, scan swap

source [file join [file dirname [info script]] .. dimensions.tcl]
source [file join [file dirname [info script]] .. pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Number a lane or buffer instance by the first index in its name
proc lane_index {inst} {
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    utl::error FLW 141 "no lane index in [$inst getName]"
  }
  return $index
}

# Find the lanes and the SRAMs
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fec_lane { dict set lanes [lane_index $inst] $inst }
    fakeregfile_128x64 { dict lappend srams [lane_index $inst] $inst }
  }
}
if {[dict size $lanes] != $::lane_count} {
  utl::error FLW 142 "found [dict size $lanes] lanes, expected $::lane_count"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# Place the lanes west to east, on the port strip along the south edge
set lane_x {}
set lane_y $::port_strip_height
set lane_top [expr {$lane_y + $lane_height}]
foreach index [lsort -integer [dict keys $lanes]] {
  set x [expr {$::edge_gap + $index * ($lane_width + $::lane_gap)}]
  dict set lane_x $index $x
  place_macro -macro_name [[dict get $lanes $index] getName] -location [list $x $lane_y] -orientation R0 -exact
  [dict get $lanes $index] setPlacementStatus FIRM
}

# Stand each lane's SRAM pair on the north strip's south edge, one on each side of the lane's
# buffer column. The west macro is mirrored so that both pin edges face the column.
# The SRAM whose name reads high holds word bits 79:40 and goes east.
set strip_bottom [expr {floor(($lane_top + $::channel_width) / 0.048) * 0.048}]
set north_strip_bottom $strip_bottom
dict for {index pair} $srams {
  if {[llength $pair] != 2} {
    utl::error FLW 143 "lane $index has [llength $pair] SRAMs, expected 2"
  }
  set pair [lsort -index 0 [lmap sram $pair {
    list [regexp -nocase {high|upper} [$sram getName]] [$sram getName] $sram
  }]]
  set pair [lmap entry $pair { lindex $entry 2 }]
  set sram_width [microns [[[lindex $pair 0] getMaster] getWidth]]
  set column_centre [expr {[dict get $lane_x $index] + $lane_width / 2}]
  set west_x [expr {round(($column_centre - $::buffer_column_width / 2 - $sram_width) / $::width_grid) * $::width_grid}]
  set east_x [expr {round(($column_centre + $::buffer_column_width / 2) / $::width_grid) * $::width_grid}]

  # Give the east macro's pins the west one's phase on the M5 tracks, so that no track crosses
  # them. With a track over its pins, the router put vias on them inside the end-of-line
  # keep-out of the macro's M4 supply rails.
  set pitch [[[ord::get_db_tech] findLayer M5] getPitch]
  set pin_width [[[[[lindex $pair 0] getMaster] findMTerm {rdata_out[0]}] getBBox] dx]
  set west_pins [expr {round(($west_x + $sram_width) * $dbu) - $pin_width}]
  set east_pins [expr {round($east_x * $dbu)}]
  set shift [expr {($west_pins - $east_pins) % $pitch}]
  if {$shift > $pitch / 2} {
    set shift [expr {$shift - $pitch}]
  }
  set east_x [expr {double($east_pins + $shift) / $dbu}]
  place_macro -macro_name [[lindex $pair 0] getName] -location [list $west_x $strip_bottom] -orientation MY -exact
  place_macro -macro_name [[lindex $pair 1] getName] -location [list $east_x $strip_bottom] -orientation R0 -exact
  foreach sram $pair {
    $sram setPlacementStatus FIRM
  }
}

# Keep each buffer's overflow counter in its buffer column. Its count is read by the ring node at
# the east end of the north strip, and without a region the placer drew the counter's clk_core side
# there too, up to 300 um from the event that it counts, which took about 330 repair cells.
dict for {index x} $lane_x {
  set centre [expr {$x + $lane_width / 2}]
  set left [expr {round(($centre - $::buffer_column_width / 2) * $dbu)}]
  set right [expr {round(($centre + $::buffer_column_width / 2) * $dbu)}]
  set region [odb::dbRegion_create $block "overflow_counter$index"]
  odb::dbBox_create $region $left [expr {round($strip_bottom * $dbu)}] $right [[$block getCoreArea] yMax]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_buffer${index}/u_overflow_counter.*" [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  puts "Floorplan: overflow counter $index, $members flops kept in its buffer column"
}

# Reserve a tap site for two clock gates above each lane's north-edge centre, where its clk_core pin is
set tap_bottom [expr {$lane_top + $::macro_halo}]
dict for {index x} $lane_x {
  set centre [expr {$x + $lane_width / 2}]
  create_blockage -region [list [expr {$centre - $::tap_site_width / 2}] $tap_bottom \
    [expr {$centre + $::tap_site_width / 2}] [expr {$tap_bottom + $::tap_site_height}]]
}

# Reserve the trunk: down the die's centre from the clk_core pin to the middle of the channel above
# the lanes, then along that channel to the outer taps. Buffer sites are kept free of other cells,
# and one M7 and one M6 corridor of tracks is kept free of other wires and of the power grid.
set trunk_x [expr {$die_width / 2}]
set trunk_y [expr {$lane_top + $::channel_width / 2}]
set half [expr {$::trunk_corridor_width / 2}]
set first_tap [expr {[dict get $lane_x 0] + $lane_width / 2}]
set last_tap [expr {[dict get $lane_x [expr {$::lane_count - 1}]] + $lane_width / 2}]
create_blockage -region [list [expr {$trunk_x - $half}] [expr {$trunk_y - $half}] [expr {$trunk_x + $half}] $die_height]
create_blockage -region [list $first_tap [expr {$trunk_y - $half}] $last_tap [expr {$trunk_y + $half}]]

set track_half [expr {$::trunk_track_width / 2}]
proc keep_out {layer x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
keep_out M7 [expr {$trunk_x - $track_half}] [expr {$trunk_y - $track_half}] [expr {$trunk_x + $track_half}] $die_height
keep_out M6 $first_tap [expr {$trunk_y - $track_half}] $last_tap [expr {$trunk_y + $track_half}]

# Pins under or over a lane take the x of the lane pin that they join
proc lane_pin_x {lane pin} {
  set box [[[$lane getMaster] findMTerm $pin] getBBox]
  lassign [$lane getOrigin] x y
  microns [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
}
proc place_edge_pin {port edge x} {
  set block [ord::get_db_block]
  set top [microns [[$block getDieArea] yMax]]
  set y [expr {$edge eq "south" ? 0 : $top}]
  place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
}

# South: each lane's DSP inputs, clock and reset straight under the lane's own pins, so that
# each port's buffer in the strip stands between the port and the pin
dict for {index lane} $lanes {
  set width [bus_width rx${index}_data]
  for {set i 0} {$i < $width} {incr i} {
    place_edge_pin "rx${index}_data\[$i\]" south [lane_pin_x $lane "rx_data\[$i\]"]
  }
  for {set j 0} {$j < [bus_width rx${index}_rel]} {incr j} {
    place_edge_pin "rx${index}_rel\[$j\]" south [lane_pin_x $lane "rx_rel\[$j\]"]
  }
  place_edge_pin rx${index}_mark south [lane_pin_x $lane rx_mark]
  place_edge_pin clk_rx$index south [lane_pin_x $lane clk_rx]
  place_edge_pin rst_rx${index}_n south [lane_pin_x $lane rst_rx_n]
}

# Keep the grid's M5 straps off the port wires in the strip under each lane: off the clear band
# below the lane, so that no strap meets the lane's edge, and off a column 0.4 um wide at each
# south pin, which carries the port's wire up to its buffer and on to the lane pin. The straps
# between the columns feed the strip's rails, whose midpoints lie 54 um from the channels.
# The keep-out follows the pins, which the pin placer would move out of it.
set strip_rows_top [expr {$lane_y - $::macro_halo}]
dict for {index lane} $lanes {
  set x [dict get $lane_x $index]
  keep_out M5 $x $strip_rows_top [expr {$x + $lane_width}] $lane_y
  foreach mterm [[$lane getMaster] getMTerms] {
    set box [$mterm getBBox]
    if {[$box yMin] == 0 && [$mterm getSigType] ne "POWER" && [$mterm getSigType] ne "GROUND"} {
      set pin_x [lane_pin_x $lane [$mterm getName]]
      keep_out M5 [expr {$pin_x - 0.2}] 0 [expr {$pin_x + 0.2}] $strip_rows_top
    }
  }
}

# North: clk_core at the centre above the trunk, each lane's MAC outputs above its buffer column and SRAMs
place_edge_pin clk_core north $trunk_x
spread_pins rst_core_n north [expr {$trunk_x + 1.0}] [expr {$trunk_x + 2.0}]
set span [expr {$::buffer_column_width + 2 * $sram_width + 4.0}]
dict for {index x} $lane_x {
  set centre [expr {$x + $lane_width / 2}]
  set outputs [concat [bus_bits mac${index}_data 40] mac${index}_valid mac${index}_sof mac${index}_eof \
    [bus_bits mac${index}_corr_count 4] [bus_bits mac${index}_erase_count 4] mac${index}_uncorr \
    [lrange [bus_bits mac${index}_data 80] 40 end]]
  spread_pins $outputs north [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]
}

# West: the ring input and its clock and reset at lane 0's ring pins, then scan inputs and enable
set lane0 [dict get $lanes 0]
set ring_west [concat clk_ring rst_ring_n ring_in_frame [bus_bits ring_in_data 8]]
foreach port $ring_west {
  set box [[[$lane0 getMaster] findMTerm $port] getBBox]
  place_pin -pin_name $port -layer M4 -location [list 0 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -force_to_die_boundary
}
set strip_low [expr {$north_strip_bottom + 1.0}]
spread_pins [concat scan_en [bus_bits scan_in [bus_width scan_in]]] west $strip_low [expr {$die_height - 1.0}]

# East: ring output and scan outputs, beside the ring node at the east end of the north strip
spread_pins [concat ring_out_frame [bus_bits ring_out_data 8] [bus_bits scan_out [bus_width scan_out]]] east \
  $strip_low [expr {$die_height - 1.0}]

# Stop if a port was left out above
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 144 "port [$bterm getName] has no place in the top floorplan"
  }
}

source [file join [file dirname [info script]] .. scan_swap.tcl]
