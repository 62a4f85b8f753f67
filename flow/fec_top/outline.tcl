# Top outline from the lane's outline

source [file join [file dirname [info script]] .. dimensions.tcl]

set lane [[ord::get_db] findMaster fec_lane]
if {$lane eq "NULL"} {
  utl::error FLW 131 "no LEF for fec_lane"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]

# Four lanes with channels between them and half a channel at each side. Up the die: the port
# strip, the lanes, one more channel and the north strip.
set width [top_width $lane_width]
set height [expr {$::port_strip_height + $lane_height + $::channel_width + $::north_strip_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Top outline: lane %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $lane_width $lane_height $width $height [expr {$width / $height}]]
