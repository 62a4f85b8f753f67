# Lane outline from the netlist's cell area

source [file join [file dirname [info script]] .. dimensions.tcl]
source [file join [file dirname [info script]] .. scan_twins.tcl]

# Sum the standard-cell area of the synthesized netlist, each flop counted as the scan flop
# that replaces it later in the floorplan step
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {$cell_area / $::lane_utilization}]

# Size the lane so that four of them, the channels and both strips make the top's 3:1 die.
# The die is the port strip, h, c and the north strip tall, so h = top width / 3 - c - both strips.
proc lane_height {width} {
  expr {[top_width $width] / $::die_aspect - $::port_strip_height - $::channel_width - $::north_strip_height}
}
proc lane_core_area {width} {
  set margin [expr {2 * $::lane_core_margin}]
  expr {($width - $margin) * max([lane_height $width] - $margin, 0.0)}
}
set low 0.0
set high 1000.0
while {$high - $low > 0.001} {
  set width [expr {($low + $high) / 2}]
  if {[lane_core_area $width] < $core_area} {
    set low $width
  } else {
    set high $width
  }
}

# Snap to the site and M5 pitch across and to row pairs up
set width [expr {round($high / $::width_grid) * $::width_grid}]
set height [expr {round([lane_height $high] / $::height_grid) * $::height_grid}]
set margin $::lane_core_margin
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

set utilization [expr {$cell_area / (($width - 2 * $margin) * ($height - 2 * $margin))}]
puts [format "Lane outline: cell area %.1f um2, die %.3f x %.3f um, core utilization %.1f%%" \
  $cell_area $width $height [expr {100 * $utilization}]]
