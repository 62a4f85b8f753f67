# Shiprock-FEC top level after the clear-on-read ECO: sign-off configuration
include = "signoff/fec_top_eco.limits.toml"
design = "designs/fec_top_eco.json"
patience = 4

[files]
synth = "build/eco/fec_top/synth/fec_top.v"
def = "build/fec_top/results/asap7/fec_top/eco/6_final.def"
gds = "build/fec_top/results/asap7/fec_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_top.func.sdc", "constraints/ring_duty.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_top.shift.sdc", "constraints/ring_duty.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "fec_lane"
lef = "build/fec_lane/eco_views/fec_lane.lef"
gds = "build/fec_lane/eco_views/6_final.gds"
lib = { slow = "build/fec_lane/eco_views/fec_lane_slow.lib", typical = "build/fec_lane/eco_views/fec_lane_typ.lib", fast = "build/fec_lane/eco_views/fec_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer*.u_overflow_counter.src_gray", "u_lane*.rx_stopped", "u_ring.control_enable", "u_ring.control_low_power", "u_trunk.gate_status"]
reason = "Gray-coded overflow counts into clk_ring, the lanes' rx_stopped levels into clk_core, the CONTROL levels into clk_core and the gate status into clk_ring, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n", "rst_core_n"]
to = ["u_reset.*"]
reason = "each top reset is asserted at once and released through a two-flop reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_rx*_n", "rst_ring_n", "rst_core_n"]
to = ["u_lane*.rst_rx_n", "u_lane*.rst_ring_n", "u_lane*.rst_core_n"]
reason = "the lane takes each reset through its own reset synchronizers, which the lane's sign-off lists and checks"

[[crossing]]
scheme = "other"
from = ["u_ring.u_control_sync.sync_out"]
to = ["u_lane*.low_power", "u_lane*.rx_enable"]
reason = "levels from top flops in clk_core, taken into clk_rx by the lane's own two-flop synchronizer, which the lane's sign-off lists and checks"

# Power window: the sustained workload by default, the idle run by -D
[vars]
power_run = "+test=workload"
power_from = "load_from_ns"
power_to = "load_to_ns"

