# Shiprock-FEC top, crossings inside the lanes for flat timing
# Times in ps.

# The lane's ring node crosses between clk_ring and its clk_rx: the CONTROL toggle and value
# into clk_rx, the STATUS bits into clk_ring, each through a two-flop synchronizer or held
# behind one. The top's own constraints match no such path, since the lanes' Liberty views
# hide them, so flat timing adds the lane's bounds here, with clk_rxN for the lane's clk_rx.
foreach lane {0 1 2 3} {
  set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_rx$lane]
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_rx$lane]
  set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_rx$lane] -to [get_clocks clk_ring]
  set_false_path -hold -from [get_clocks clk_rx$lane] -to [get_clocks clk_ring]
}
