# Spare cell groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Cells of a group, one row for each tie cell, as name, master and count. No tie cell drives more
# than 12 input pins. The AO22 serves as the two-input mux, with one of the group's inverters
# giving the inverted select, because the kit has no mux cell. The rising-edge spare is a scan flop,
# so that a flop taken into use later is a scan flop like the others. The kit's falling-edge flop
# has no scan twin.
set ::spare_contents {
  full {
    {inv INVx1 2 nand2 NAND2x1 2 nor2 NOR2x1 2}
    {aoi21 AOI21x1 1 oai21 OAI21x1 1 ao22 AO22x1 1}
    {xor2 XOR2x1 1 buf BUFx2 1 sdfh SDFHx1 1 dfflqn DFFLQNx1 1}
  }
  logic {
    {inv INVx1 4 nand2 NAND2x1 4}
    {nor2 NOR2x1 4 ao22 AO22x1 1}
    {ao22 AO22x1 3}
  }
}

# Use RVT, as synthesis does for nearly all flops and most gates. RVT also leaks least while the
# spares wait, and power recovery turned free LVT spare flops into RVT.
set flavour _ASAP7_75t_R
set tie_master [[ord::get_db] findMaster TIELOx1$flavour]

# Collect the placed cell centres of each region
set regions {}
foreach {region minimum} $::env(SPARE_REGIONS) {
  dict set regions $region {}
}
foreach inst [$block getInsts] {
  set region [lindex [split [$inst getName] /] 0]
  if {![dict exists $regions $region] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend regions $region [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {region cells} $regions {
  if {[llength $cells] == 0} {
    utl::error FLW 171 "spares: region $region has no placed cells"
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {point cells} {
  set best ""
  foreach cell $cells {
    if {$best eq "" || [distance $point $cell] < [distance $point $best]} {
      set best $cell
    }
  }
  return $best
}

# Add count points over a region's cells, apart from the points that it already has. Each new point
# goes to the square of side reach that holds most of the cells still farther than reach from every
# point, at the cell nearest their mean, so that it lies where the placer put logic.
proc spread_points {cells taken count reach} {
  set points {}
  while {[llength $points] < $count} {
    set squares {}
    set others [concat $taken $points]
    foreach cell $cells {
      if {[llength $others] && [distance $cell [nearest $cell $others]] < $reach} {
        continue
      }
      dict lappend squares "[expr {[lindex $cell 0] / $reach}] [expr {[lindex $cell 1] / $reach}]" $cell
    }
    if {[dict size $squares] == 0} {
      set reach [expr {$reach / 2}]
      continue
    }
    set fullest {}
    dict for {square members} $squares {
      if {[llength $members] > [llength $fullest]} {
        set fullest $members
      }
    }
    set sum_x 0
    set sum_y 0
    foreach cell $fullest {
      incr sum_x [lindex $cell 0]
      incr sum_y [lindex $cell 1]
    }
    lappend points [nearest [list [expr {$sum_x / [llength $fullest]}] [expr {$sum_y / [llength $fullest]}]] $fullest]
  }
  return $points
}

# Lay a grid over the core and give each grid cell's point to the region with most cells in it,
# at that region's cell nearest the grid cell's centre
set groups {}
if {[info exists ::env(SPARE_GRID)]} {
  lassign $::env(SPARE_GRID) columns grid_rows
  set core [$block getCoreArea]
  set pitch_x [expr {double([$core dx]) / $columns}]
  set pitch_y [expr {double([$core dy]) / $grid_rows}]
  set bins {}
  dict for {region cells} $regions {
    foreach cell $cells {
      set column [expr {min($columns - 1, int(([lindex $cell 0] - [$core xMin]) / $pitch_x))}]
      set row [expr {min($grid_rows - 1, int(([lindex $cell 1] - [$core yMin]) / $pitch_y))}]
      dict lappend bins "$row $column" $region $cell
    }
  }
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {![dict exists $bins "$row $column"]} {
        continue
      }
      set counts {}
      set owned {}
      foreach {region cell} [dict get $bins "$row $column"] {
        dict incr counts $region
        dict lappend owned $region $cell
      }
      set owner [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
      set centre [list [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}] \
        [expr {int([$core yMin] + ($row + 0.5) * $pitch_y)}]]
      lappend groups [list $owner full [nearest $centre [dict get $owned $owner]]]
    }
  }
  puts "Spares: [llength $groups] grid points on a $columns x $grid_rows grid of [format %.1f [expr {$pitch_x / $dbu}]] x [format %.1f [expr {$pitch_y / $dbu}]] um"
}

# Bring each region up to its minimum of full groups. New points seek the cells more than 10 um
# from any group.
set reach [expr {10 * $dbu}]
proc region_points {groups region} {
  set points {}
  foreach group $groups {
    if {[lindex $group 0] eq $region} {
      lappend points [lindex $group 2]
    }
  }
  return $points
}
foreach {region minimum} $::env(SPARE_REGIONS) {
  set taken [region_points $groups $region]
  set missing [expr {$minimum - [llength $taken]}]
  if {$missing > 0} {
    foreach point [spread_points [dict get $regions $region] $taken $missing $reach] {
      lappend groups [list $region full $point]
    }
  }
}

# Stack each group of gates alone on one of the region's full groups, in the three rows above it
if {[info exists ::env(SPARE_LOGIC_GROUPS)]} {
  foreach {region count} $::env(SPARE_LOGIC_GROUPS) {
    set taken [region_points $groups $region]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $taken [expr {$i % [llength $taken]}]] x y
      lappend groups [list $region logic [list $x [expr {$y + 3 * $row_height}]]]
    }
  }
}

# Find the row nearest a height among those that span x
proc row_at {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set gap [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $row
      set best_gap $gap
    }
  }
  return $best
}