[power]
# Feed the grid at the chip grid's points, 40 um apart each way on the M7 strap of each net
# nearest the point, as the specification (Layers and power) takes it. These are the points that
# flow/fec_top/supply_feeds.tcl lists in the top's reports; list them again here if the M7
# straps move.
sources.VDD = [
  ["M7", 20.080, 20.000], ["M7", 20.080, 60.000], ["M7", 20.080, 100.000], ["M7", 20.080, 140.000],
  ["M7", 58.992, 20.000], ["M7", 58.992, 60.000], ["M7", 58.992, 100.000], ["M7", 58.992, 140.000],
  ["M7", 99.952, 20.000], ["M7", 99.952, 60.000], ["M7", 99.952, 100.000], ["M7", 99.952, 140.000],
  ["M7", 140.912, 20.000], ["M7", 140.912, 60.000], ["M7", 140.912, 100.000], ["M7", 140.912, 140.000],
  ["M7", 179.824, 20.000], ["M7", 179.824, 60.000], ["M7", 179.824, 100.000], ["M7", 179.824, 140.000],
  ["M7", 220.784, 20.000], ["M7", 220.784, 60.000], ["M7", 220.784, 100.000], ["M7", 220.784, 140.000],
  ["M7", 259.696, 20.000], ["M7", 259.696, 60.000], ["M7", 259.696, 100.000], ["M7", 259.696, 140.000],
  ["M7", 300.656, 20.000], ["M7", 300.656, 60.000], ["M7", 300.656, 100.000], ["M7", 300.656, 140.000],
  ["M7", 339.568, 20.000], ["M7", 339.568, 60.000], ["M7", 339.568, 100.000], ["M7", 339.568, 140.000],
  ["M7", 380.528, 20.000], ["M7", 380.528, 60.000], ["M7", 380.528, 100.000], ["M7", 380.528, 140.000],
  ["M7", 419.440, 20.000], ["M7", 419.440, 60.000], ["M7", 419.440, 100.000], ["M7", 419.440, 140.000],
  ["M7", 460.400, 20.000], ["M7", 460.400, 60.000], ["M7", 460.400, 100.000], ["M7", 460.400, 140.000],
]
sources.VSS = [
  ["M7", 19.440, 20.000], ["M7", 19.440, 60.000], ["M7", 19.440, 100.000], ["M7", 19.440, 140.000],
  ["M7", 60.400, 20.000], ["M7", 60.400, 60.000], ["M7", 60.400, 100.000], ["M7", 60.400, 140.000],
  ["M7", 99.312, 20.000], ["M7", 99.312, 60.000], ["M7", 99.312, 100.000], ["M7", 99.312, 140.000],
  ["M7", 140.272, 20.000], ["M7", 140.272, 60.000], ["M7", 140.272, 100.000], ["M7", 140.272, 140.000],
  ["M7", 179.184, 20.000], ["M7", 179.184, 60.000], ["M7", 179.184, 100.000], ["M7", 179.184, 140.000],
  ["M7", 220.144, 20.000], ["M7", 220.144, 60.000], ["M7", 220.144, 100.000], ["M7", 220.144, 140.000],
  ["M7", 259.056, 20.000], ["M7", 259.056, 60.000], ["M7", 259.056, 100.000], ["M7", 259.056, 140.000],
  ["M7", 300.016, 20.000], ["M7", 300.016, 60.000], ["M7", 300.016, 100.000], ["M7", 300.016, 140.000],
  ["M7", 340.976, 20.000], ["M7", 340.976, 60.000], ["M7", 340.976, 100.000], ["M7", 340.976, 140.000],
  ["M7", 379.888, 20.000], ["M7", 379.888, 60.000], ["M7", 379.888, 100.000], ["M7", 379.888, 140.000],
  ["M7", 420.848, 20.000], ["M7", 420.848, 60.000], ["M7", 420.848, 100.000], ["M7", 420.848, 140.000],
  ["M7", 459.760, 20.000], ["M7", 459.760, 60.000], ["M7", 459.760, 100.000], ["M7", 459.760, 140.000],
]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Faults of the clear-on-read change, each a patch of the patched copy under build/eco/src

[[fault]]
patch = "eco/faults/top_bit_no_reset.patch"
fails = "bench:run/test=reset_rx,clear_on_read=resets"

[[fault]]
patch = "eco/faults/top_readback_missing.patch"
fails = "bench:run/test=ring,clear_on_read=frames"

[[fault]]
patch = "eco/faults/top_clear_ignored.patch"
fails = "bench:run/test=burst_offset,clear_on_read=overflow"

[[fault]]
patch = "eco/faults/top_clear_late.patch"
fails = "bench:run/test=burst_offset,clear_on_read=overflow"

[[fault]]
patch = "eco/faults/top_reset_rule_missing.patch"
fails = "bench:run/test=burst_offset,clear_on_read=overflow"

# The ECO against the frozen base: the same cells in the same places, pins, outline and pin order.
# Wires and vias may change on M1 to M7, where the top routes; the layers named here are checked
# unchanged, so they are the ones above the top's routing layers.
[frozen]
start = "build/fec_top/results/asap7/fec_top/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_ring_00_sdfh_0", "spare_ring_01_dfflqn_0"]
reason = "the spare flops that hold CONTROL bit 2 and its falling-edge copy join clk_ring by wire, on the leaves of the two ring flops beside them"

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

# The router redraws the nets whose pins the ECO moved (54) and may move a few neighbours to make
# way; more than 65 would mean that it disturbed the routed base beyond the change
[[goal]]
figure = "nets_rerouted"
max = 65
