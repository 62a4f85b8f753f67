# Lane partition

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = fec_lane
export DESIGN_NICKNAME = fec_lane
export PLATFORM = asap7

# Synthesis runs ahead of the flow, which takes its netlist
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/fec_lane/synth/fec_lane.v
export SDC_FILE = $(PROJECT_DIR)/constraints/fec_lane.func.sdc

# Libraries: slow corner for synthesis, both corners for the layout
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform sets this list after the design, so override it here.
# DFFHQx4 has no scan twin, and scan and clock-gate cells are placed by our own scripts only.
# The fractional-drive cells stay barred as the platform has them, except the HB delay cells,
# which pad the ring's 300 ps of hold uncertainty in far fewer cells than buffers.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/fec_lane/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/fec_lane/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/fec_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Port buffers are named, because the freed delay cells are otherwise the smallest buffers
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_dont_use.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place.tcl
export SKIP_REPORT_METRICS = 1

# Spare cells, added after global placement: a group at each point of a 7 x 7 grid over the core,
# named by the unit with most cells there, then each unit brought up to its least number of
# groups, and two groups of gates alone on the ring node for its counter changes
export SPARE_GRID = 7 7
export SPARE_REGIONS = u_precode 1 u_erasure_mark 1 u_fifo 2 u_sequencer 1 u_syndrome 1 u_erasure 1 \
  u_solver 1 u_errata 1 u_chien_forney 1 u_ring_node 4
export SPARE_LOGIC_GROUPS = u_ring_node 2

# Clock tree: LVT BUFx12-class cells on M5-like clock wires, skew bounded so that the builder
# doesn't trade it for slack. Timing is repaired in the hook, after the constraints are read
# again against the built tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 40 -max_sink_slew 60 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export REPAIR_CONSTRAINTS = $(PROJECT_DIR)/flow/fec_lane/shift_hold.tcl
export HOLD_SLACK_MARGIN = 20

# The clock plan puts lane flops 320 to 380 ps after the top's clk_core pin, below taps at
# 150 ps, so 170 to 230 ps inside the lane. The tree alone comes to about 200 ps; the hook adds
# delay at the lane's clk_core root only if the tree's mean insertion falls more than 10 ps
# under 200 ps.
export CLOCK_ROOT_DELAY = clk_core 200

# Routing
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl

# Final report, by each corner's extraction
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_timing.tcl

# Hand-off views: the typical corner joins the two that the flow times
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Scan ports by clock domain, as the shift-mode constraints time them
export SCAN_PORT_DOMAINS = 0 clk_rx 1 clk_rx 2 clk_core 3 clk_ring 4 clk_core 5 clk_core 6 clk_core 7 clk_core
# Shift clk_ring chains through falling-edge flops, since its 300 ps hold uncertainty exceeds a hop
export SCAN_HALF_CYCLE_DOMAINS = clk_ring
