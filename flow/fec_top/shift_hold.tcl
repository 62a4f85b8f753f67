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

# The DSP inputs keep their functional minimum of 100 ps. Shift mode reads none of them, and the
# lane's view checks them only while scan_en is 0, so the shift mode's 0 ps would pad the port
# strip for no path.
