# Before global routing: the trunk on M6 and M7

set block [ord::get_db_block]

# Settings of the router that OpenROAD has no command for, from the file that the make include names
source $::env(LAYOUT_SETTINGS)

# Open the trunk's M6 and M7 tracks and the port strip's M5, which the floorplan kept free of the
# power grid
foreach obstruction [$block getObstructions] {
  set layer [[[$obstruction getBBox] getTechLayer] getName]
  if {$layer in {M5 M6 M7}} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Route the trunk and the upper levels of the trees on M6 and M7. Nets at register clock pins
# keep the signal layers.
set_routing_layers -clock M6-M7

# Give the trunk nets double width on M6 and M7 and double spacing on every routing layer. The
# branch nets end at the gates' clock pins, which the clock layer range leaves out, and route
# in the channel on M2 to M5.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M2:M7 *2}
foreach net [$block getNets] {
  if {[string match clk_core_trunk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
