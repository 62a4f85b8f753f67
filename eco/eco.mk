# Clear-on-read ECO sources and synthesis

# Included at the end of the Makefile, since its targets are named from the base's variables.
# The locked rtl/, tb/ and tests/cases/ stay as they are. The ECO's changes are the patches in
# eco/, applied in the order of their names to a copy under build/eco/src. Fault patches
# (eco/faults*) are left out, and case files that the ECO adds stand in eco/cases/.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(filter-out $(PROJECT_DIR)/eco/faults%,$(wildcard $(PROJECT_DIR)/eco/*.patch)))
ECO_CASES := $(sort $(wildcard $(PROJECT_DIR)/eco/cases/*))
ECO_BASE_FILES := $(addprefix $(PROJECT_DIR)/,$(shell cd $(PROJECT_DIR) && find rtl tb tests/cases -type f | LC_ALL=C sort))

.PHONY: eco-sources eco-synth-lane eco-synth-top eco-synth

eco-sources: $(ECO_SRC)/patches.log

$(ECO_DIR)/sources.stamp: FORCE
	@$(STAMP) $@ $(ECO_BASE_FILES) $(ECO_PATCHES) $(ECO_CASES)

# Copy the frozen sources, add the ECO's cases, then apply every patch with no fuzz
$(ECO_SRC)/patches.log: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(ECO_SRC)/
	cp -r $(PROJECT_DIR)/tests/cases $(ECO_SRC)/tests/
	@for file in $(ECO_CASES); do \
	  if [ -e $(ECO_SRC)/tests/cases/$$(basename $$file) ]; then \
	    echo "eco: $$file has the name of a locked case, which only a patch may change"; exit 1; \
	  fi; \
	  cp $$file $(ECO_SRC)/tests/cases/ || exit 1; \
	done
	: > $@.part
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch" | tee -a $@.part; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$patch >> $@.part 2>&1 \
	    || { cat $@.part; echo "eco: $$patch does not apply"; exit 1; }; \
	done
	mv $@.part $@

# Synthesis of each level from the patched copy, as the base's: the lane with its units kept,
# the top with its own units kept and the lane a black box
ECO_RTL = $(ECO_SRC)/rtl/fec_pkg.sv \
  $(filter-out %/fec_pkg.sv,$(patsubst $(PROJECT_DIR)/rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))))
ECO_LANE_SYNTH := $(ECO_DIR)/fec_lane/synth
ECO_LANE_NETLIST := $(ECO_LANE_SYNTH)/fec_lane.v
ECO_TOP_SYNTH := $(ECO_DIR)/fec_top/synth
ECO_TOP_NETLIST := $(ECO_TOP_SYNTH)/fec_top.v

# The synthesis macro reads $(RTL), so the two netlists set it to the patched copy
$(ECO_LANE_NETLIST) $(ECO_TOP_NETLIST): RTL = $(ECO_RTL)

$(ECO_LANE_SYNTH)/inputs.stamp: $(ECO_SRC)/patches.log FORCE
	@$(STAMP) $@ $(ECO_RTL) $(LANE_SDC) $(TOOLS_DIR)/synth.tcl --text "$(SETTINGS)"

$(ECO_LANE_NETLIST): $(ECO_LANE_SYNTH)/inputs.stamp
	$(call synthesize,fec_lane,$(ECO_LANE_SYNTH),$(LANE_SDC),lane_*,)

$(ECO_TOP_SYNTH)/inputs.stamp: $(ECO_SRC)/patches.log FORCE
	@$(STAMP) $@ $(ECO_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl --text "$(SETTINGS)"

$(ECO_TOP_NETLIST): $(ECO_TOP_SYNTH)/inputs.stamp
	$(call synthesize,fec_top,$(ECO_TOP_SYNTH),$(TOP_SDC),top_*,fec_lane)

eco-synth-lane: $(ECO_LANE_NETLIST)

eco-synth-top: $(ECO_TOP_NETLIST)

eco-synth: eco-synth-lane eco-synth-top
