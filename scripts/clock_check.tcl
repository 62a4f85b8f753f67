# Clock arrivals at every sink of the flat design, at one mode and corner

source [file join [file dirname [info script]] flat_load.tcl]

# Drop every derate, so that the arrivals are the trees' own delays
unset_timing_derate
puts "FLAT derate none"

# Arrival of the edge that the pin acts on, early and late, in ps
proc arrivals {pin edge} {
  list [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]
}

# Report where each clock starts
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts "FLAT source [get_full_name $clock] [get_full_name $source] [arrivals $source rise]"
  }
}

# Gather the sinks: register clock pins, and the clock pins of macros
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set sinks $pin register
}
foreach cell [get_cells -hierarchical -filter "is_memory || is_macro"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    dict set sinks $pin macro
  }
}
set falling {}
foreach pin [all_registers -fall_clock [all_clocks] -clock_pins] {
  dict set falling $pin 1
}

# Time of a clock's falling edge after its rising edge, at its source. A falling-edge register's
# arrival less this is its tree's insertion, comparable with the rising-edge registers'.
proc fall_offset {clock} {
  set source [lindex [get_property $clock sources] 0]
  expr {[get_property $source arrival_max_fall] - [get_property $source arrival_max_rise]}
}

# Report every sink with each clock that reaches it; a sink that no clock reaches is reported too
dict for {pin kind} $sinks {
  set name [get_full_name $pin]
  set edge [expr {[dict exists $falling $pin] ? "fall" : "rise"}]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    puts "FLAT sink - [level_of $name] $kind $edge - - $name"
    continue
  }
  foreach clock $clocks {
    set offset [expr {$edge eq "fall" ? [fall_offset $clock] : 0.0}]
    set insertion [lmap arrival [arrivals $pin $edge] { expr {$arrival - $offset} }]
    puts "FLAT sink [get_full_name $clock] [level_of $name] $kind $edge $insertion $name"
  }
}

# Report the lanes' clk_core pins
foreach lane $lanes {
  puts "FLAT entry $lane [arrivals [get_pins $lane/clk_core] rise]"
}

# Name the clk_core trunk's taps
set taps {}
foreach index {0 1 2 3} {
  dict set taps lane_gate$index u_trunk/u_lane_gate$index.u_icg/GCLK
}
foreach index {0 1 2 3} {
  dict set taps region_gate$index u_trunk/u_region_gate$index.u_icg/GCLK
}
dict set taps ungated clk_core_ungated_buffer/Y

# Report each tap. Keep only a pin of exactly that name, because get_pins takes a pattern. A tap
# that is missing, or that clk_core does not reach, is reported without arrivals, so the check fails.
dict for {tap name} $taps {
  set found {}
  foreach pin [get_pins -quiet $name] {
    if {[get_full_name $pin] eq $name} {
      lappend found $pin
    }
  }
  set figures "- -"
  if {[llength $found] != 1} {
    puts "Tap $tap: [llength $found] pins named $name"
  } elseif {"clk_core" ni [lmap clock [get_property [lindex $found 0] clocks] { get_full_name $clock }]} {
    puts "Tap $tap: clk_core does not reach $name"
  } else {
    set figures [arrivals [lindex $found 0] rise]
  }
  puts "FLAT tap $tap $figures $name"
}

puts "FLAT done"
