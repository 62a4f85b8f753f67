# Lane outline from the frozen die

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

# Take the lane's width from the frozen die and its height from the 3:1 rule. The die is the port
# strip, h, c and the north strip tall, so h = top width / 3 - c - both strips.
proc lane_height {width} {
  expr {[top_width $width] / $::die_aspect - $::port_strip_height - $::channel_width - $::north_strip_height}
}
set exact_width [expr {($::frozen_die_width - ($::lane_count - 1) * $::lane_gap - 2 * $::edge_gap) / $::lane_count}]

# Snap to the site and M5 pitch across and to row pairs up
set width [expr {round($exact_width / $::width_grid) * $::width_grid}]
set height [expr {round([lane_height $exact_width] / $::height_grid) * $::height_grid}]
set margin $::lane_core_margin
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

set utilization [expr {$cell_area / (($width - 2 * $margin) * ($height - 2 * $margin))}]
puts [format "Lane outline: cell area %.1f um2, die %.3f x %.3f um, core utilization %.1f%%" \
  $cell_area $width $height [expr {100 * $utilization}]]

# Stop if the netlist no longer fits the frozen outline at the specified utilization
if {abs($utilization - $::lane_utilization) > 0.01} {
  utl::error FLW 131 [format "the netlist fills the frozen lane outline to %.1f%%, not %.0f%% within one point" \
    [expr {100 * $utilization}] [expr {100 * $::lane_utilization}]]
}
