# Tool commands

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis: the script reads its settings from SYNTH_* variables in the environment
SYNTH = gatesyn $(TOOLS_DIR)/synth.tcl

# Place and route: the OpenROAD-flow-scripts makefile, run by the router in OpenROAD's place
PNR_EXE := $(shell command -v laypnr)
PNR = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE)

# Layout scripts of our own, in OpenROAD's Tcl
LAYOUT_TCL = $(PNR_EXE) -exit -no_splash

# Settings of the router that OpenROAD has no command for, read by the flow's hooks
export LAYOUT_SETTINGS := $(TOOLS_DIR)/layout_settings.tcl

# Simulation and equivalence
SIM = poppy sim
EQUIV = eqcheck

# Versions, which count among the settings of every stage
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version; poppy --version)

# Equivalence of a layout netlist with the RTL
EQUIV_SCRIPT = python3 $(TOOLS_DIR)/equiv.py
