# Unit testbenches

UNIT_DIR := build/unit

# Two testbench jobs side by side, because a one-thread simulation keeps close to two cores busy
UNIT_JOBS := 2

# The trunk's OR cells and every clock gate are instantiated from the kit, so their models come along
UNIT_CELLS = $(addprefix --cells $(CELL_MODELS_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
UNIT_RUN = $(PYTHON) tests/unit/run_unit_tests.py --simulator $(SIM_RUN) $(UNIT_CELLS) --jobs $(UNIT_JOBS)

unit-tests:
	$(UNIT_RUN) --work $(UNIT_DIR)

# Every testbench must fail on each of its broken copies
unit-tests-broken:
	$(UNIT_RUN) --broken --work $(UNIT_DIR)

.PHONY: unit-tests unit-tests-broken
