# Metal-only ECO of both levels on their frozen routed databases

ECO_SCRIPTS := $(PROJECT_DIR)/eco
ECO_RUN := $(ECO_SCRIPTS)/run_eco.tcl $(ECO_SCRIPTS)/spare_eco.tcl

# Lane: the change on the routed base, then the final report and GDS of its own flow variant
LANE_ECO_RESULTS := $(LANE_DIR)/results/asap7/fec_lane/eco
LANE_ECO_REPORTS := $(LANE_DIR)/reports/asap7/fec_lane/eco
LANE_ECO_VIEWS := $(LANE_DIR)/eco_views

$(LANE_DIR)/eco.stamp: $(LANE_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(LANE_RESULTS)/6_1_fill.odb $(LANE_RESULTS)/5_route.sdc $(LANE_RESULTS)/6_1_fill.sdc $(LANE_CONFIG) \
	  $(LANE_REPORTS)/scan_chains.rpt $(ECO_RUN) $(ECO_SCRIPTS)/fec_lane_changes.tcl --text "$(SETTINGS)"

$(LANE_ECO_RESULTS)/6_final.gds: $(LANE_DIR)/eco.stamp
	rm -rf $(LANE_ECO_RESULTS) $(LANE_ECO_REPORTS)
	mkdir -p $(LANE_ECO_RESULTS)
	cp $(LANE_RESULTS)/5_route.sdc $(LANE_RESULTS)/6_1_fill.sdc $(LANE_ECO_RESULTS)/
	$(LANE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_SCRIPTS)/run_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_DB=$(LANE_RESULTS)/6_1_fill.odb ECO_BASE_CHAINS=$(LANE_REPORTS)/scan_chains.rpt ECO_CHANGES=$(ECO_SCRIPTS)/fec_lane_changes.tcl \
	  > $(LANE_DIR)/eco.log 2>&1 || { tail -20 $(LANE_DIR)/eco.log; exit 1; }
	$(LANE_FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds > $(LANE_DIR)/eco_final.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/eco_final.log; exit 1; }
	grep -h "^spares used\|^nets rerouted\|^cells" $(LANE_ECO_REPORTS)/eco_changes.txt

eco-lane: $(LANE_ECO_RESULTS)/6_final.gds

# Views of the lane after the ECO, one corner a session as for the base
$(LANE_DIR)/eco_views.stamp: $(LANE_ECO_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(LANE_ECO_RESULTS)/6_final.odb $(LANE_SDC) $(PROJECT_DIR)/flow/views.tcl $(LANE_VIEW_GENERATOR) \
	  --text "$(SETTINGS) $(LANE_FUNCTIONAL_INPUTS)"

$(LANE_ECO_VIEWS)/fec_lane.lef: $(LANE_DIR)/eco_views.stamp
	mkdir -p $(LANE_ECO_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(LANE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(LANE_ECO_VIEWS) VIEWS_SDC=$(LANE_SDC) VIEWS_FUNCTIONAL_INPUTS='$(LANE_FUNCTIONAL_INPUTS)' \
	    > $(LANE_DIR)/eco_views_$$corner.log 2>&1 || { tail -20 $(LANE_DIR)/eco_views_$$corner.log; exit 1; }; \
	  $(PYTHON) $(LANE_VIEW_GENERATOR) $(LANE_ECO_VIEWS)/model_$$corner.lib --pins $(LANE_ECO_VIEWS)/functional_inputs_$$corner.txt \
	    --when '!scan_en' --out $(LANE_ECO_VIEWS)/fec_lane_$$corner.lib || exit 1; \
	done
	cp $(LANE_ECO_RESULTS)/6_final.gds $(LANE_ECO_RESULTS)/6_final.v $(LANE_ECO_VIEWS)/

eco-views-lane: $(LANE_ECO_VIEWS)/fec_lane.lef

# Top: the change on its routed base, then the final report and GDS with the lane ECO's views
TOP_ECO_RESULTS := $(TOP_DIR)/results/asap7/fec_top/eco
TOP_ECO_REPORTS := $(TOP_DIR)/reports/asap7/fec_top/eco
TOP_ECO_VIEW_FILES := $(addprefix $(LANE_ECO_VIEWS)/,fec_lane.lef fec_lane_slow.lib fec_lane_fast.lib 6_final.gds)
TOP_ECO_FLOW = $(PNR) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_DIR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) LANE_RESULTS=$(LANE_RESULTS) LANE_VIEWS=$(LANE_ECO_VIEWS) FLOW_VARIANT=eco

$(TOP_DIR)/eco.stamp: $(TOP_RESULTS)/6_final.gds $(LANE_ECO_VIEWS)/fec_lane.lef FORCE
	@$(STAMP) $@ $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc $(TOP_CONFIG) \
	  $(TOP_REPORTS)/scan_chains.rpt $(ECO_RUN) $(ECO_SCRIPTS)/fec_top_changes.tcl $(TOP_ECO_VIEW_FILES) --text "$(SETTINGS)"

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_DIR)/eco.stamp
	rm -rf $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(ECO_SCRIPTS)/run_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_DB=$(TOP_RESULTS)/6_1_fill.odb ECO_BASE_CHAINS=$(TOP_REPORTS)/scan_chains.rpt ECO_CHANGES=$(ECO_SCRIPTS)/fec_top_changes.tcl \
	  > $(TOP_DIR)/eco.log 2>&1 || { tail -20 $(TOP_DIR)/eco.log; exit 1; }
	$(TOP_ECO_FLOW) do-6_final.sdc do-6_report do-gds > $(TOP_DIR)/eco_final.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco_final.log; exit 1; }
	grep -h "^spares used\|^nets rerouted\|^cells" $(TOP_ECO_REPORTS)/eco_changes.txt

eco-top: $(TOP_ECO_RESULTS)/6_final.gds

.PHONY: eco-lane eco-views-lane eco-top

# Sign-off of both levels after the ECO, the top's run after the lane's as for the base
signoff-lane-eco: $(LANE_ECO_VIEWS)/fec_lane.lef eco-synth-lane
	signoff run signoff/fec_lane_eco.toml -j $(THREADS) --out $(SIGNOFF_RUNS)/fec_lane_eco_full

signoff-top-eco: $(TOP_ECO_RESULTS)/6_final.gds eco-synth-top
	signoff run signoff/fec_top_eco.toml -j $(SIGNOFF_TOP_CORES) --out $(SIGNOFF_RUNS)/fec_top_eco_full

# Own checks of the ECO's layouts, from its sign-off runs and netlists
ECO_CHECKS_DIR := $(CHECKS_DIR)/eco
ECO_FLAT_INPUTS := --tool "$(LAYOUT_TCL)" --lane $(SIGNOFF_RUNS)/fec_lane_eco_full --top $(SIGNOFF_RUNS)/fec_top_eco_full \
  --platform $(FLOW_HOME)/platforms/asap7 --vt $(SYNTH_VT) --threads 4

flat-timing-eco:
	$(PYTHON) scripts/flat_timing.py $(ECO_FLAT_INPUTS) --extra-sdc constraints/fec_top.flat.sdc --extra-sdc constraints/ring_duty.sdc --out $(ECO_CHECKS_DIR)/flat

clock-check-eco:
	$(PYTHON) scripts/clock_check.py $(ECO_FLAT_INPUTS) --out $(ECO_CHECKS_DIR)/flat

power-ratio-eco:
	$(PYTHON) scripts/power_ratio.py --lane signoff/fec_lane_eco.toml --top signoff/fec_top_eco.toml -j 4 --out $(ECO_CHECKS_DIR)/power \
	  --lane-workload $(SIGNOFF_RUNS)/fec_lane_eco_full --top-workload $(SIGNOFF_RUNS)/fec_top_eco_full

reset-x-eco: eco-sources
	$(PYTHON) scripts/reset_x.py --design designs/fec_top_eco.json --bench tests/reset_x_tb.sv \
	  --cells $(CELL_MODELS_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v --cells $(CELL_MODELS_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	  --simulator $(SIM_RUN) --threads $(SIM_THREADS) --work $(ECO_CHECKS_DIR)/reset_x

scan-flush-lane-eco: $(LANE_ECO_RESULTS)/6_final.gds
	$(PYTHON) scripts/scan_flush.py --netlist $(LANE_ECO_RESULTS)/6_final.v --top fec_lane \
	  --chains $(LANE_ECO_REPORTS)/scan_chains.rpt $(CELL_MODELS) --simulator $(SIM_RUN) --threads $(SIM_THREADS) \
	  --work $(ECO_CHECKS_DIR)/scan_flush_lane

scan-flush-top-eco: $(TOP_ECO_RESULTS)/6_final.gds $(LANE_ECO_VIEWS)/fec_lane.lef
	$(PYTHON) scripts/scan_flush.py --netlist $(TOP_ECO_RESULTS)/6_final.v --top fec_top \
	  --chains $(TOP_ECO_REPORTS)/scan_chains.rpt --block-netlist $(LANE_ECO_VIEWS)/6_final.v --block-top fec_lane \
	  --block-chains $(LANE_ECO_REPORTS)/scan_chains.rpt --block-ports 0,8,16,24 $(CELL_MODELS) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --lef $(LANE_ECO_VIEWS)/fec_lane.lef \
	  --simulator $(SIM_RUN) --threads $(SIM_THREADS) --work $(ECO_CHECKS_DIR)/scan_flush_top

gating-eco: $(TOP_ECO_RESULTS)/6_final.gds $(LANE_ECO_VIEWS)/fec_lane.lef
	$(PYTHON) scripts/check_gating.py --lane $(LANE_ECO_VIEWS)/6_final.v --top $(TOP_ECO_RESULTS)/6_final.v \
	  $(CELL_LEFS) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --lef $(LANE_ECO_VIEWS)/fec_lane.lef

vt-mix-eco: $(TOP_ECO_RESULTS)/6_final.gds $(LANE_ECO_VIEWS)/fec_lane.lef
	$(PYTHON) scripts/check_vt_mix.py --lane $(LANE_ECO_VIEWS)/6_final.v --top $(TOP_ECO_RESULTS)/6_final.v

# Floorplan check on the routed ECO layouts, with the spares that the ECO took into use
check-floorplan-eco: $(TOP_ECO_RESULTS)/6_final.gds
	$(PYTHON) scripts/check_floorplan.py --level fec_lane --config $(LANE_CONFIG) --floorplan $(LANE_RESULTS)/2_floorplan.def \
	  --placed $(LANE_ECO_RESULTS)/6_final.def --eco-changes $(LANE_ECO_REPORTS)/eco_changes.txt $(CELL_LEFS)
	$(PYTHON) scripts/check_floorplan.py --level fec_top --config $(TOP_CONFIG) --floorplan $(TOP_RESULTS)/2_floorplan.def \
	  --placed $(TOP_ECO_RESULTS)/6_final.def --eco-changes $(TOP_ECO_REPORTS)/eco_changes.txt \
	  --blockages $(TOP_RESULTS)/3_3_place_gp.def $(CELL_LEFS) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --lef $(LANE_ECO_VIEWS)/fec_lane.lef

# Repair census with the ECO's final layout as the last stage: the ECO adds no cell of any cause
repair-census-eco: $(TOP_ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_CHECKS_DIR)/census
	$(PYTHON) scripts/repair_census.py $(addprefix $(LANE_RESULTS)/,2_floorplan.def 3_3_place_gp.def 4_cts.def \
	  5_route.def) $(LANE_ECO_RESULTS)/6_final.def --lef $(CELL_LEF_FILES) --rst $(ECO_CHECKS_DIR)/census/fec_lane.rst \
	  --cells $(ECO_CHECKS_DIR)/census/fec_lane_cells.json
	$(PYTHON) scripts/repair_census.py $(addprefix $(TOP_RESULTS)/,2_floorplan.def 3_3_place_gp.def 3_place.def \
	  4_cts.def 5_route.def) $(TOP_ECO_RESULTS)/6_final.def --lef $(CELL_LEF_FILES) --rst $(ECO_CHECKS_DIR)/census/fec_top.rst \
	  --cells $(ECO_CHECKS_DIR)/census/fec_top_cells.json

# The worst setup and hold path through each spare that the ECO used, from its sign-off runs at SS
# and FF, to show that every new path keeps the ring's two-phase rule
eco-paths:
	mkdir -p $(ECO_CHECKS_DIR)/paths
	for level in fec_lane fec_top; do \
	  for corner in SS FF; do \
	    ECO_SIGNOFF_RUN=$(SIGNOFF_RUNS)/$${level}_eco_full ECO_CORNER=$$corner ECO_MODE=func \
	      ECO_RECORD=$(BUILD)/$$level/reports/asap7/$$level/eco/eco_changes.txt \
	      ECO_REPORT=$(ECO_CHECKS_DIR)/paths/$${level}_$$corner.txt \
	      openroad -no_splash -no_init -exit $(ECO_SCRIPTS)/eco_paths.tcl > $(ECO_CHECKS_DIR)/paths/$${level}_$$corner.log 2>&1 \
	      || { tail -5 $(ECO_CHECKS_DIR)/paths/$${level}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(ECO_CHECKS_DIR)/paths/*_FF.txt

# clk_ring's shortest phase on the ECO's sign-off runs
ring-phase-eco:
	$(call ring_phase,_eco_full,$(ECO_CHECKS_DIR)/ring_phase)

eco-layout-checks: scan-flush-lane-eco scan-flush-top-eco gating-eco vt-mix-eco flat-timing-eco clock-check-eco \
  power-ratio-eco reset-x-eco check-floorplan-eco repair-census-eco eco-paths ring-phase-eco

.PHONY: ring-phase-eco check-floorplan-eco repair-census-eco eco-paths eco-layout-checks signoff-lane-eco signoff-top-eco flat-timing-eco clock-check-eco power-ratio-eco reset-x-eco scan-flush-lane-eco \
  scan-flush-top-eco gating-eco vt-mix-eco

# Views of the top after the ECO, with the lane ECO's views, one corner a session
TOP_ECO_VIEWS := $(TOP_DIR)/eco_views

$(TOP_DIR)/eco_views.stamp: $(TOP_ECO_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(TOP_ECO_RESULTS)/6_final.odb $(TOP_SDC) $(PROJECT_DIR)/flow/views.tcl $(TOP_ECO_VIEW_FILES) \
	  $(LANE_ECO_VIEWS)/fec_lane_typ.lib $(LANE_VIEW_GENERATOR) --text "$(SETTINGS) $(TOP_FUNCTIONAL_INPUTS)"

$(TOP_ECO_VIEWS)/fec_top.lef: $(TOP_DIR)/eco_views.stamp
	mkdir -p $(TOP_ECO_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(TOP_ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(TOP_ECO_VIEWS) VIEWS_SDC=$(TOP_SDC) VIEWS_FUNCTIONAL_INPUTS='$(TOP_FUNCTIONAL_INPUTS)' \
	    TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(LANE_ECO_VIEWS)/fec_lane_typ.lib $(SRAM_TYP_LIB)' \
	    > $(TOP_DIR)/eco_views_$$corner.log 2>&1 || { tail -20 $(TOP_DIR)/eco_views_$$corner.log; exit 1; }; \
	  $(PYTHON) $(LANE_VIEW_GENERATOR) $(TOP_ECO_VIEWS)/model_$$corner.lib --pins $(TOP_ECO_VIEWS)/functional_inputs_$$corner.txt \
	    --when '!scan_en' --out $(TOP_ECO_VIEWS)/fec_top_$$corner.lib || exit 1; \
	done

eco-views-top: $(TOP_ECO_VIEWS)/fec_top.lef

# The hand-off set after the ECO, as the base's, from the ECO's databases and sign-off runs. The
# pin orders are written from the ECO's DEFs and must equal the committed ones.
HANDOFF_ECO := $(BUILD)/handoff_eco

handoff-eco: $(LANE_ECO_VIEWS)/fec_lane.lef $(TOP_ECO_VIEWS)/fec_top.lef
	rm -rf $(HANDOFF_ECO)
	mkdir -p $(HANDOFF_ECO)/fec_lane $(HANDOFF_ECO)/fec_top
	cp $(LANE_ECO_VIEWS)/6_final.gds $(HANDOFF_ECO)/fec_lane/fec_lane.gds
	cp $(LANE_ECO_VIEWS)/6_final.v $(HANDOFF_ECO)/fec_lane/fec_lane.v
	cp $(LANE_ECO_VIEWS)/fec_lane.lef $(addprefix $(LANE_ECO_VIEWS)/fec_lane_,$(addsuffix .lib,$(VIEW_CORNERS))) $(HANDOFF_ECO)/fec_lane/
	cp $(TOP_ECO_RESULTS)/6_final.gds $(HANDOFF_ECO)/fec_top/fec_top.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(HANDOFF_ECO)/fec_top/fec_top.v
	cp $(TOP_ECO_VIEWS)/fec_top.lef $(addprefix $(TOP_ECO_VIEWS)/fec_top_,$(addsuffix .lib,$(VIEW_CORNERS))) $(HANDOFF_ECO)/fec_top/
	for level in fec_lane fec_top; do \
	  for corner in $(SPEF_CORNERS); do \
	    cp $(SIGNOFF_RUNS)/$${level}_eco_full/parasitics/$$corner.spef $(HANDOFF_ECO)/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc constraints/ring_duty.sdc $(HANDOFF_ECO)/$$level/; \
	done
	$(PYTHON) scripts/pin_order.py --def $(LANE_ECO_RESULTS)/6_final.def --level fec_lane --sdc constraints/fec_lane.func.sdc \
	  --out $(HANDOFF_ECO)/fec_lane/pin_order_fec_lane.rst --csv $(HANDOFF_ECO)/fec_lane/pin_order_fec_lane.csv
	$(PYTHON) scripts/pin_order.py --def $(TOP_ECO_RESULTS)/6_final.def --level fec_top --sdc constraints/fec_top.func.sdc \
	  --out $(HANDOFF_ECO)/fec_top/pin_order_fec_top.rst --csv $(HANDOFF_ECO)/fec_top/pin_order_fec_top.csv
	cmp $(HANDOFF_ECO)/fec_lane/pin_order_fec_lane.rst doc/pin_order_fec_lane.rst
	cmp $(HANDOFF_ECO)/fec_top/pin_order_fec_top.rst doc/pin_order_fec_top.rst
	cp runs/trunk_plan.rst $(HANDOFF_ECO)/fec_top/
	cd $(HANDOFF_ECO) && find . -type f | sort | xargs ls -l | awk '{print $$5, $$9}' | tee MANIFEST

.PHONY: eco-views-top handoff-eco
