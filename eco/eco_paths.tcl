# Timing of the paths through the ECO's spares

# Load one corner of a level's sign-off run: its layout, that corner's libraries and parasitics,
# and the mode's constraints with every clock propagated. OpenROAD reads the run's database,
# which the router's shell refuses (ORD-0054, another schema).
set run $::env(ECO_SIGNOFF_RUN)
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set session [file join $run timing $mode $corner sta.tcl]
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
  error "cannot read the libraries and constraints of $session"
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
foreach file $constraints {
  source $file
}
set_propagated_clock [all_clocks]

# Every register pin that a spare of the ECO drives or reads, from the ECO's record
set spares {}
set record [open $::env(ECO_RECORD)]
foreach line [split [read $record] "\n"] {
  if {[lindex $line 0] eq "spare"} {
    lappend spares [lindex $line 2]
  }
}
close $record
if {![llength $spares]} {
  error "the ECO's record names no spare"
}

# Report the worst setup and hold path through each spare, with its launch and capture edges
set report [open $::env(ECO_REPORT) w]
puts $report "# spare check slack_ps startpoint launch endpoint capture"
set faults 0
foreach spare $spares {
  if {![llength [get_pins -quiet $spare/*]]} {
    puts "ECO paths: no cell $spare in the layout"
    puts $report "$spare missing"
    incr faults
    continue
  }
  foreach check {max min} {
    set command [list report_checks -through [get_pins $spare/*] -path_delay $check -digits 4]
    with_output_to_variable text $command
    set start ""
    set end ""
    set slack ""
    set launch ""
    set capture ""
    set role start
    foreach line [split $text "\n"] {
      if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        set role start
      } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
        set role end
      }
      if {[regexp {\((rising|falling) edge-triggered.*clocked by (\S+)\)} $line -> edge clock]
          || [regexp {\((input|output) port clocked by (\S+)\)} $line -> edge clock]} {
        set label "$clock [expr {$edge eq "falling" ? "fall" : ($edge in {input output} ? "port" : "rise")}]"
        if {$role eq "start"} {
          set launch $label
        } else {
          set capture $label
        }
      }
      regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack
    }
    if {$slack eq ""} {
      puts "ECO paths: no timed path through $spare ($check)"
      puts $report "$spare $check none"
      incr faults
      continue
    }
    puts $report [format "%s %s %s %s (%s) %s (%s)" $spare $check $slack $start $launch $end $capture]

    # A rising-edge ring register must read only ports and falling-edge registers
    if {$slack < 0} {
      puts "ECO paths: $spare $check slack $slack ps"
      incr faults
    }
    if {[string match "clk_ring rise" $launch] && [string match "clk_ring rise" $capture]} {
      puts "ECO paths: $start to $end runs rising edge to rising edge on clk_ring"
      incr faults
    }
  }
}
close $report
puts "ECO paths: [llength $spares] spares reported in $::env(ECO_REPORT)"
if {$faults > 0} {
  puts "ECO PATHS FAIL ($faults faults)"
  exit 1
}
puts "ECO PATHS PASS"
