# Flat design of the top and its lanes at one corner

set_thread_count $::env(FLAT_THREADS)
set lanes $::env(FLAT_LANES)

# Read the corner's libraries and both netlists
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
if {![link_design -no_black_boxes fec_top]} {
  error "fec_top did not link: a cell is in no netlist or Liberty file"
}
puts "FLAT cells top [llength [get_cells *]]"
foreach lane $lanes {
  puts "FLAT cells $lane [llength [get_cells -quiet $lane/*]]"
}

# Read the parasitics, each lane's into its own instance
proc read_parasitics {level} {
  if {$level eq "top"} {
    read_spef $::env(FLAT_TOP_SPEF)
  } else {
    read_spef -path $level $::env(FLAT_LANE_SPEF)
  }
}

set files $lanes
if {$::env(FLAT_TOP_SPEF) ne ""} {
  set files [linsert $lanes 0 top]
}
foreach level $files {
  read_parasitics $level
}

# Level of a pin or instance name: a lane instance or top
proc level_of {name} {
  foreach lane $::lanes {
    if {[string match $lane/* $name]} {
      return $lane
    }
  }
  return top
}

# Level of a net from its pins, or boundary for a net that joins levels
proc net_level {pins} {
  set levels {}
  foreach pin $pins {
    dict set levels [level_of [get_full_name $pin]] 1
  }
  if {[dict size $levels] > 1} {
    return boundary
  }
  dict keys $levels
}

# Whether a net joins the levels only where a top port abuts a lane pin, with no top cell on it
proc abutted {pins} {
  foreach pin $pins {
    if {[level_of [get_full_name $pin]] eq "top" && ![get_property $pin is_port]} {
      return 0
    }
  }
  return 1
}

# Driver names of the annotation report, as a dict of none and partial
proc annotation_report {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set found {none {} partial {}}
  set kind ""
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> partial]} {
      set kind [expr {$partial eq "" ? "none" : "partial"}]
    } elseif {$name ne "" && $kind ne ""} {
      dict lappend found $kind $name
    } elseif {$name ne ""} {
      error "unexpected line in the annotation report: $name"
    }
  }
  if {$kind ne "partial"} {
    error "the annotation report has no count of partly annotated drivers"
  }
  return $found
}

# Read each file again and collect the partly annotated drivers after each read, because the report
# lists only those of the file read last. Reading a file again changes nothing else.
set drivers [dict create]
foreach level $files {
  read_parasitics $level
  set report [annotation_report]
  foreach name [dict get $report partial] {
    dict set drivers $name partial
  }
}
foreach name [dict get $report none] {
  dict set drivers $name none
}
puts "FLAT annotation_reports [llength $files]"

# Kind of a driver whose net reaches no other pin: a spare's open output, the output of a cell
# whose every input a tie cell holds but whose name is not a spare's, or any other
proc open_kind {pin name} {
  if {[regexp {(^|/)spare_[^/]+/[^/]+$} $name]} {
    return spare
  }
  if {[get_pins -quiet $name] eq ""} {
    return dangling
  }
  set inputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
  foreach input $inputs {
    set net [get_nets -quiet -of_objects $input]
    set drivers [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
    if {[llength $drivers] != 1 || ![string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      return dangling
    }
  }
  expr {[llength $inputs] ? "unnamed_spare" : "dangling"}
}

# Count the drivers without parasitics, or with them on part of the net, by level.
# A driver whose net reaches no other pin is counted apart, because the extraction writes
# no net for it, and the spares' open outputs apart from those.
set counts {}
dict for {name kind} $drivers {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    dict incr counts "unknown $kind"
    puts "FLAT unannotated_example unknown $kind $name"
    continue
  }
  set net [get_nets -of_objects $pin]
  set pins [expr {$net in {NULL ""} ? [list $pin] : [sta::net_connected_pins_sorted $net]}]
  set level [net_level $pins]
  if {[llength $pins] < 2} {
    set kind [open_kind $pin $name]
    dict incr counts "$level $kind"
    if {$kind eq "unnamed_spare"} {
      puts "FLAT unannotated_example $level $kind $name"
    }
    continue
  }
  if {$kind eq "partial" && $level eq "boundary" && [abutted $pins]} {
    set level abutted
  }
  dict incr counts "$level $kind"
  if {[dict get $counts "$level $kind"] <= 5} {
    puts "FLAT unannotated_example $level $kind $name"
  }
}
dict for {key count} $counts {
  puts "FLAT annotation $key $count"
}

# Count the top's port budgets from the top's own registers, as its own sign-off does, where the
# lanes are blocks whose pins are no sinks of the mean. The constraints source the helper that
# measures the mean, so the filter goes in each time that it is read. A clock with no register
# at the top (clk_rxN) keeps the lanes' registers. The helper's measuring procedure differs by
# tool: one gives {corner {pin latency}} for a clock, the other {clock {pin corners}} for all.
proc top_own {pins} {
  dict filter $pins script {pin value} {expr {![string match u_lane* [get_full_name $pin]]}}
}
proc own_level_sinks {clock} {
  set found [::clock_arrival::all_level_sinks $clock]
  set own {}
  dict for {corner pins} $found {
    set kept [top_own $pins]
    if {[dict size $kept]} {
      dict set own $corner $kept
    }
  }
  expr {[dict size $own] ? $own : $found}
}
proc own_level_latencies {args} {
  set found [::clock_arrival::all_level_latencies {*}$args]
  dict for {clock pins} $found {
    set kept [top_own $pins]
    if {[dict size $kept]} {
      dict set found $clock $kept
    }
  }
  return $found
}
proc narrow_mean_sinks {command code result operation} {
  if {![string match */sdc.tcl [lindex $command end]]} {
    return
  }
  foreach name {sinks latencies} {
    if {[info procs ::clock_arrival::$name] eq ""} {
      continue
    }
    if {[info commands ::clock_arrival::all_level_$name] ne ""} {
      rename ::clock_arrival::all_level_$name {}
    }
    rename ::clock_arrival::$name ::clock_arrival::all_level_$name
    interp alias {} ::clock_arrival::$name {} own_level_$name
    puts "FLAT port budgets count from the top's own registers"
    return
  }
}
trace add execution source leave narrow_mean_sinks

# Read the mode's constraints. The flag has the port budgets count from the trees' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach extra $::env(FLAT_EXTRA_SDC) {
  read_sdc $extra
}
set_propagated_clock [all_clocks]

# Report the register that each clock's port budgets count from
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_full_name $clock]]
  set reference [expr {[llength $words] == 4 ? [get_full_name [lindex $words 3]] : "-"}]
  puts "FLAT reference [get_full_name $clock] $reference"
}
