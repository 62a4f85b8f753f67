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
sdc = ["constraints/fec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_top.shift.sdc"]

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
  ["M7", 21.360, 20.000], ["M7", 21.360, 60.000], ["M7", 21.360, 100.000], ["M7", 21.360, 140.000],
  ["M7", 61.296, 20.000], ["M7", 61.296, 60.000], ["M7", 61.296, 100.000], ["M7", 61.296, 140.000],
  ["M7", 101.232, 20.000], ["M7", 101.232, 60.000], ["M7", 101.232, 100.000], ["M7", 101.232, 140.000],
  ["M7", 141.168, 20.000], ["M7", 141.168, 60.000], ["M7", 141.168, 100.000], ["M7", 141.168, 140.000],
  ["M7", 181.104, 20.000], ["M7", 181.104, 60.000], ["M7", 181.104, 100.000], ["M7", 181.104, 140.000],
  ["M7", 221.040, 20.000], ["M7", 221.040, 60.000], ["M7", 221.040, 100.000], ["M7", 221.040, 140.000],
  ["M7", 260.976, 20.000], ["M7", 260.976, 60.000], ["M7", 260.976, 100.000], ["M7", 260.976, 140.000],
  ["M7", 300.912, 20.000], ["M7", 300.912, 60.000], ["M7", 300.912, 100.000], ["M7", 300.912, 140.000],
  ["M7", 340.848, 20.000], ["M7", 340.848, 60.000], ["M7", 340.848, 100.000], ["M7", 340.848, 140.000],
  ["M7", 380.784, 20.000], ["M7", 380.784, 60.000], ["M7", 380.784, 100.000], ["M7", 380.784, 140.000],
  ["M7", 420.720, 20.000], ["M7", 420.720, 60.000], ["M7", 420.720, 100.000], ["M7", 420.720, 140.000],
  ["M7", 460.656, 20.000], ["M7", 460.656, 60.000], ["M7", 460.656, 100.000], ["M7", 460.656, 140.000],
]
sources.VSS = [
  ["M7", 20.976, 20.000], ["M7", 20.976, 60.000], ["M7", 20.976, 100.000], ["M7", 20.976, 140.000],
  ["M7", 60.912, 20.000], ["M7", 60.912, 60.000], ["M7", 60.912, 100.000], ["M7", 60.912, 140.000],
  ["M7", 100.848, 20.000], ["M7", 100.848, 60.000], ["M7", 100.848, 100.000], ["M7", 100.848, 140.000],
  ["M7", 140.784, 20.000], ["M7", 140.784, 60.000], ["M7", 140.784, 100.000], ["M7", 140.784, 140.000],
  ["M7", 180.720, 20.000], ["M7", 180.720, 60.000], ["M7", 180.720, 100.000], ["M7", 180.720, 140.000],
  ["M7", 220.656, 20.000], ["M7", 220.656, 60.000], ["M7", 220.656, 100.000], ["M7", 220.656, 140.000],
  ["M7", 260.592, 20.000], ["M7", 260.592, 60.000], ["M7", 260.592, 100.000], ["M7", 260.592, 140.000],
  ["M7", 300.528, 20.000], ["M7", 300.528, 60.000], ["M7", 300.528, 100.000], ["M7", 300.528, 140.000],
  ["M7", 340.464, 20.000], ["M7", 340.464, 60.000], ["M7", 340.464, 100.000], ["M7", 340.464, 140.000],
  ["M7", 380.400, 20.000], ["M7", 380.400, 60.000], ["M7", 380.400, 100.000], ["M7", 380.400, 140.000],
  ["M7", 420.336, 20.000], ["M7", 420.336, 60.000], ["M7", 420.336, 100.000], ["M7", 420.336, 140.000],
  ["M7", 460.272, 20.000], ["M7", 460.272, 60.000], ["M7", 460.272, 100.000], ["M7", 460.272, 140.000],
]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
