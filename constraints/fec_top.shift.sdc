# Shiprock-FEC top, scan shift mode
# Times in ps, loads in fF. Every clock pin runs at 100 MHz.

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_rx0 to clk_rx3
foreach lane {0 1 2 3} {
  create_clock -name clk_rx$lane -period 10000 [get_ports clk_rx$lane]
  set_clock_uncertainty 45 [get_clocks clk_rx$lane]
}

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty 300 [get_clocks clk_ring]

# Shift through every chain with every clock gate open
set_case_analysis 1 [get_ports scan_en]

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

# DSP inputs
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival clk_rx$lane]
  set inputs [get_ports [list rx${lane}_data* rx${lane}_rel* rx${lane}_mark]]
  set_input_delay {*}$outside -max 5000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
}

# MAC outputs
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 5000 [get_ports mac*]
set_output_delay {*}$outside -min 0 [get_ports mac*]

# Ring
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# Scan data, each chain against its own domain's clock: eight chains a lane, in the lane's
# port order, then the top's own three
foreach lane {0 1 2 3} {
  foreach {clock indices} [list clk_rx$lane {0 1} clk_core {2 4 5 6 7} clk_ring {3}] {
    set outside [at_mean_arrival $clock]
    foreach index $indices {
      set port [expr {8 * $lane + $index}]
      set_input_delay {*}$outside -max 5000 [get_ports "scan_in\[$port\]"]
      set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$port\]"]
      set_output_delay {*}$outside -max 5000 [get_ports "scan_out\[$port\]"]
      set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$port\]"]
    }
  }
}
foreach {clock indices} {clk_ring {32} clk_core {33 34}} {
  set outside [at_mean_arrival $clock]
  foreach port $indices {
    set_input_delay {*}$outside -max 5000 [get_ports "scan_in\[$port\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$port\]"]
    set_output_delay {*}$outside -max 5000 [get_ports "scan_out\[$port\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$port\]"]
  }
}

# Resets are asynchronous and released through two-flop reset synchronizers.
# Bound the wire to the first stage to one core period and leave hold to the synchronizer.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_*]
set_false_path -hold -from [get_ports rst_*]

# Clock-domain crossings, bounded as in the functional mode because the
# synchronizers stay off the chains and keep working while the chains shift. The ring's
# crossings between clk_ring and clk_rxN lie inside the lanes, whose own constraints bound them.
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
