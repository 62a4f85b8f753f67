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
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
