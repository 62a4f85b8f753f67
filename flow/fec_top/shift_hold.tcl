# Shift-mode hold limits for repair

# Take the shift mode's port minimums for the top's own scan ports, each against its chain's
# clock by the stitcher's port assignment. The functional mode holds the scan inputs and leaves
# the scan outputs free, so repair would not pad them.
set outside {}
foreach {index clock} $::env(SCAN_PORT_DOMAINS) {
  if {![dict exists $outside $clock]} {
    dict set outside $clock [at_mean_arrival $clock]
  }
  set_input_delay {*}[dict get $outside $clock] -min 0 [get_ports "scan_in\[$index\]"]
  unset_path_exceptions -to [get_ports "scan_out\[$index\]"]
  unset_output_delay -clock $clock [get_ports "scan_out\[$index\]"]
  set_output_delay {*}[dict get $outside $clock] -min 0 [get_ports "scan_out\[$index\]"]
}

# The DSP inputs' shift minimum of 0 counts from the mean arrival at the lane's clk_rx pin, the
# register that the lane's timing view shows, so the lane's own clk_rx insertion is padded here, in
# the port strip.
for {set lane 0} {$lane < 4} {incr lane} {
  set_input_delay {*}[at_mean_arrival clk_rx$lane] -min 0 [get_ports [list rx${lane}_data* rx${lane}_rel* rx${lane}_mark]]
}
