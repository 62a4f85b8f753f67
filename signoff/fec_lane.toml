# Shiprock-FEC lane partition: sign-off configuration
include = "signoff/fec_lane.limits.toml"
design = "designs/fec_lane.json"
patience = 3

[files]
synth = "build/fec_lane/results/asap7/fec_lane/base/1_2_yosys.v"
def = "build/fec_lane/results/asap7/fec_lane/base/6_final.def"
gds = "build/fec_lane/results/asap7/fec_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_lane.func.sdc", "constraints/ring_duty.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_lane.shift.sdc", "constraints/ring_duty.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Lane port budgets, derived from the top's in the specification

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.100, 0.650]

[[timing.port]]
name = "rx_rel*"
modes = ["func"]
input_ns = [0.100, 0.650]

[[timing.port]]
name = "rx_mark"
modes = ["func"]
input_ns = [0.100, 0.650]

[[timing.port]]
name = "word_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "pattern_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "lane_busy"
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["low_power", "rx_enable"]
reason = "levels from top flops in clk_core, taken into clk_rx by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray", "u_precode.rx_stopped", "u_precode.u_sync_request.sync_out*", "u_ring_node.control_acknowledge", "u_ring_node.control_request", "u_ring_node.g_counter[*].u_counter.src_gray"]
reason = "Gray-coded FIFO pointers and event counts, status levels, and the CONTROL request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n", "rst_ring_n"]
reason = "each reset is asserted at once and released through a two-flop reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.offered_bypass", "u_ring_node.offered_limit"]
reason = "CONTROL held in clk_ring while its request is outstanding; clk_rx takes it when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entries"]
reason = "FIFO words written in clk_rx and read in clk_core only behind the synchronized Gray write pointer"

# Power window: the sustained workload by default, the idle run by -D
[vars]
power_run = "+test=workload"
power_from = "load_from_ns"
power_to = "load_to_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
