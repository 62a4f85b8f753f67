# Shiprock-FEC top level: sign-off configuration
include = "signoff/fec_top.limits.toml"
design = "designs/fec_top.json"
patience = 4

[files]
synth = "build/fec_top/results/asap7/fec_top/base/1_2_yosys.v"
def = "build/fec_top/results/asap7/fec_top/base/6_final.def"
gds = "build/fec_top/results/asap7/fec_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_top.func.sdc", "constraints/ring_duty.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_top.shift.sdc", "constraints/ring_duty.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "fec_lane"
lef = "build/fec_lane/views/fec_lane.lef"
gds = "build/fec_lane/views/6_final.gds"
lib = { slow = "build/fec_lane/views/fec_lane_slow.lib", typical = "build/fec_lane/views/fec_lane_typ.lib", fast = "build/fec_lane/views/fec_lane_fast.lib" }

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
