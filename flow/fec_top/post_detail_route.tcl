# After detailed routing: wires for the ports joined by abutment

# Give each port net that global routing left out a wire inside the overlap of the port and its
# lane pin. The shapes already join, but extraction sees a net without a wire as open.
set block [ord::get_db_block]
set joined 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [$net getWire] ne "NULL"} {
    continue
  }
  set pin [[lindex $iterms 0] getBBox]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set width [$layer getWidth]
      set x1 [expr {max([$box xMin], [$pin xMin])}]
      set x2 [expr {min([$box xMax], [$pin xMax])}]
      set y1 [expr {max([$box yMin], [$pin yMin]) + $width / 2}]
      set y2 [expr {min([$box yMax], [$pin yMax]) - $width / 2}]
      if {$x2 - $x1 < $width || $y2 <= $y1} {
        utl::error FLW 181 "[$bterm getName] does not overlap its lane pin on [$layer getName]"
      }
      set x [expr {($x1 + $x2) / 2}]
      $net clearSpecial
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y1
      $encoder addPoint $x $y2
      $encoder end
      incr joined
    }
  }
}
puts "Routing: wires on $joined port nets joined by abutment"
