# Timing paths through the cells that repair added

set_thread_count $::env(CENSUS_THREADS)

# Read both corners, the routed database and the constraints of its last stage
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(CENSUS_[string toupper $corner]_LIBERTY) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CENSUS_DB)
source $::env(CENSUS_RC)
read_sdc $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Read the cells to trace
set hold {}
set setup {}
set listing [open $::env(CENSUS_CELLS)]
foreach line [split [read $listing] "\n"] {
  lassign $line kind name
  if {$kind eq "hold"} {
    dict set hold $name 1
  } elseif {$kind eq "setup"} {
    lappend setup $name
  }
}
close $listing
puts "PATHS cells hold [dict size $hold] setup [llength $setup]"

proc output_pins {name} {
  set cell [get_cells -quiet $name]
  if {![llength $cell]} {
    error "no cell $name in the database"
  }
  get_pins -of_objects $cell -filter "direction == output"
}

proc pin_name {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return -
  }
  get_full_name $pin
}

# Kind of a path's end: a port, a pin of a block with its master, or a cell pin
proc pin_kind {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return -
  }
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    return "block [get_property [get_lib_cells -of_objects $cell] name]"
  }
  return cell
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  get_name $clock
}

# Slack, start and end of a path, tab-separated
proc path_fields {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  join [list [format %.2f [get_property $end slack]] [pin_name $start] [pin_kind $start] \
    [clock_name [get_property $end startpoint_clock]] [pin_name $finish] [pin_kind $finish] \
    [clock_name [get_property $end endpoint_clock]]] "\t"
}

proc location {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "%.2f\t%.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Pin that drives a cell's input through cells of one input, for a cell on no timed path
proc source_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  set pin "$name [[$inst getMaster] getName]"
  for {set step 0} {$step < 100} {incr step} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return $pin
    }
    set net [[lindex $inputs 0] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName] port"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "[$net getName] undriven"
    }
    set inst [$driver getInst]
    set pin "[$inst getName]/[[$driver getMTerm] getName]"
    if {[[$inst getMaster] isBlock]} {
      return "$pin block"
    }
    set pin "$pin cell"
  }
  return $pin
}

# Link each hold cell to the hold cell that is the only load of its output, so that a chain is
# traced once: every path through one member passes through all of them
set next {}
set previous {}
dict for {name flag} $hold {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      lappend loads port
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend loads [[$load getInst] getName]
      }
    }
  }
  if {[llength $loads] == 1 && [dict exists $hold [lindex $loads 0]]} {
    set load [lindex $loads 0]
    set inputs 0
    foreach iterm [[$block findInst $load] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        incr inputs
      }
    }
    if {$inputs == 1} {
      dict set next $name $load
      dict set previous $load $name
    }
  }
}

# Trace each chain from its last member: every endpoint with its few worst hold paths, and each
# member's own delay on the worst of them
set started [clock seconds]
set chains 0
dict for {name flag} $hold {
  if {[dict exists $previous $name]} {
    continue
  }
  set members [list $name]
  while {[dict exists $next [lindex $members end]]} {
    lappend members [dict get $next [lindex $members end]]
  }
  incr chains
  puts "PATHS chain $chains [join $members { }]"

  set ends [find_timing_paths -through [output_pins [lindex $members end]] -path_delay min \
    -group_path_count 1000000 -endpoint_path_count 8 -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $ends]} {
    puts "PATHS none $chains"
    continue
  }
  foreach end $ends {
    puts "PATHS path $chains\t[path_fields $end]"
  }

  # Cell delays on the worst path
  set arrivals {}
  foreach point [[lindex $ends 0] points] {
    dict set arrivals [get_full_name [$point pin]] [sta::time_sta_ui [$point arrival]]
  }
  foreach member $members {
    set into {}
    set out {}
    foreach pin [get_pins -of_objects [get_cells $member]] {
      set pin_full [get_full_name $pin]
      if {[dict exists $arrivals $pin_full]} {
        if {[get_property $pin direction] eq "output"} {
          set out [dict get $arrivals $pin_full]
        } else {
          set into [dict get $arrivals $pin_full]
        }
      }
    }
    if {$into ne "" && $out ne ""} {
      puts "PATHS delay $chains $member\t[format %.2f [expr {$out - $into}]]"
    }
  }
}
puts "PATHS traced hold chains $chains in [expr {[clock seconds] - $started}] s"

# Worst setup path through each setup repair cell
set started [clock seconds]
foreach name $setup {
  set ends [find_timing_paths -through [output_pins $name] -path_delay max -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "PATHS setup $name\t[location $name]\t-\t[source_of $name]"
    continue
  }
  puts "PATHS setup $name\t[location $name]\t[path_fields [lindex $ends 0]]"
}
puts "PATHS traced setup cells [llength $setup] in [expr {[clock seconds] - $started}] s"
puts "PATHS done"
