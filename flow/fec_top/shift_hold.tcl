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

# Repair the clk_ring outputs' hold against the latest-clocked rising clk_ring register. Their
# outside reference is the register nearest the clock's mean, which the flow picks from its own
# latencies and sign-off picks again from the routed ones. The flow took the launching register
# itself, which removes its whole clock path as common pessimism, while sign-off took a register
# in another branch and left these ports 11 ps short. Any register near the mean arrives no later
# than the latest one, so this bounds every choice. Setup on these ports has 5 ns of budget.
set latest ""
set latest_time 0
dict for {corner pins} [::clock_arrival::sinks clk_ring] {
  dict for {pin time} $pins {
    if {$latest eq "" || $time > $latest_time} {
      set latest $pin
      set latest_time $time
    }
  }
}
if {$latest ne ""} {
  set ring_outputs {ring_out_*}
  foreach {index clock} $::env(SCAN_PORT_DOMAINS) {
    if {$clock eq "clk_ring"} {
      lappend ring_outputs "scan_out\[$index\]"
    }
  }
  set_output_delay -clock clk_ring -reference_pin $latest -min 0 [get_ports $ring_outputs]
  puts "Repair: clk_ring outputs held against [get_full_name $latest]"
}
