# Before detailed placement: the south ports' buffers, then the clock trunk

set block [ord::get_db_block]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the lane pin that a net reaches, if it reaches one
proc lane_pin_of {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fec_lane"} {
      return $iterm
    }
  }
  return ""
}

# Fixed cells of the strip's two lower rows, which the buffers must not overlap
set ::strip_fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && [[$inst getBBox] yMin] < 2 * $::row_height} {
    lappend ::strip_fixed [$inst getBBox]
  }
}

# Stand a cell in the port strip with its centre under a pin, in the given row, on the first free
# sites to the east, and fix it there
proc place_under {inst pin row} {
  set box [$pin getBBox]
  set width [[$inst getMaster] getWidth]
  set y [expr {$row * $::row_height}]
  foreach candidate [[ord::get_db_block] getRows] {
    if {[lindex [$candidate getOrigin] 1] == $y} {
      set strip_row $candidate
      break
    }
  }
  set site [[$strip_row getSite] getWidth]
  set x [expr {(([$box xMin] + [$box xMax]) / 2 - $width / 2) / $site * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach taken $::strip_fixed {
      if {[$taken yMin] < $y + $::row_height && $y < [$taken yMax] && [$taken xMin] < $x + $width && $x < [$taken xMax]} {
        set x [expr {([$taken xMax] + $site - 1) / $site * $site}]
        set moved 1
      }
    }
  }
  $inst setOrient [$strip_row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::strip_fixed [$inst getBBox]
}

# Move each south input's port buffer into the strip's bottom row, under the lane pin that it
# drives, so that the buffers keep the lane's pin order
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![regexp {^(rx\d+_|rst_rx\d+_n$)} [$bterm getName]] || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    continue
  }
  set pin [lane_pin_of [[$buffer findITerm Y] getNet]]
  if {$pin ne "" && [llength [[[$buffer findITerm Y] getNet] getITerms]] == 2} {
    place_under $buffer $pin 0
    incr moved
  }
}

# Give each lane's clk_rx its own clock buffer in the strip's second row, under the lane's pin
set clock_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^clk_rx(\d+)$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set pin [lane_pin_of $net]
  if {$pin eq "" || [llength [$net getITerms]] != 1} {
    utl::error FLW 181 "[$bterm getName] does not reach one lane clock pin alone"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] clk_rx${index}_buffer]
  set lane_net [odb::dbNet_create $block clk_rx${index}_lane]
  $lane_net setSigType CLOCK
  $pin connect $lane_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $lane_net
  place_under $buffer $pin 1
  incr clock_buffers
}
global_connect
puts "Port strip: $moved port buffers under their lane pins, $clock_buffers clk_rx buffers"

source [file join [file dirname [info script]] trunk.tcl]
