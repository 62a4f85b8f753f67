# Top level

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = fec_top
export DESIGN_NICKNAME = fec_top
export PLATFORM = asap7

# Synthesis runs ahead of the flow, which takes its netlist
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/fec_top/synth/fec_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/fec_top.func.sdc

# The lane's views and the SRAM. The placed lane's abstract serves the floorplan and global
# placement. Its clock pins carry every flop of the lane, so the stages from the trunk on take
# the routed lane's views instead (LANE_VIEWS). The SRAM has a typical view only, used at both
# corners.
export LANE_RESULTS ?= $(PROJECT_DIR)/build/fec_lane/results/asap7/fec_lane/base
export LANE_VIEWS ?= $(LANE_RESULTS)
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(LANE_VIEWS)/fec_lane.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/fec_lane_slow.lib $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Libraries: slow corner for synthesis, both corners for the layout
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/fec_lane_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/fec_lane_fast.lib $(SRAM_LIB)

# The platform sets this list after the design, so override it here.
# DFFHQx4 has no scan twin, and scan and clock-gate cells are placed by our own scripts only.
# The fractional-drive cells stay barred as the platform has them, except the HB delay cells,
# which delay the region branches and pad the ring's 300 ps of hold uncertainty.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/fec_top/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/fec_top/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/fec_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/fec_top/supply_feeds.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Port buffers are named, because the freed delay cells are otherwise the smallest buffers
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_dont_use.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place.tcl
export SKIP_REPORT_METRICS = 1

# Spare cells, added after global placement: groups spread over each buffer column, one at each
# lane's trunk gates, and four on the ring node with two groups of gates alone for its counter
# changes
export SPARE_REGIONS = u_buffer0 2 u_buffer1 2 u_buffer2 2 u_buffer3 2 u_trunk 4 u_ring 4
export SPARE_LOGIC_GROUPS = u_ring 2

# Clock trunk, built ahead of detailed placement so that the other cells are legalized around it
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/fec_top/pre_detail_place.tcl

# Trees below the taps only: the four SRAM regions, the ungated branch and clk_ring. The lane
# nets are the lane gates' own, and each clk_rxN pin is fed straight from its port.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/fec_top/pre_cts.tcl
export CTS_ARGS = -clk_nets {clk_core_region0 clk_core_region1 clk_core_region2 clk_core_region3 clk_core_ungated clk_ring} \
  -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 20 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/fec_top/post_cts.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export REPAIR_CONSTRAINTS = $(PROJECT_DIR)/flow/fec_top/shift_hold.tcl
export HOLD_SLACK_MARGIN = 20

# Mean clk_core latency at the slow corner for the SRAM regions, and so for the ungated branch.
# The branches are matched by their means, and each SRAM's two clock pins sit on a leaf buffer of
# their own (51 fF with the pins' vias) 13 to 27 ps after their region's mean. At 335 ps the
# latest SRAM pin came to 349.1 ps. At 320 ps it stays more than 10 ps under the 350 ps cap, and
# the earliest flops stay above 300 ps.
export REGION_CLOCK_LATENCY = 320

# Routing: the trunk on M6 and M7, every stage's latencies reported by the routes
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/fec_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/fec_top/post_global_route.tcl

# The top's own scan ports by clock domain, as the shift-mode constraints time them
export SCAN_PORT_DOMAINS = 32 clk_ring 33 clk_core 34 clk_core
# Shift clk_ring chains through falling-edge flops, since its 300 ps hold uncertainty exceeds a hop
export SCAN_HALF_CYCLE_DOMAINS = clk_ring

# Final report, by each corner's extraction
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_timing.tcl

# The lanes' layout joins the GDS; the SRAM has no layout in the kit
export ADDITIONAL_GDS = $(LANE_VIEWS)/6_final.gds
