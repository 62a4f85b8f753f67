# Shiprock-FEC lane partition after a metal-only ECO: the same limits from the specification
kind = "block"
kit = "asap7"
cells = 54000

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

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[limits]
ir_drop_pct = 1.0
