# After global placement: stitch the scan chains, add the spare cells, then report timing and the
# flow checks

source [file join [file dirname [info script]] scan_stitch.tcl]

# Add the spares after the stitch, so that no spare flop joins a chain
if {[info exists ::env(SPARE_REGIONS)]} {
  source [file join [file dirname [info script]] spares.tcl]
}

# Report setup and hold over both corners, then the slow corner's setup paths and the fast corner's hold,
# by placement parasitics
estimate_parasitics -placement
set path $::env(REPORTS_DIR)/place_timing.rpt
set report [open $path w]
puts $report [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $report [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $report [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $report [format "hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
close $report
report_checks -path_delay max -scene slow -group_path_count 10 -format end >> $path
report_checks -path_delay max -scene slow >> $path
report_checks -path_delay min -scene fast -group_path_count 10 -format end >> $path
puts "Placement timing written to $path"

source [file join [file dirname [info script]] flow_checks.tcl]
