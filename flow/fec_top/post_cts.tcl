# After the region and branch trees: SRAM clocks, latency matching, repair

source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set block [ord::get_db_block]

# Give each SRAM a leaf buffer of its own, beside its clock pins and driven from the same net as
# the region tree's leaf buffer nearest to it. Its two clock pins (25 fF each) load a leaf net more
# than a cluster of flops does, and hung on a flops' leaf they came 100 ps or more late.
global sram_clock_pins
set srams {}
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  dict lappend srams [[$iterm getInst] getName] $entry
}
dict for {name entries} $srams {
  lassign [lindex $entries 0] iterm root
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach sink [tree_sinks [$block findNet $root]] {
    set driver [[[$sink getNet] getFirstOutput] getInst]
    if {![is_clock_buffer $driver]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  if {$best eq ""} {
    utl::error FLW 171 "no leaf of $root for $name"
  }
  set leaf_buffer [lindex $best 1]
  set parent [[$leaf_buffer findITerm A] getNet]
  set label clkbuf_[string map {/ _ . _} $name]
  set net [odb::dbNet_create $block ${label}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $label]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  puts "Clock tree: $name clocked from [$parent getName], beside [$leaf_buffer getName]"
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay a branch after its gate or buffer until the mean latency of its sinks at the slow corner
# comes within 10 ps of the aim. Each step takes the largest delay cell that does not carry the
# mean more than 10 ps past the aim. A cell's delay here depends on the tree root that it drives,
# so each is tried and taken out again if it goes too far.
proc delay_branch {driver pins aim} {
  set output [$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set mean [lindex [latency_summary $pins slow] 1]
  puts [format "Clock branch %s: mean %.1f ps, aim %.1f ps" [$driver getName] $mean $aim]
  set cells {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  for {set count 0} {$count < 16 && $aim - $mean > 10} {incr count} {
    set added ""
    foreach cell $cells {
      set buffer [insert_buffer -net [get_nets [[$output getNet] getName]] -buffer_cell $cell -location $location \
        -buffer_name clk_core_branch_delay -net_name clk_core_branch_delay]
      estimate_parasitics -placement
      set trial [lindex [latency_summary $pins slow] 1]
      if {$trial <= $aim + 10} {
        set added $cell
        set mean $trial
        break
      }
      remove_buffers [get_full_name $buffer]
      estimate_parasitics -placement
    }
    if {$added eq ""} {
      break
    }
    puts [format "Clock branch %s: after %s, mean %.1f ps" [$driver getName] $added $mean]
  }
  return $mean
}

# Bring each SRAM region to the aim, then the ungated branch to the regions' mean
set aim $::env(REGION_CLOCK_LATENCY)
set groups [clock_groups]
set means {}
dict for {name pins} $groups {
  if {[regexp {^region(\d+)$} $name -> index]} {
    lappend means [delay_branch [$block findInst u_trunk/u_region_gate${index}.u_icg] $pins $aim]
  }
}
set region_mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
delay_branch [$block findInst clk_core_ungated_buffer] [dict get [clock_groups] ungated] $region_mean

# Read the constraints again, so that the port budgets count from the trees' mean arrival
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# Leave scan data free, so that repair pads the shift paths' hold with the same uncertainties.
# The functional mode holds scan_en at 0 and would hide them.
foreach port [get_ports -quiet {scan_en scan_in*}] {
  unset_case_analysis $port
}
source $::env(REPAIR_CONSTRAINTS)

# Buffer each port that still meets logic or a lane pin straight, and keep every port buffer
# from later repairs. Scan stitching joins the scan ports after the placer has buffered the
# others.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  set buffers {}
  foreach iterm $iterms {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [[$iterm getInst] getName]
    } else {
      set buffers {}
      break
    }
  }
  if {[llength $buffers] == 0} {
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer -net_name port_buffer]
    set buffers [list [get_full_name $buffer]]
    puts "Port buffer: [$bterm getName]"
  }
  set_dont_touch [get_cells $buffers]
}
estimate_parasitics -placement
write_clock_report 4_cts_before_repair

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_clock_report 4_cts
