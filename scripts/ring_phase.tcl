# Ring clock phase report

# Load one mode and corner of a level's sign-off run: its layout, that corner's libraries and
# parasitics, and the run's constraints with every clock propagated. OpenROAD reads the run's
# database, which the router's shell refuses (ORD-0054, another schema).
set run $::env(RING_SIGNOFF_RUN)
set mode $::env(RING_MODE)
set corner $::env(RING_CORNER)
set phase $::env(RING_PHASE_PS)
set session [file join $run timing $mode $corner sta.tcl]
if {![file exists $session]} {
  puts "ring phase: no session $session"
  exit 1
}
set libraries {}
set constraints {}
set source [open $session]
foreach line [split [read $source] "\n"] {
  if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> words]} {
    set libraries [lmap word $words { string trim $word "\"" }]
  } elseif {[regexp {^set ::so::sdc \[list (.*)\]$} $line -> words]} {
    set constraints [lmap word $words { string trim $word "\"" }]
  }
}
close $source
if {![llength $libraries] || ![llength $constraints]} {
  puts "ring phase: cannot read the libraries and constraints of $session"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
read_db [file join $run layout final.odb]
set spef [file join $run parasitics $corner.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# Read the constraints without their exceptions for the pulse widths. OpenSTA reports no pulse
# width check on a clock that an exception starts from, and exceptions move no clock edge.
set part $::env(RING_PART)
if {$part eq "pulse"} {
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups} {
    rename $command {}
    proc $command {args} {}
  }
}
foreach file $constraints {
  source $file
}
set_propagated_clock [all_clocks]

set report [open $::env(RING_REPORT) w]
puts $report "# $mode $corner, $part, phase of $phase ps"
set faults 0

# Report the worst path of each kind between the two edges, as the run's constraints time it
foreach {from to} [expr {$part eq "paths" ? {rise fall fall rise} : {}}] {
  foreach check {max min} {
    set command [list report_checks -${from}_from [get_clocks clk_ring] -${to}_to [get_clocks clk_ring] \
      -path_delay $check -digits 1 -format end]
    with_output_to_variable text $command
    set found 0
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+\((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin cell required actual slack]} {
        puts $report [format "path %s_to_%s %s slack %s ps at %s" $from $to $check $slack $pin]
        set found 1
      }
    }
    if {!$found} {
      puts "ring phase: no clk_ring path from $from to $to ($check)"
      incr faults
    }
  }
}

# Shorten each phase in turn to the allowed least, and take every other clock out of the pulse
# width report by slowing it far beyond its own
set others [lmap clock [all_clocks] { set name [get_name $clock]; if {$name eq "clk_ring"} continue; set name }]
if {$part ne "pulse"} {
  set others {}
}
foreach name $others {
  set sources [get_property [get_clocks $name] sources]
  create_clock -name $name -period 1000000 $sources
}
set waveforms [list high [list 0 $phase] low [list 0 [expr {10000 - $phase}]]]
foreach {level waveform} [expr {$part eq "pulse" ? $waveforms : {}}] {
  create_clock -name clk_ring -period 10000 -waveform $waveform [get_ports clk_ring]
  set_propagated_clock [all_clocks]
  with_output_to_variable text {report_check_types -min_pulse_width -verbose}
  set slack ""
  set pin ""
  foreach line [split $text "\n"] {
    regexp {^Pin: (\S+)} $line -> pin
    regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack
  }
  if {$slack eq ""} {
    puts "ring phase: no pulse width check with the $level phase at $phase ps"
    incr faults
    continue
  }
  puts $report [format "pulse %s slack %s ps at %s" $level $slack $pin]
  if {$slack < 0} {
    puts "ring phase: $pin misses its pulse width by [expr {-$slack}] ps with the $level phase at $phase ps"
    incr faults
  }
}
close $report

if {$faults > 0} {
  puts "RING PHASE FAIL ($faults faults)"
  exit 1
}
puts "RING PHASE PASS: $mode $corner $part, report in $::env(RING_REPORT)"
