# Flat setup and hold at one mode and corner

source [file join [file dirname [info script]] flat_load.tcl]

# Summarize each side and its worst path
foreach {side delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set violations {}
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      dict set violations [get_full_name [get_property $end endpoint]] 1
    }
  }
  puts "FLAT slack $side $worst $total [dict size $violations]"

  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts "FLAT worst $side [get_property $path slack] [get_full_name [get_property $path startpoint]]\
      [get_full_name [get_property $path endpoint]]"
  }
  report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -digits 1
  report_checks -path_delay $delay -group_path_count 20 -sort_by_slack -format end -digits 1
}
puts "FLAT done"
