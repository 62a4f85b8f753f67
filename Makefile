# Shiprock-FEC build

include tools/tools.mk

PROJECT_DIR := $(abspath .)
BUILD := $(PROJECT_DIR)/build
PYTHON := python3
FLOW_HOME ?= /opt/orfs/flow
STAMP := $(PYTHON) $(PROJECT_DIR)/scripts/stamp.py

# Every run uses the same thread count, so that results repeat exactly
THREADS := 8

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL := $(PROJECT_DIR)/rtl/fec_pkg.sv $(filter-out %/fec_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
SYNTH_VT := LVT RVT
SETTINGS := $(THREADS) $(SYNTH_VT) $(TOOL_VERSIONS)

.PHONY: all synth-lane place-lane cts-lane grt-lane route-lane final-lane views-lane abstract-lane synth-top place-top \
  ci-flow check-floorplan FORCE
all: place-top

FORCE:

# Synthesis of one level: $(1) top, $(2) folder, $(3) SDC, $(4) kept modules, $(5) black boxes
define synthesize
	rm -rf $(2)/stages
	cd $(2) && SYNTH_TOP=$(1) SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(3) SYNTH_NETLIST=$(2)/$(1).v \
	  SYNTH_STAGES=$(2)/stages SYNTH_REPORTS=$(2) SYNTH_LIB_DIR=$(LIB_DIR) SYNTH_VT="$(SYNTH_VT)" \
	  SYNTH_KEEP="$(4)" SYNTH_BLACKBOX="$(5)" SYNTH_THREADS=$(THREADS) \
	  $(SYNTH) > $(2)/synth.log 2>&1 || (tail -40 $(2)/synth.log; false)
	grep -h "cells\|area\|slack" $(2)/synth_results.txt
endef

# DEF beside a stage's database, for the checks and pictures
define export_def
	LAYOUT_DB=$(1).odb LAYOUT_DEF=$(1).def $(LAYOUT_TCL) $(PROJECT_DIR)/flow/export_def.tcl > $(1).def.log 2>&1
endef

FLOORPLAN_HOOKS := $(addprefix $(PROJECT_DIR)/flow/,dimensions.tcl pins.tcl scan_twins.tcl scan_swap.tcl tapcell.tcl)
PLACE_HOOKS := $(addprefix $(PROJECT_DIR)/flow/,place_dont_use.tcl scan_stitch.tcl spares.tcl flow_checks.tcl place.tcl)

# Lane partition

LANE_DIR := $(BUILD)/fec_lane
LANE_SYNTH := $(LANE_DIR)/synth
LANE_NETLIST := $(LANE_SYNTH)/fec_lane.v
LANE_SDC := $(PROJECT_DIR)/constraints/fec_lane.func.sdc
LANE_CONFIG := $(PROJECT_DIR)/flow/fec_lane/config.mk
LANE_RESULTS := $(LANE_DIR)/results/asap7/fec_lane/base
LANE_FLOW = $(PNR) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_DIR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(LANE_NETLIST)

synth-lane: $(LANE_NETLIST)

$(LANE_SYNTH)/inputs.stamp: FORCE
	@$(STAMP) $@ $(RTL) $(LANE_SDC) $(TOOLS_DIR)/synth.tcl --text "$(SETTINGS)"

$(LANE_NETLIST): $(LANE_SYNTH)/inputs.stamp
	$(call synthesize,fec_lane,$(LANE_SYNTH),$(LANE_SDC),lane_*,)

# Floorplan, taps and power grid
$(LANE_DIR)/floorplan.stamp: $(LANE_NETLIST) FORCE
	@$(STAMP) $@ $(LANE_NETLIST) $(LANE_SDC) $(LANE_CONFIG) $(FLOORPLAN_HOOKS) $(wildcard flow/fec_lane/*.tcl) \
	  --text "$(SETTINGS)"

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_DIR)/floorplan.stamp
	$(LANE_FLOW) do-yosys do-1_synth do-floorplan
	$(call export_def,$(LANE_RESULTS)/2_floorplan)

# Global placement, with the scan chains stitched after it
$(LANE_DIR)/place.stamp: $(LANE_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc $(LANE_CONFIG) $(PLACE_HOOKS) \
	  --text "$(SETTINGS)"

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_DIR)/place.stamp
	$(LANE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call export_def,$(LANE_RESULTS)/3_3_place_gp)

place-lane: $(LANE_RESULTS)/3_3_place_gp.odb

# Repair and detailed placement, then the clock tree with timing repair against it
CTS_HOOKS := $(addprefix $(PROJECT_DIR)/flow/,pre_cts.tcl post_cts.tcl stage_timing.tcl fec_lane/shift_hold.tcl)

$(LANE_DIR)/cts.stamp: $(LANE_RESULTS)/3_3_place_gp.odb FORCE
	@$(STAMP) $@ $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_RESULTS)/2_floorplan.sdc $(LANE_CONFIG) $(CTS_HOOKS) \
	  $(LANE_SDC) --text "$(SETTINGS)"

$(LANE_RESULTS)/4_cts.odb: $(LANE_DIR)/cts.stamp
	$(LANE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	$(call export_def,$(LANE_RESULTS)/4_cts)

cts-lane: $(LANE_RESULTS)/4_cts.odb

# Global routing, judged on its own before the detailed router starts
ROUTE_HOOKS := $(addprefix $(PROJECT_DIR)/flow/,post_global_route.tcl stage_timing.tcl)

$(LANE_DIR)/grt.stamp: $(LANE_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc $(LANE_CONFIG) $(ROUTE_HOOKS) \
	  --text "$(SETTINGS)"

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_DIR)/grt.stamp
	$(LANE_FLOW) do-5_1_grt

grt-lane: $(LANE_RESULTS)/5_1_grt.odb

# Detailed routing and filler cells
$(LANE_DIR)/route.stamp: $(LANE_RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(LANE_RESULTS)/5_1_grt.odb $(LANE_RESULTS)/5_1_grt.sdc $(LANE_CONFIG) --text "$(SETTINGS)"

$(LANE_RESULTS)/5_route.odb: $(LANE_DIR)/route.stamp
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call export_def,$(LANE_RESULTS)/5_route)

route-lane: $(LANE_RESULTS)/5_route.odb

# Final database, DEF, netlist and GDS
$(LANE_DIR)/final.stamp: $(LANE_RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc $(LANE_CONFIG) \
	  $(PROJECT_DIR)/flow/final_timing.tcl --text "$(SETTINGS)"

$(LANE_RESULTS)/6_final.gds: $(LANE_DIR)/final.stamp
	$(LANE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

final-lane: $(LANE_RESULTS)/6_final.gds

# Hand-off views of the routed lane: LEF, and Liberty for each corner in a session of its own
LANE_VIEWS := $(LANE_DIR)/views
VIEW_CORNERS := slow typ fast

# The DSP inputs' checks hold only while scan_en is 0, since shift mode reads none of them. The
# session confirms that, and the generator puts the condition on those checks.
LANE_FUNCTIONAL_INPUTS := rx_data* rx_rel* rx_mark
LANE_VIEW_GENERATOR := $(PROJECT_DIR)/scripts/condition_view.py

$(LANE_DIR)/views.stamp: $(LANE_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(LANE_RESULTS)/6_final.odb $(LANE_SDC) $(PROJECT_DIR)/flow/views.tcl $(LANE_VIEW_GENERATOR) \
	  --text "$(SETTINGS) $(LANE_FUNCTIONAL_INPUTS)"

$(LANE_VIEWS)/fec_lane.lef: $(LANE_DIR)/views.stamp
	mkdir -p $(LANE_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(LANE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(LANE_VIEWS) VIEWS_SDC=$(LANE_SDC) VIEWS_FUNCTIONAL_INPUTS='$(LANE_FUNCTIONAL_INPUTS)' \
	    > $(LANE_DIR)/views_$$corner.log 2>&1 || { tail -20 $(LANE_DIR)/views_$$corner.log; exit 1; }; \
	  $(PYTHON) $(LANE_VIEW_GENERATOR) $(LANE_VIEWS)/model_$$corner.lib --pins $(LANE_VIEWS)/functional_inputs_$$corner.txt \
	    --when '!scan_en' --out $(LANE_VIEWS)/fec_lane_$$corner.lib || exit 1; \
	done
	cp $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.v $(LANE_VIEWS)/

views-lane: $(LANE_VIEWS)/fec_lane.lef

# Abstract of the placed lane, one corner a session
$(LANE_DIR)/abstract.stamp: $(LANE_RESULTS)/3_3_place_gp.odb FORCE
	@$(STAMP) $@ $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_RESULTS)/2_floorplan.sdc $(PROJECT_DIR)/flow/abstract.tcl \
	  --text "$(SETTINGS)"

$(LANE_RESULTS)/fec_lane.lef: $(LANE_DIR)/abstract.stamp
	$(LANE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
	  ABSTRACT_SOURCE=3_3_place_gp CORNERS=fast > $(LANE_DIR)/abstract_fast.log 2>&1 || (tail -20 $(LANE_DIR)/abstract_fast.log; false)
	$(LANE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  ABSTRACT_SOURCE=3_3_place_gp CORNERS=slow > $(LANE_DIR)/abstract_slow.log 2>&1 || (tail -20 $(LANE_DIR)/abstract_slow.log; false)

abstract-lane: $(LANE_RESULTS)/fec_lane.lef

# Top level

TOP_DIR := $(BUILD)/fec_top
TOP_SYNTH := $(TOP_DIR)/synth
TOP_NETLIST := $(TOP_SYNTH)/fec_top.v
TOP_SDC := $(PROJECT_DIR)/constraints/fec_top.func.sdc
TOP_CONFIG := $(PROJECT_DIR)/flow/fec_top/config.mk
TOP_RESULTS := $(TOP_DIR)/results/asap7/fec_top/base
TOP_FLOW = $(PNR) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_DIR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) LANE_RESULTS=$(LANE_RESULTS)

synth-top: $(TOP_NETLIST)

$(TOP_SYNTH)/inputs.stamp: FORCE
	@$(STAMP) $@ $(RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl --text "$(SETTINGS)"

# The lane is a black box here; the layout times it by its abstract
$(TOP_NETLIST): $(TOP_SYNTH)/inputs.stamp
	$(call synthesize,fec_top,$(TOP_SYNTH),$(TOP_SDC),top_*,fec_lane)

$(TOP_DIR)/floorplan.stamp: $(TOP_NETLIST) $(LANE_RESULTS)/fec_lane.lef FORCE
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(FLOORPLAN_HOOKS) $(wildcard flow/fec_top/*.tcl) \
	  $(LANE_RESULTS)/fec_lane.lef $(LANE_RESULTS)/fec_lane_slow.lib $(LANE_RESULTS)/fec_lane_fast.lib \
	  --text "$(SETTINGS)"

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(TOP_FLOW) do-yosys do-1_synth do-floorplan
	$(call export_def,$(TOP_RESULTS)/2_floorplan)

$(TOP_DIR)/place.stamp: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) $(PLACE_HOOKS) \
	  --text "$(SETTINGS)"

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_DIR)/place.stamp
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call export_def,$(TOP_RESULTS)/3_3_place_gp)

place-top: $(TOP_RESULTS)/3_3_place_gp.odb

# Checks

LANE_REPORTS := $(LANE_DIR)/reports/asap7/fec_lane/base
LANE_LOGS := $(LANE_DIR)/logs/asap7/fec_lane/base
TOP_REPORTS := $(TOP_DIR)/reports/asap7/fec_top/base

ci-flow: place-lane
	$(PYTHON) scripts/check_flow.py --reports $(LANE_REPORTS) --logs $(LANE_LOGS) --sdc $(LANE_RESULTS)/2_floorplan.sdc

CELL_LEFS := $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

check-floorplan: place-lane place-top
	$(PYTHON) scripts/check_floorplan.py --level fec_lane --config $(LANE_CONFIG) \
	  --floorplan $(LANE_RESULTS)/2_floorplan.def --placed $(LANE_RESULTS)/3_3_place_gp.def $(CELL_LEFS)
	$(PYTHON) scripts/check_floorplan.py --level fec_top --config $(TOP_CONFIG) \
	  --floorplan $(TOP_RESULTS)/2_floorplan.def --placed $(TOP_RESULTS)/3_3_place_gp.def $(CELL_LEFS) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --lef $(LANE_RESULTS)/fec_lane.lef

# Equivalence of the lane's placed netlist with the RTL
LANE_EQUIV := $(LANE_DIR)/equiv

$(LANE_RESULTS)/3_3_place_gp.v: $(LANE_RESULTS)/3_3_place_gp.odb
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(LAYOUT_TCL) $(PROJECT_DIR)/flow/export_netlist.tcl > $@.log 2>&1

equiv-lane: $(LANE_RESULTS)/3_3_place_gp.v
	$(EQUIV_SCRIPT) --design designs/fec_lane.json --netlist $< --work $(LANE_EQUIV) \
	  --remove-port scan_out --constant scan_en=0

# Sign-off's early checks: the lane on its placed layout, the top on its netlist
CI_DIR := $(BUILD)/ci

early-lane: place-lane
	signoff run signoff/fec_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.def --out $(CI_DIR)/early_lane

early-top: synth-top
	signoff run signoff/fec_top.toml --early $(TOP_NETLIST) --out $(CI_DIR)/early_top

# Functional sign-off in two runs side by side: lock, design, testbench and mutants in one, and
# coverage in the other
function-bench:
	signoff run signoff/fec_top.toml --only lock,design,bench,mutants -j 10 --out $(CI_DIR)/bench

# The clear-on-read ECO's configurations on its patched sources: lock, design and testbench
eco-bench: eco-sources
	signoff run signoff/fec_top_eco.toml --only lock,design,bench -j 2 --out $(CI_DIR)/eco_bench_top
	signoff run signoff/fec_lane_eco.toml --only lock,design,bench -j 2 --out $(CI_DIR)/eco_bench_lane

function-coverage:
	signoff run signoff/fec_top.toml --only coverage -j 2 --out $(CI_DIR)/coverage

function-check: function-bench function-coverage

model-check:
	$(PYTHON) model/check_model.py

# The README's test command. The two functional runs (12 cores together), the layout's steps
# (8 threads, one step at a time, about 8 minutes) and the ECO's two testbench runs go side by side.
ci:
	$(MAKE) -j 5 model-check function-bench function-coverage ci-layout eco-bench

ci-layout:
	$(MAKE) -j 1 ci-flow equiv-lane early-lane early-top check-floorplan own-checks

.PHONY: equiv-lane early-lane early-top function-bench function-coverage function-check model-check eco-bench \
  ci ci-layout

# Own checks: reset from unknown state, scan flush, gated-flop share and threshold-voltage mix

CHECKS_DIR := $(BUILD)/own_checks
SIM_RUN := $(TOOLS_DIR)/simulate.sh
SIM_THREADS := 4
CELL_MODELS_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix --cells $(CELL_MODELS_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_LEFS := --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --lef $(LANE_RESULTS)/fec_lane.lef

$(TOP_RESULTS)/3_3_place_gp.v: $(TOP_RESULTS)/3_3_place_gp.odb
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(LAYOUT_TCL) $(PROJECT_DIR)/flow/export_netlist.tcl > $@.log 2>&1

# The RTL instantiates the clock gate and the lane enable OR from the kit, so their models come along
reset-x:
	$(PYTHON) scripts/reset_x.py --design designs/fec_top.json --bench tests/reset_x_tb.sv \
	  --cells $(CELL_MODELS_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v --cells $(CELL_MODELS_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	  --simulator $(SIM_RUN) --threads $(SIM_THREADS) --work $(CHECKS_DIR)/reset_x

scan-flush-lane: $(LANE_RESULTS)/3_3_place_gp.v
	$(PYTHON) scripts/scan_flush.py --netlist $< --top fec_lane --chains $(LANE_REPORTS)/scan_chains.rpt $(CELL_MODELS) \
	  --simulator $(SIM_RUN) --threads $(SIM_THREADS) --work $(CHECKS_DIR)/scan_flush_lane

# The lanes are black boxes here, so only the top's own chains are flushed
scan-flush-top: $(TOP_RESULTS)/3_3_place_gp.v $(LANE_RESULTS)/fec_lane.lef
	$(PYTHON) scripts/scan_flush.py --netlist $< --top fec_top --chains $(TOP_REPORTS)/scan_chains.rpt $(CELL_MODELS) \
	  $(MACRO_LEFS) --simulator $(SIM_RUN) --threads $(SIM_THREADS) --work $(CHECKS_DIR)/scan_flush_top

# The same flush on the routed netlists
scan-flush-lane-final: $(LANE_RESULTS)/6_final.gds
	$(PYTHON) scripts/scan_flush.py --netlist $(LANE_RESULTS)/6_final.v --top fec_lane --chains $(LANE_REPORTS)/scan_chains.rpt \
	  $(CELL_MODELS) --simulator $(SIM_RUN) --threads $(SIM_THREADS) --work $(CHECKS_DIR)/scan_flush_lane_final

# The top with the routed lane linked into each copy, so that every chain of both levels is flushed
scan-flush-top-final: $(TOP_RESULTS)/6_final.gds $(LANE_VIEWS)/fec_lane.lef
	$(PYTHON) scripts/scan_flush.py --netlist $(TOP_RESULTS)/6_final.v --top fec_top --chains $(TOP_REPORTS)/scan_chains.rpt \
	  --block-netlist $(LANE_VIEWS)/6_final.v --block-top fec_lane --block-chains $(LANE_REPORTS)/scan_chains.rpt \
	  --block-ports 0,8,16,24 $(CELL_MODELS) $(MACRO_LEFS) --simulator $(SIM_RUN) --threads $(SIM_THREADS) \
	  --work $(CHECKS_DIR)/scan_flush_top_final

gating: $(LANE_RESULTS)/3_3_place_gp.v $(TOP_RESULTS)/3_3_place_gp.v $(LANE_RESULTS)/fec_lane.lef
	$(PYTHON) scripts/check_gating.py --lane $(LANE_RESULTS)/3_3_place_gp.v --top $(TOP_RESULTS)/3_3_place_gp.v \
	  $(CELL_LEFS) $(MACRO_LEFS)

vt-mix: $(LANE_RESULTS)/3_3_place_gp.v $(TOP_RESULTS)/3_3_place_gp.v
	$(PYTHON) scripts/check_vt_mix.py --lane $(LANE_RESULTS)/3_3_place_gp.v --top $(TOP_RESULTS)/3_3_place_gp.v

own-checks: reset-x scan-flush-lane scan-flush-top gating vt-mix
.PHONY: reset-x scan-flush-lane scan-flush-top scan-flush-lane-final scan-flush-top-final gating vt-mix own-checks

# Top back end: clock trunk, trees and global routing

# The top's trees are built against the lanes' clock pins as the routed lane presents them, so
# these stages time the lanes by the routed lane's views (make views-lane) in place of the placed
# lane's abstract, whose clock pins carry every flop of the lane. They run on 4 threads beside
# the lane's runs.
TOP_LANE_VIEWS ?= $(LANE_VIEWS)
TOP_LANE_VIEW_FILES = $(addprefix $(TOP_LANE_VIEWS)/,fec_lane.lef fec_lane_slow.lib fec_lane_fast.lib)
TOP_BE_THREADS := 4
TOP_BE_SETTINGS := $(TOP_BE_THREADS) $(SYNTH_VT) $(TOOL_VERSIONS)
TOP_BE_FLOW = $(PNR) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_DIR) NUM_CORES=$(TOP_BE_THREADS) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) LANE_RESULTS=$(LANE_RESULTS) LANE_VIEWS=$(TOP_LANE_VIEWS)
TOP_HOOKS := $(PROJECT_DIR)/flow/fec_top

# Repair, the trunk with its gates, and detailed placement around them
$(TOP_DIR)/trunk.stamp: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_LANE_VIEWS)/fec_lane.lef FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) \
	  $(TOP_HOOKS)/pre_detail_place.tcl $(TOP_HOOKS)/trunk.tcl $(TOP_LANE_VIEW_FILES) --text "$(TOP_BE_SETTINGS)"

$(TOP_RESULTS)/3_place.odb: $(TOP_DIR)/trunk.stamp
	$(TOP_BE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call export_def,$(TOP_RESULTS)/3_place)

trunk-top: $(TOP_RESULTS)/3_place.odb

# Trees below the taps, latency matching and timing repair
TOP_CLOCK_REPORT := $(TOP_HOOKS)/clock_groups.tcl $(TOP_HOOKS)/clock_report.tcl

$(TOP_DIR)/cts.stamp: $(TOP_RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_CONFIG) $(TOP_SDC) \
	  $(TOP_HOOKS)/pre_cts.tcl $(TOP_HOOKS)/post_cts.tcl $(TOP_HOOKS)/shift_hold.tcl $(TOP_CLOCK_REPORT) $(TOP_LANE_VIEW_FILES) \
	  --text "$(TOP_BE_SETTINGS)"

$(TOP_RESULTS)/4_cts.odb: $(TOP_DIR)/cts.stamp
	$(TOP_BE_FLOW) do-4_1_cts do-4_cts
	$(call export_def,$(TOP_RESULTS)/4_cts)

cts-top: $(TOP_RESULTS)/4_cts.odb

# Global routing, with the trunk on M6 and M7, judged before any detailed routing
$(TOP_DIR)/grt.stamp: $(TOP_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_CONFIG) \
	  $(TOP_HOOKS)/pre_global_route.tcl $(TOP_HOOKS)/post_global_route.tcl $(TOP_CLOCK_REPORT) \
	  $(TOP_LANE_VIEW_FILES) $(LAYOUT_SETTINGS) --text "$(TOP_BE_SETTINGS)"

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_DIR)/grt.stamp
	$(TOP_BE_FLOW) do-5_1_grt

grt-top: $(TOP_RESULTS)/5_1_grt.odb

# Detailed routing and filler cells, on the lane's thread count
TOP_ROUTE_FLOW = $(PNR) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_DIR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) LANE_RESULTS=$(LANE_RESULTS) LANE_VIEWS=$(TOP_LANE_VIEWS)

$(TOP_DIR)/route.stamp: $(TOP_RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_CONFIG) $(TOP_LANE_VIEW_FILES) \
	  --text "$(SETTINGS)"

$(TOP_RESULTS)/5_route.odb: $(TOP_DIR)/route.stamp
	$(TOP_ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call export_def,$(TOP_RESULTS)/5_route)

route-top: $(TOP_RESULTS)/5_route.odb

# Final database, DEF and GDS with the lanes' layout merged in
$(TOP_DIR)/final.stamp: $(TOP_RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_CONFIG) \
	  $(PROJECT_DIR)/flow/final_timing.tcl $(TOP_LANE_VIEWS)/6_final.gds --text "$(SETTINGS)"

$(TOP_RESULTS)/6_final.gds: $(TOP_DIR)/final.stamp
	$(TOP_ROUTE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

final-top: $(TOP_RESULTS)/6_final.gds

.PHONY: trunk-top cts-top grt-top route-top final-top

# Sign-off of both levels on their routed layouts, then the own checks that read those runs

SIGNOFF_RUNS := $(BUILD)/signoff

signoff-lane: $(LANE_VIEWS)/fec_lane.lef
	signoff run signoff/fec_lane.toml -j $(THREADS) --out $(SIGNOFF_RUNS)/fec_lane_full

# The top's run reads the lane's, so it follows it, on more cores: its DRC is most of it
SIGNOFF_TOP_CORES := 10

signoff-top: $(TOP_RESULTS)/6_final.gds
	signoff run signoff/fec_top.toml -j $(SIGNOFF_TOP_CORES) --out $(SIGNOFF_RUNS)/fec_top_full

# Flat timing and the clock targets of the top with its lanes, from both levels' sign-off runs
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_INPUTS := --tool "$(LAYOUT_TCL)" --lane $(SIGNOFF_RUNS)/fec_lane_full --top $(SIGNOFF_RUNS)/fec_top_full \
  --platform $(FLOW_HOME)/platforms/asap7 --vt $(SYNTH_VT) --threads 4

flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --extra-sdc constraints/fec_top.flat.sdc --extra-sdc constraints/ring_duty.sdc --out $(FLAT_DIR)

clock-check:
	$(PYTHON) scripts/clock_check.py $(FLAT_INPUTS) --out $(FLAT_DIR)

# Trunk plan: every tap's latency in both modes at both corners, from the clock check's figures
trunk-plan: clock-check
	$(PYTHON) scripts/trunk_plan.py --check $(FLAT_DIR)/clock_check.json --out runs/trunk_plan.rst

# Trial on the globally routed top, without its parasitics, before its sign-off run; it never passes
flat-trial: $(TOP_RESULTS)/5_1_grt.odb
	$(PYTHON) scripts/flat_timing.py --tool "$(LAYOUT_TCL)" --lane $(SIGNOFF_RUNS)/fec_lane_full --no-top-spef \
	  --top-db $< --platform $(FLOW_HOME)/platforms/asap7 --vt $(SYNTH_VT) --threads 4 \
	  --extra-sdc constraints/fec_top.flat.sdc --extra-sdc constraints/ring_duty.sdc --out $(FLAT_DIR)/trial

# Gated share and Vt mix again on the routed netlists, with the trees and repair buffers
gating-final: $(TOP_RESULTS)/6_final.gds $(LANE_VIEWS)/fec_lane.lef
	$(PYTHON) scripts/check_gating.py --lane $(LANE_VIEWS)/6_final.v --top $(TOP_RESULTS)/6_final.v \
	  $(CELL_LEFS) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --lef $(LANE_VIEWS)/fec_lane.lef

vt-mix-final: $(TOP_RESULTS)/6_final.gds $(LANE_VIEWS)/fec_lane.lef
	$(PYTHON) scripts/check_vt_mix.py --lane $(LANE_VIEWS)/6_final.v --top $(TOP_RESULTS)/6_final.v

# Idle against sustained power: each level's power check in the idle window, against the
# workload window of its whole sign-off run
power-ratio:
	$(PYTHON) scripts/power_ratio.py --top signoff/fec_top.toml -j 4 --out $(CHECKS_DIR)/power \
	  --lane-workload $(SIGNOFF_RUNS)/fec_lane_full --top-workload $(SIGNOFF_RUNS)/fec_top_full

# What the repair and tree steps added to each level, by cause, from the stages' DEFs, then the
# hold and setup repair cells by the timing paths through them in the routed database
CELL_LEF_FILES := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
CENSUS_DIR := $(CHECKS_DIR)/census
CENSUS_PATHS := $(PYTHON) scripts/repair_paths.py --tool "$(LAYOUT_TCL)" --platform $(FLOW_HOME)/platforms/asap7 \
  --vt $(SYNTH_VT) --threads 4 --out $(CENSUS_DIR)

repair-census: $(LANE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	mkdir -p $(CENSUS_DIR)
	$(PYTHON) scripts/repair_census.py $(addprefix $(LANE_RESULTS)/,2_floorplan.def 3_3_place_gp.def 4_cts.def \
	  5_route.def 6_final.def) --lef $(CELL_LEF_FILES) --rst $(CENSUS_DIR)/fec_lane.rst \
	  --cells $(CENSUS_DIR)/fec_lane_cells.json
	$(PYTHON) scripts/repair_census.py $(addprefix $(TOP_RESULTS)/,2_floorplan.def 3_3_place_gp.def 3_place.def \
	  4_cts.def 5_route.def 6_final.def) --lef $(CELL_LEF_FILES) --rst $(CENSUS_DIR)/fec_top.rst \
	  --cells $(CENSUS_DIR)/fec_top_cells.json
	$(CENSUS_PATHS) $(CENSUS_DIR)/fec_lane_cells.json --database $(LANE_RESULTS)/6_final.odb \
	  --sdc $(LANE_RESULTS)/6_final.sdc --rst $(CENSUS_DIR)/fec_lane_paths.rst
	$(CENSUS_PATHS) $(CENSUS_DIR)/fec_top_cells.json --database $(TOP_RESULTS)/6_final.odb \
	  --sdc $(TOP_RESULTS)/6_final.sdc --slow-macro-lib $(TOP_LANE_VIEWS)/fec_lane_slow.lib \
	  --fast-macro-lib $(TOP_LANE_VIEWS)/fec_lane_fast.lib --rst $(CENSUS_DIR)/fec_top_paths.rst

# clk_ring with its shortest allowed phase: the worst paths between its edges as each sign-off run
# times them, and the pulse widths with each phase in turn at that length, at SS and FF in both
# modes, four sessions side by side. $(1): suffix of the runs' folders, $(2): report folder
RING_PHASE_PS := 3000

define ring_phase
	mkdir -p $(2)
	for level in fec_lane fec_top; do for mode in func shift; do for corner in SS FF; do for part in paths pulse; do \
	  echo $$level $$mode $$corner $$part; done; done; done; done | \
	xargs -P 4 -L 1 sh -c 'name=$$0_$$1_$$2_$$3; RING_SIGNOFF_RUN=$(SIGNOFF_RUNS)/$$0$(1) RING_MODE=$$1 RING_CORNER=$$2 \
	  RING_PART=$$3 RING_PHASE_PS=$(RING_PHASE_PS) RING_REPORT=$(2)/$$name.txt \
	  openroad -no_splash -no_init -exit $(PROJECT_DIR)/scripts/ring_phase.tcl > $(2)/$$name.log 2>&1 \
	  && tail -n 1 $(2)/$$name.log || { tail -n 4 $(2)/$$name.log; exit 1; }'
	cat $(2)/*.txt
endef

ring-phase:
	$(call ring_phase,_full,$(CHECKS_DIR)/ring_phase)

layout-checks: repair-census scan-flush-lane-final scan-flush-top-final gating-final vt-mix-final flat-timing clock-check \
  power-ratio ring-phase

signoff: signoff-lane signoff-top layout-checks reset-x check-floorplan unit-tests eco-signoff

# The ECO's sign-off of both levels and its own checks, after the base's
eco-signoff: signoff-lane signoff-top
	$(MAKE) signoff-lane-eco
	$(MAKE) signoff-top-eco
	$(MAKE) -k eco-layout-checks

# Release: the sign-off command's release bars on both routed levels, after make signoff. The runs
# go side by side, since the top's reads the lane's sign-off run, not its release run. A release
# compares its figures with runs/signoff.csv, which a run of its own must write (make record).
release: release-base release-eco

release-base:
	signoff run signoff/fec_lane.toml --release -j 5 --out $(SIGNOFF_RUNS)/fec_lane_release \
	  > $(SIGNOFF_RUNS)/fec_lane_release.log 2>&1 & lane=$$!; \
	signoff run signoff/fec_top.toml --release -j $(SIGNOFF_TOP_CORES) --out $(SIGNOFF_RUNS)/fec_top_release \
	  > $(SIGNOFF_RUNS)/fec_top_release.log 2>&1; top=$$?; \
	wait $$lane; lane=$$?; \
	tail -n 1 $(SIGNOFF_RUNS)/fec_lane_release.log $(SIGNOFF_RUNS)/fec_top_release.log; \
	test $$lane -eq 0 && test $$top -eq 0

# The ECO's release runs, the same way
release-eco:
	signoff run signoff/fec_lane_eco.toml --release -j 5 --out $(SIGNOFF_RUNS)/fec_lane_eco_release \
	  > $(SIGNOFF_RUNS)/fec_lane_eco_release.log 2>&1 & lane=$$!; \
	signoff run signoff/fec_top_eco.toml --release -j $(SIGNOFF_TOP_CORES) --out $(SIGNOFF_RUNS)/fec_top_eco_release \
	  > $(SIGNOFF_RUNS)/fec_top_eco_release.log 2>&1; top=$$?; \
	wait $$lane; lane=$$?; \
	tail -n 1 $(SIGNOFF_RUNS)/fec_lane_eco_release.log $(SIGNOFF_RUNS)/fec_top_eco_release.log; \
	test $$lane -eq 0 && test $$top -eq 0

# Record: write every configuration's sign-off figures to runs/signoff.csv, one after the other
record:
	signoff run signoff/fec_lane.toml --record -j $(THREADS) --out $(SIGNOFF_RUNS)/fec_lane_record
	signoff run signoff/fec_top.toml --record -j $(SIGNOFF_TOP_CORES) --out $(SIGNOFF_RUNS)/fec_top_record
	signoff run signoff/fec_lane_eco.toml --record -j $(THREADS) --out $(SIGNOFF_RUNS)/fec_lane_eco_record
	signoff run signoff/fec_top_eco.toml --record -j $(SIGNOFF_TOP_CORES) --out $(SIGNOFF_RUNS)/fec_top_eco_record

.PHONY: ring-phase repair-census signoff-lane signoff-top release release-base release-eco record eco-signoff flat-timing clock-check trunk-plan flat-trial gating-final vt-mix-final power-ratio layout-checks signoff

# Hand-off views of the top: LEF, and Liberty for each corner in a session of its own, with the
# lanes and SRAMs by their views of that corner
TOP_VIEWS := $(TOP_DIR)/views
SRAM_TYP_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# The top's DSP inputs take the same condition as the lanes' pins behind them
TOP_FUNCTIONAL_INPUTS := rx*_data* rx*_rel* rx*_mark

$(TOP_DIR)/views.stamp: $(TOP_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/6_final.odb $(TOP_SDC) $(PROJECT_DIR)/flow/views.tcl $(TOP_LANE_VIEW_FILES) \
	  $(LANE_VIEWS)/fec_lane_typ.lib $(LANE_VIEW_GENERATOR) --text "$(TOP_BE_SETTINGS) $(TOP_FUNCTIONAL_INPUTS)"

$(TOP_VIEWS)/fec_top.lef: $(TOP_DIR)/views.stamp
	mkdir -p $(TOP_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(TOP_BE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(TOP_VIEWS) VIEWS_SDC=$(TOP_SDC) VIEWS_FUNCTIONAL_INPUTS='$(TOP_FUNCTIONAL_INPUTS)' \
	    TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(LANE_VIEWS)/fec_lane_typ.lib $(SRAM_TYP_LIB)' \
	    > $(TOP_DIR)/views_$$corner.log 2>&1 || { tail -20 $(TOP_DIR)/views_$$corner.log; exit 1; }; \
	  $(PYTHON) $(LANE_VIEW_GENERATOR) $(TOP_VIEWS)/model_$$corner.lib --pins $(TOP_VIEWS)/functional_inputs_$$corner.txt \
	    --when '!scan_en' --out $(TOP_VIEWS)/fec_top_$$corner.lib || exit 1; \
	done

views-top: $(TOP_VIEWS)/fec_top.lef

# Pin order of each level, from its routed DEF and functional constraints, committed in doc/
PIN_ORDERS := $(PROJECT_DIR)/doc/pin_order_fec_lane.rst $(PROJECT_DIR)/doc/pin_order_fec_top.rst

$(PROJECT_DIR)/doc/pin_order_fec_lane.rst: $(LANE_RESULTS)/6_final.gds $(LANE_SDC) scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --def $(LANE_RESULTS)/6_final.def --level fec_lane --sdc constraints/fec_lane.func.sdc \
	  --out $@ --csv $(BUILD)/pin_order_fec_lane.csv

$(PROJECT_DIR)/doc/pin_order_fec_top.rst: $(TOP_RESULTS)/6_final.gds $(TOP_SDC) scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --def $(TOP_RESULTS)/6_final.def --level fec_top --sdc constraints/fec_top.func.sdc \
	  --out $@ --csv $(BUILD)/pin_order_fec_top.csv

pin-order: $(PIN_ORDERS)

# The hand-off set of both levels, from the signed-off databases and the whole sign-off runs'
# extraction: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC of each mode,
# the pin orders and the trunk plan
HANDOFF := $(BUILD)/handoff
SPEF_CORNERS := SS TT FF

handoff: $(LANE_VIEWS)/fec_lane.lef $(TOP_VIEWS)/fec_top.lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/fec_lane $(HANDOFF)/fec_top
	cp $(LANE_VIEWS)/6_final.gds $(HANDOFF)/fec_lane/fec_lane.gds
	cp $(LANE_VIEWS)/6_final.v $(HANDOFF)/fec_lane/fec_lane.v
	cp $(LANE_VIEWS)/fec_lane.lef $(addprefix $(LANE_VIEWS)/fec_lane_,$(addsuffix .lib,$(VIEW_CORNERS))) $(HANDOFF)/fec_lane/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/fec_top/fec_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/fec_top/fec_top.v
	cp $(TOP_VIEWS)/fec_top.lef $(addprefix $(TOP_VIEWS)/fec_top_,$(addsuffix .lib,$(VIEW_CORNERS))) $(HANDOFF)/fec_top/
	for level in fec_lane fec_top; do \
	  for corner in $(SPEF_CORNERS); do \
	    cp $(SIGNOFF_RUNS)/$${level}_full/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc constraints/ring_duty.sdc $(HANDOFF)/$$level/; \
	done
	$(PYTHON) scripts/pin_order.py --def $(LANE_RESULTS)/6_final.def --level fec_lane --sdc constraints/fec_lane.func.sdc \
	  --out $(HANDOFF)/fec_lane/pin_order_fec_lane.rst --csv $(HANDOFF)/fec_lane/pin_order_fec_lane.csv
	$(PYTHON) scripts/pin_order.py --def $(TOP_RESULTS)/6_final.def --level fec_top --sdc constraints/fec_top.func.sdc \
	  --out $(HANDOFF)/fec_top/pin_order_fec_top.rst --csv $(HANDOFF)/fec_top/pin_order_fec_top.csv
	cp runs/trunk_plan.rst $(HANDOFF)/fec_top/
	cd $(HANDOFF) && find . -type f | sort | xargs ls -l | awk '{print $$5, $$9}' | tee MANIFEST

.PHONY: views-top pin-order handoff

# Unit testbenches, each with the broken copies that it must fail on
include tests/unit/unit.mk

# Clear-on-read ECO: patched sources and their synthesis, then the metal-only change of each level
include eco/eco.mk
include eco/layout.mk
