# Shiprock-FEC top level after a metal-only ECO: the same limits from the specification
kind = "block"
kit = "asap7"
cells = 20000

[timing]
max_delay_ns = 0.888

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_rx*"
modes = ["func"]
period_ns = 1.505
uncertainty_ns = [0.045, 0.045]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

# Scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_rx*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.045, 0.045]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

# DSP lanes, south edge
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.100, 0.600]

# MAC streams, north edge
[[timing.port]]
name = "mac*"
modes = ["func"]
output_ns = [0.0, 0.400]

# Register ring, west in and east out
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Clock pins are driven by a mid-size buffer, other inputs by a small one
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_lane_gbps"
min = 53.0

[[goal]]
figure = "bench_latency_cycles"
max = 94

# Outline at RTL freeze: a 3:1 rectangle around four lanes at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 77651.0
