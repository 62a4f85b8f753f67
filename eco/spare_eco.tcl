# Spare-cell ECO procedures

# Every edit goes through these procedures, so that the run can list the spares it used and the
# nets it touched, and refuse anything that adds, moves or resizes a cell.

namespace eval eco {
  variable block [ord::get_db_block]
  variable used {}
  variable touched {}
  variable new_nets {}
  variable log {}
  variable chained {}
}

# Find an instance or stop
proc eco::inst {name} {
  variable block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 1 "no instance $name"
  }
  return $inst
}

# Find an instance pin or stop
proc eco::iterm {name pin} {
  set iterm [[eco::inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error ECO 2 "no pin $pin on $name"
  }
  return $iterm
}

# Net on an instance pin
proc eco::net_of {name pin} {
  set net [[eco::iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 3 "pin $name/$pin is not connected"
  }
  return $net
}

# Net driven by a port, through the port buffer if the flow gave it one
proc eco::port_net {port} {
  variable block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error ECO 4 "no port $port"
  }
  return [$bterm getNet]
}

# Create a net of the ECO
proc eco::new_net {name} {
  variable block
  variable new_nets
  set full "eco_$name"
  if {[$block findNet $full] ne "NULL"} {
    utl::error ECO 5 "net $full exists already"
  }
  set net [odb::dbNet_create $block $full]
  $net setSigType SIGNAL
  lappend new_nets $full
  eco::touch $net
  return $net
}

proc eco::touch {net} {
  variable touched
  if {$net ne "NULL" && [$net getName] ni $touched} {
    lappend touched [$net getName]
  }
}

# Centre of a list of instances, in database units
proc eco::centre {names} {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    set box [[eco::inst $name] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $names]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# An unused spare's outputs drive nothing and its inputs sit on tie cells
proc eco::is_free_spare {inst} {
  variable used
  if {![string match spare_* [$inst getName]] || [$inst getName] in $used} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL"} {
      return 0
    } else {
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        return 0
      }
    }
  }
  return 1
}

# Take the free spare of a kind (a master without its flavour suffix) nearest to a point
proc eco::take_spare {role kind point} {
  variable block
  variable used
  variable log
  lassign $point x y
  set best "NULL"
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match "${kind}_ASAP7_75t_*" [[$inst getMaster] getName]] || ![eco::is_free_spare $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error ECO 6 "no free spare $kind left for $role"
  }
  set master [[$best getMaster] getName]
  lappend used [$best getName]
  $best setDoNotTouch 0
  set dbu [$block getDbUnitsPerMicron]
  lappend log [list $role [$best getName] $master [format %.1f [expr {double($best_distance) / $dbu}]]]
  puts "ECO: $role takes [$best getName] ($master), [format %.1f [expr {double($best_distance) / $dbu}]] um from its pins"
  return $best
}

# Move a pin onto a net, leaving its old net (a tie net, or the net it read) behind
proc eco::connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco::touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  eco::touch $net
}

# Put a spare gate in, near the pins whose nets it reads and drives
proc eco::gate {role kind connections near} {
  set inst [eco::take_spare $role $kind [eco::centre $near]]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error ECO 7 "$kind has no pin $pin"
    }
    eco::connect $iterm $net
  }
  return $inst
}

# Move the loads of a net, except the listed pins, to another net
proc eco::move_loads {from to except} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$name in $except} {
      continue
    }
    eco::connect $iterm $to
    incr moved
  }
  if {[llength [$from getBTerms]] > 0} {
    utl::error ECO 8 "net [$from getName] reaches a port; its loads are not moved"
  }
  return $moved
}

# Cell list of the layout, to prove that the ECO kept every cell where it was
proc eco::cell_list {} {
  variable block
  set cells {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend cells [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  lsort -index 0 $cells
}

# Next scan flop, or scan output port, on a net: straight, or through at most 16 inverters,
# buffers, hold cells and falling-edge copies, as the chains' hops run
proc eco::chain_next {net depth} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      return [list port $index]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {($pin eq "D" && [string match DFFLQN* $master]) || ($pin eq "A" && [regexp {^(INV|BUF|HB)} $master])} {
      set inst [$iterm getInst]
      set output [$inst findITerm QN]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      set found [eco::chain_next [$output getNet] [expr {$depth - 1}]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

# Scan output port that a scan flop's chain ends on
proc eco::chain_port {name} {
  set inst [eco::inst $name]
  for {set hop 0} {$hop < 100000} {incr hop} {
    set found [eco::chain_next [[$inst findITerm QN] getNet] 16]
    if {![llength $found]} {
      utl::error ECO 9 "the scan chain through $name stops after [$inst getName]"
    }
    lassign $found kind value
    if {$kind eq "port"} {
      return $value
    }
    set inst $value
  }
  utl::error ECO 10 "the scan chain through $name does not end"
}

# Chain report of the ECO: the base's, with one more flop on each chain that gained one
proc eco::write_chains {base target added} {
  set lengths {}
  foreach name $added {
    dict incr lengths [eco::chain_port $name]
  }
  set source [open $base]
  set report [open $target w]
  foreach line [split [string trimright [read $source] "\n"] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {![string match "#*" $line] && [llength $fields] >= 3 && [dict exists $lengths [lindex $fields 0]]} {
      lset fields 2 [expr {[lindex $fields 2] + [dict get $lengths [lindex $fields 0]]}]
      set line [join $fields " "]
      puts "ECO: scan chain [lindex $fields 0] now has [lindex $fields 2] flops"
    }
    puts $report $line
  }
  close $source
  close $report
}
