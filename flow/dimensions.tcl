# Floorplan dimensions shared by both levels

# Lane partition
set ::lane_utilization 0.54
set ::lane_core_margin 1.08

# Die width since RTL freeze, when the outline joined the locked limits as the top's goal
# (482.544 x 160.920 um, 77,651 um2). The lanes take their width from it.
set ::frozen_die_width 482.544

# Top level, in microns
set ::lane_count 4
set ::channel_width 12.0
set ::die_aspect 3.0

# Port strip under the lanes: rows for the DSP inputs' port buffers and hold cells, above the
# 2.16 um that the tap step keeps clear of every macro. The lanes' side pins stay on the M4
# tracks and the rows on row pairs only at multiples of 2.16 um, so the strip is 4.32 um with
# eight rows. It comes out of the north strip, which keeps 4.1 um above the SRAMs for the MAC
# pins' wires.
set ::port_strip_height 4.32

# North strip: the SRAMs stand on its south edge.
# The buffer column between the two SRAMs of a pair is a channel too, so it stays under 12 um.
set ::north_strip_height 37.68
set ::macro_halo 2.16
set ::buffer_column_width 11.88

# Clock trunk reservations: buffer sites along the corridor, M6 and M7 tracks down its middle
set ::trunk_corridor_width 2.16
set ::trunk_track_width 0.64
set ::tap_site_width 5.4
set ::tap_site_height 1.08

# Grids that outlines snap to: site and M5 pitch across, two rows up
set ::width_grid 0.432
set ::height_grid 0.54

# Lanes stand on the width grid, so the channels between them come out a little under 12 um
set ::lane_gap [expr {floor($::channel_width / $::width_grid) * $::width_grid}]
set ::edge_gap [expr {ceil($::lane_gap / 2 / $::width_grid) * $::width_grid}]

proc top_width {lane_width} {
  expr {$::lane_count * $lane_width + ($::lane_count - 1) * $::lane_gap + 2 * $::edge_gap}
}