# Create each group's cells in a block of rows centred on its point, every input tied low and
# every output left open. Detailed placement legalizes them.
set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report "# region group contents x_um y_um cells area_um2"
set numbers {}
set combinational {}
set created 0
foreach group [lsort -index 0 $groups] {
  lassign $group region contents point
  lassign $point x y
  set label [string range $region 2 end]
  set number [expr {[dict exists $numbers $region] ? [dict get $numbers $region] : 0}]
  dict set numbers $region [expr {$number + 1}]
  set prefix [format spare_%s_%02d $label $number]
  set rows [dict get $::spare_contents $contents]
  set area 0.0
  set cells 0
  set kinds {}
  for {set tie_index 0} {$tie_index < [llength $rows]} {incr tie_index} {
    set row_cells [lindex $rows $tie_index]
    set row [row_at $x [expr {$y + ($tie_index - [llength $rows] / 2) * $row_height}]]
    set box [$row getBBox]
    set width [$tie_master getWidth]
    foreach {kind master_name count} $row_cells {
      incr width [expr {$count * [[[ord::get_db] findMaster $master_name$flavour] getWidth]}]
    }
    set left [expr {[$box xMin] + ($x - $width / 2 - [$box xMin]) / $site_width * $site_width}]
    set left [expr {max([$box xMin], min([$box xMax] - $width, $left))}]

    # Put the tie cell first in the row, then the cells that it holds low
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
    set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
    [$tie findITerm L] connect $net
    set placed [list $tie]
    foreach {kind master_name count} $row_cells {
      set master [[ord::get_db] findMaster $master_name$flavour]
      for {set i 0} {$i < $count} {incr i} {
        set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        dict set kinds $kind [expr {$index + 1}]
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            [$inst findITerm [$mterm getName]] connect $net
          }
        }
        lappend placed $inst
      }
    }
    foreach inst $placed {
      set master [$inst getMaster]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus PLACED
      incr left [$master getWidth]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      incr cells
      if {![regexp {^(SDF|DFF)} [$master getName]]} {
        lappend combinational [$inst getName]
      }
    }
  }
  incr created $cells
  puts $report [format "%s %02d %s %.3f %.3f %d %.4f" $label $number $contents [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $cells $area]
}
close $report

# Join the spares to the supplies, then keep the combinational ones from repair. The flops stay
# free, because the clock tree builder stops on a dont_touch flop.
global_connect
set_dont_touch [get_cells $combinational]
puts "Spares: $created cells in [llength $groups] groups, [llength $combinational] of them dont_touch, report in $::env(REPORTS_DIR)/spares.rpt"
