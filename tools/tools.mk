# Tool names and their command lines

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -n 1)
SYNTH_RUN = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# Place and route
PNR_TOOL := laypnr
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null | head -n 1)
PNR_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
export OPENROAD_EXE := $(shell command -v $(PNR_TOOL))

# Simulation
SIM_TOOL := poppy
SIM_RUN = $(SIM_TOOL) sim

# Equivalence
EQUIV_TOOL := eqcheck
EQUIV_RUN = $(EQUIV_TOOL) --config

# Presence of the four tools
EDA_TOOLS := $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)
require_tool = @command -v $(1) > /dev/null || { echo "$(1) is not installed" >&2; exit 1; }

.PHONY: check-tools
check-tools: ## check that synthesis, layout, simulation and equivalence tools are installed
	@for tool in $(EDA_TOOLS); do \
		command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done

# Four-state reset check
include tools/reset.mk

# The testbench in the simulator
include tools/bench.mk
