# Shiprock-FEC top, functional mode
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# clk_core from the port PLL
create_clock -name clk_core -period 888 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_rx0 to clk_rx3 from the DSP
foreach lane {0 1 2 3} {
  create_clock -name clk_rx$lane -period 1505 [get_ports clk_rx$lane]
  set_clock_uncertainty 45 [get_clocks clk_rx$lane]
}

# clk_ring for the register ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty 300 [get_clocks clk_ring]

# Hold scan shift off in this mode
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_rx* clk_ring}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rx* rst_* ring_in_* scan_en scan_in*}]
set_load 4 [all_outputs]

# DSP inputs, south edge
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival clk_rx$lane]
  set inputs [get_ports [list rx${lane}_data* rx${lane}_rel* rx${lane}_mark]]
  set_input_delay {*}$outside -max 600 $inputs
  set_input_delay {*}$outside -min 100 $inputs
}

# MAC outputs, north edge
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 400 [get_ports mac*]
set_output_delay {*}$outside -min 0 [get_ports mac*]

# Ring, west in and east out
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# Resets are asynchronous and released through two-flop reset synchronizers.
# Bound the wire to the first stage to one core period and leave hold to the synchronizer.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_*]
set_false_path -hold -from [get_ports rst_*]

# Scan data carries nothing with scan_en held at 0; the shift mode times it.
# Hold the scan inputs quiet, and give each scan output its chain's clock, by the stitcher's port
# assignment, so that no chain's tail looks like a crossing.
set_case_analysis 0 [get_ports scan_in*]
foreach lane {0 1 2 3} {
  foreach {clock indices} [list clk_rx$lane {0 1} clk_core {2 4 5 6 7} clk_ring {3}] {
    foreach index $indices {
      set_output_delay 0 -clock $clock [get_ports "scan_out\[[expr {8 * $lane + $index}]\]"]
    }
  }
}
foreach {clock indices} {clk_ring {32} clk_core {33 34}} {
  foreach port $indices {
    set_output_delay 0 -clock $clock [get_ports "scan_out\[$port\]"]
  }
}
set_false_path -to [get_ports scan_out*]

# Clock-domain crossings. Every crossing is a two-flop synchronizer, a Gray-coded count or
# FIFO pointer, or data held stable while a synchronized pointer or toggle selects it.
# Bound each to one core period so that the held data arrives before the synchronized
# select can use it, and leave hold to the synchronizers. The ring's crossings between
# clk_ring and clk_rxN lie inside the lanes, whose own constraints bound them.
foreach lane {0 1 2 3} {
  # FIFO pointers and words, rx_stopped: clk_rx into clk_core
  set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_rx$lane] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_rx$lane] -to [get_clocks clk_core]

  # FIFO read pointer, low_power and rx_enable: clk_core into clk_rx
  set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx$lane]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx$lane]
}

# Gray-coded event counts: clk_core into clk_ring
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Top CONTROL bits: clk_ring into clk_core
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
