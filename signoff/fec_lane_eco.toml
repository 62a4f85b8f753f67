# Shiprock-FEC lane partition after the clear-on-read ECO: sign-off configuration
include = "signoff/fec_lane_eco.limits.toml"
design = "designs/fec_lane_eco.json"
patience = 3

[files]
synth = "build/eco/fec_lane/synth/fec_lane.v"
def = "build/fec_lane/results/asap7/fec_lane/eco/6_final.def"
gds = "build/fec_lane/results/asap7/fec_lane/eco/6_final.gds"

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

# Faults of the clear-on-read change, each a patch of the patched copy under build/eco/src

[[fault]]
patch = "eco/faults/lane_clear_ignored.patch"
fails = "bench:run/test=handoff,clear_on_read=sums"

[[fault]]
patch = "eco/faults/lane_clear_late.patch"
fails = "bench:run/test=uncorrectable,clear_on_read=same_cycle"

[[fault]]
patch = "eco/faults/lane_bit_no_reset.patch"
fails = "bench:run/test=reset_rx,clear_on_read=resets"

[[fault]]
patch = "eco/faults/lane_readback_missing.patch"
fails = "bench:run/test=ring,clear_on_read=frames"

[[fault]]
patch = "eco/faults/lane_reset_rule_missing.patch"
fails = "bench:run/test=reset_core,clear_on_read=reset_reads"

# The ECO against the frozen base: the same cells in the same places, pins, outline and pin order.
# Wires and vias may change on M1 to M5, where the lane routes; the layers named here are checked
# unchanged, so they are the ones above the lane's routing layers.
[frozen]
start = "build/fec_lane/results/asap7/fec_lane/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
except = ["spare_ring_node_02_sdfh_0", "spare_ring_node_02_dfflqn_0"]
reason = "the spare flops that hold CONTROL bit 5 and its falling-edge copy join clk_ring by wire, on the leaves of the two ring flops beside them"

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The router redraws the nets whose pins the ECO moved (51) and may move a few neighbours to make
# way; more than 60 would mean that it disturbed the routed base beyond the change
[[goal]]
figure = "nets_rerouted"
max = 60
