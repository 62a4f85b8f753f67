# Shift-mode hold limits for repair

# Leave scan data free, so that repair pads the scan paths' hold with the same uncertainties.
# The functional mode holds scan_en at 0 and would hide them.
unset_case_analysis [get_ports {scan_en scan_in*}]

# Take the shift mode's port minimums where they are lower than the functional ones: each scan
# port against its chain's clock, by the stitcher's port assignment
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

# The DSP inputs' shift minimum of 0, from the mean arrival at the rx flops as the lane's own
# budget counts it
set_input_delay {*}[at_mean_arrival clk_rx] -min 0 [get_ports {rx_data* rx_rel* rx_mark}]
