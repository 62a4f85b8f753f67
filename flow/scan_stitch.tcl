# Scan chain stitching by location

set max_chain_length 1000
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Group the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 111 "no clock port found for scan flop [$inst getName]"
  }
  dict lappend domains $root $inst
}

# Find the free scan ports: inputs that drive nothing and outputs tied off
proc driven_by_constant {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[regexp {^scan_in\[(\d+)\]$} $name -> index]} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free_inputs $index
    }
  } elseif {[regexp {^scan_out\[(\d+)\]$} $name -> index]} {
    if {$net eq "NULL" || [driven_by_constant $net]} {
      lappend free_outputs $index
    }
  }
}
set free_ports {}
foreach index $free_inputs {
  if {$index in $free_outputs} {
    set y [[[$block findBTerm "scan_in\[$index\]"] getBBox] yMin]
    lappend free_ports [list $index $y]
  }
}

# Count the chains each domain needs
set needed {}
set total_needed 0
dict for {root flops} $domains {
  set count [expr {([llength $flops] + $max_chain_length - 1) / $max_chain_length}]
  dict set needed $root $count
  incr total_needed $count
  puts "Scan: $root has [llength $flops] scan flops, $count chains of at most $max_chain_length"
}
puts "Scan: $total_needed chains needed, [llength $free_ports] free scan port pairs"

# Give each domain the ports that the settings assign it, so that the shift-mode constraints
# can time every scan port against its chain's own clock
if {![info exists ::env(SCAN_PORT_DOMAINS)]} {
  utl::error FLW 114 "SCAN_PORT_DOMAINS is not set"
}
set port_domains {}
foreach {index root} $::env(SCAN_PORT_DOMAINS) {
  if {[lsearch -index 0 $free_ports $index] < 0} {
    utl::error FLW 115 "scan port $index, assigned to $root, is not a free scan port pair"
  }
  dict lappend port_domains $root $index
}
set chain_counts {}
dict for {root count} $needed {
  if {![dict exists $port_domains $root]} {
    utl::error FLW 116 "no scan port is assigned to clock domain $root"
  }
  set assigned [llength [dict get $port_domains $root]]
  if {$assigned < $count} {
    utl::error FLW 117 "$root needs $count chains of at most $max_chain_length flops, only $assigned ports are assigned to it"
  }
  dict set chain_counts $root $assigned
}

# Cut each domain into horizontal bands, one a chain, and order each band west to east in columns
set column_width [expr {int(4.0 * $dbu)}]
set chains {}
dict for {root flops} $domains {
  set count [dict get $chain_counts $root]
  set by_height [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[location $inst] }]]
  set band_size [expr {([llength $by_height] + $count - 1) / $count}]
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $by_height [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
    if {[llength $members] == 0} {
      continue
    }
    set ordered {}
    foreach entry $members {
      lassign $entry inst x y
      set column [expr {$x / $column_width}]
      set rank [expr {$column % 2 ? -$y : $y}]
      lappend ordered [list $inst $column $rank]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
    set middle [lindex $members [expr {[llength $members] / 2}] 2]
    lappend chains [list $middle $root [lmap entry $ordered { lindex $entry 0 }]]
  }
}

# Give each domain's ports to its chains from south to north
set chains [lsort -integer -index 0 $chains]
set ports {}
set next_port {}
foreach chain $chains {
  set root [lindex $chain 1]
  set position [expr {[dict exists $next_port $root] ? [dict get $next_port $root] : 0}]
  lappend ports [list [lindex [dict get $port_domains $root] $position]]
  dict set next_port $root [expr {$position + 1}]
}

# Find the falling-edge copy of each scan flop: a plain falling-edge flop whose D is the scan
# flop's output, straight or through one inverter or buffer
proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set falling_copies {}
foreach inst [$block getInsts] {
  if {![string match DFFLQN* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver ne "NULL" && [string match SDFH* [[$driver getMaster] getName]] \
      && ![dict exists $falling_copies [$driver getName]]} {
    dict set falling_copies [$driver getName] $inst
  }
}
puts "Scan: [dict size $falling_copies] scan flops have a falling-edge copy"

# In a domain whose hold uncertainty is wider than a flop and a wire, each hop runs from a scan
# flop to a falling-edge flop and on to the next scan flop, so that every shift path is half a
# period long. The hop takes the flop's own falling-edge copy where it has one, which shifts as it
# copies, and otherwise a lockup flop put in here. Flops without a copy go last, so that the final
# one drives the scan output straight.
set half_cycle_domains [expr {[info exists ::env(SCAN_HALF_CYCLE_DOMAINS)] ? $::env(SCAN_HALF_CYCLE_DOMAINS) : ""}]
set lockup_master [[ord::get_db] findMaster DFFLQNx1_ASAP7_75t_R]
set lockups 0
proc half_cycle_order {members copies} {
  set with {}
  set without {}
  foreach inst $members {
    if {[dict exists $copies [$inst getName]]} {
      lappend with $inst
    } else {
      lappend without $inst
    }
  }
  return [concat $with $without]
}

# Stitch: SI from the port or the previous hop, the last QN to the port
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "# chain domain length scan_in scan_out"
foreach chain $chains port $ports {
  lassign $chain middle root members
  set half_cycle [expr {$root in $half_cycle_domains}]
  if {$half_cycle} {
    set members [half_cycle_order $members $falling_copies]
  }
  set index [lindex $port 0]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set last [lindex $members end]
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    if {!$half_cycle || $inst eq $last} {
      continue
    }
    if {[dict exists $falling_copies [$inst getName]]} {
      set net [output_net [dict get $falling_copies [$inst getName]]]
      continue
    }

    # Put a lockup flop beside the scan flop, on its clock net
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
    lassign [location $inst] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    [$lockup findITerm CLK] connect [[$inst findITerm CLK] getNet]
    [$lockup findITerm D] connect $net
    set net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
    [$lockup findITerm QN] connect $net
    incr lockups
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net

  # Remove the tie cell that held the port low
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts $report "$index $root [llength $members] scan_in\[$index\] scan_out\[$index\]"
}
dict for {root count} $needed {
  puts $report "# needed $root $count"
}

# Join the lockup flops to the supplies by the grid's connection rules
if {$lockups > 0} {
  global_connect
}
close $report
puts "Scan: stitched [llength $chains] chains with $lockups lockup flops, report in $::env(REPORTS_DIR)/scan_chains.rpt"
