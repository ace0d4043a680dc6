# Lancelet-DDS build

DESIGN := lancelet
DESIGN_TOP := lancelet
RESET_PORTS := rst_core_n rst_mon_n rst_ring_n
THREADS ?= 8
BUILD_DIR ?= build/$(DESIGN)

include tools/tools.mk

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# Sources
ifeq ($(origin RTL_FILES),undefined)
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
endif

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIST ?= LVT RVT
VT_TAG = $(patsubst LVT,L,$(patsubst RVT,R,$(patsubst SLVT,SL,$(1))))
SLOW_LIB_FILES = $(foreach vt,$(VT_LIST),\
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FAST_LIB_FILES = $(foreach vt,$(VT_LIST),\
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
MACRO_LIB_FILES = $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram_256x64.lib
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Cells that synthesis and repair leave alone
# Flip-flops of the second Vt, and those without a scan twin, are barred so that every register maps to
# DFFHQN of the first Vt, which the layout later swaps for SDFH. Scan cells and clock gates are placed
# only on purpose, and the smallest fractional sizes are barred as in the kit's own flow. FAx1 is barred
# because chains of it set the lane adders about 150 ps beyond the period at SS.
FLOP_VT_TAG := $(call VT_TAG,$(firstword $(VT_LIST)))
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1* DHLx* DLLx* FAx1* \
	$(foreach vt,$(wordlist 2,9,$(VT_LIST)),DFF*_ASAP7_75t_$(call VT_TAG,$(vt)))

# Constraints
FLOW_SDC := constraints/flow.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# Content stamp of a stage: rewritten only when the files or the settings change, so a stage that depends
# on it is redone for new content and never for a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' $(2); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE

# Synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS = $(RTL_FILES) $(filter-out constraints/shift.sdc,$(SDC_FILES)) $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(LEF_FILES)
SYNTH_SETTINGS = "$(SYNTH_VERSION)" "$(DESIGN_TOP)" "$(RESET_PORTS)" "$(RTL_FILES)" "$(FLOW_SDC)" "$(VT_LIST)" "$(DONT_USE_CELLS)"

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call require_tool,$(SYNTH_TOOL))
	@test -n "$(RTL_FILES)" || { echo "no RTL sources found" >&2; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	DESIGN_TOP=$(DESIGN_TOP) \
	RESET_PORTS="$(RESET_PORTS)" \
	RTL_FILES="$(RTL_FILES)" \
	SDC_FILE=$(FLOW_SDC) \
	LIB_FILES="$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)" \
	LEF_FILES="$(LEF_FILES)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	SYNTH_DIR=$(SYNTH_DIR) \
	THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cell_counts.txt

.PHONY: synth
synth: $(SYNTH_NETLIST) ## synthesize the block at the slow corner

include tools/equiv.mk

# RTL as the open tools read it
.PHONY: rtl-read
rtl-read: ## check that Yosys reads the RTL with read_slang
	@test -n "$(RTL_FILES)" || { echo "no RTL sources found" >&2; exit 1; }
	yosys -q -p "read_liberty -lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIB_FILES); \
		read_slang --top $(DESIGN_TOP) $(RTL_FILES); hierarchy -check -top $(DESIGN_TOP)"

# Sign-off checks that need no layout
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
EARLY_DIR := build/signoff_early_synth

.PHONY: signoff-bench signoff-function early-synth
signoff-bench: ## lock, design description and testbench runs on the RTL
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench -j $(THREADS)

signoff-function: ## as signoff-bench, with the mutants
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_function -j $(THREADS)

early-synth: $(SYNTH_NETLIST) ## check the constraints on the synthesized netlist
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(EARLY_DIR) -j $(THREADS)

# Reference model
.PHONY: model
model: ## run the reference model and its checks
	python3 model/run.py

# Layout stages
-include flow/stages.mk

# Placed timing against the trial targets, and a bad summary that the check must refuse
.PHONY: check-place-timing check-place-timing-case early-place
check-place-timing: $(PNR_REPORTS)/place_summary.rpt ## setup slack at placement within the trial targets
	python3 scripts/check_place_timing.py $(PNR_REPORTS)/place_summary.rpt

check-place-timing-case: ## the placed-timing check fails on tests/cases/bad_place_summary.rpt
	@python3 scripts/check_place_timing.py tests/cases/bad_place_summary.rpt; status=$$?; \
	if [ $$status -eq 1 ]; then echo "bad placed timing refused as expected"; else echo "bad placed timing not refused (exit $$status)"; exit 1; fi

# Constraints and taps on the placed layout
EARLY_PLACE_DIR := build/signoff_early_place
early-place: $(PNR_RESULTS)/7_detail_place.odb ## sign-off's early checks on the placed DEF
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/7_detail_place.def --out $(EARLY_PLACE_DIR) -j $(THREADS)

# Continuous integration
.PHONY: ci
ci: check-tools rtl-read model signoff-function bench-sim check-reset-rtl check-reset-case synth equiv-synth place-report check-place-timing check-place-timing-case check-floorplan check-floorplan-case early-place ## what CI runs on every landing

.PHONY: help
help: ## list the targets
	@grep -h -E '^[a-zA-Z0-9_.-]+:.*## ' $(MAKEFILE_LIST) | awk -F ':.*## ' '{ printf "%-22s %s\n", $$1, $$2 }' | sort
