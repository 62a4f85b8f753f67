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
  set_output_delay {*}[dict get $outside $clock] -min [expr {$clock eq "clk_ring" ? 25 : 0}] \
    [get_ports "scan_out\[$index\]"]
}

# Pad the clk_ring outputs' hold by 25 ps here only. Their outside reference is the register
# nearest the clock's mean arrival, and 15 of the top's registers lie within 0.25 ps of it, so
# sign-off and flat timing can pick one that shares 22 ps less of the launch tree than the one
# that repair picked. Setup on these ports has 5 ns of budget.
set_output_delay {*}[at_mean_arrival clk_ring] -min 25 [get_ports ring_out_*]

# The DSP inputs keep their functional minimum of 100 ps. Shift mode reads none of them, and the
# lane's view checks them only while scan_en is 0, so the shift mode's 0 ps would pad the port
# strip for no path.
