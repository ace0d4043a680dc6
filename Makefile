# Lancelet-DDS build

DESIGN := lancelet
DESIGN_TOP := lancelet
RESET_PORTS := rst_core_n rst_mon_n rst_ring_n
THREADS ?= 8
BUILD_DIR ?= build/$(DESIGN)
# A clean checkout has no build folder; every rule below writes under it.
$(shell mkdir -p build $(BUILD_DIR))

# The kit's flow folder of the machine image, unless the environment names another
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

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
corner_lib_files = $(foreach vt,$(2),\
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
cell_lef_files = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef)
SLOW_LIB_FILES = $(call corner_lib_files,SS,$(VT_LIST))
FAST_LIB_FILES = $(call corner_lib_files,FF,$(VT_LIST))
MACRO_LIB_FILES = $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram_256x64.lib
MACRO_LEF_FILES = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
TECH_LEF_FILE = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LEF_FILES = $(TECH_LEF_FILE) $(call cell_lef_files,$(VT_LIST)) $(MACRO_LEF_FILES)

# Timing repair in the layout may also take SLVT cells, which the specification allows on up to a
# quarter of the instances. Synthesis maps to the other two.
LAYOUT_VT_LIST := $(VT_LIST) SLVT
LAYOUT_SLOW_LIB_FILES = $(call corner_lib_files,SS,$(LAYOUT_VT_LIST))
LAYOUT_FAST_LIB_FILES = $(call corner_lib_files,FF,$(LAYOUT_VT_LIST))
LAYOUT_LEF_FILES = $(TECH_LEF_FILE) $(call cell_lef_files,$(LAYOUT_VT_LIST)) $(MACRO_LEF_FILES)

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
# on it is redone for new content and never for a new date alone. Each make writes its own temporary file
# and renames it, so two makes that stamp the same stage at once cannot mix their lines.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { { sha256sum $(1) && printf '%s\n' $(2); } > $$new || { rm -f $$new; exit 1; }; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE

# Synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS = $(RTL_FILES) $(filter-out constraints/shift.sdc,$(SDC_FILES)) $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(LEF_FILES)
SYNTH_SETTINGS = "$(SYNTH_VERSION)" "$(DESIGN_TOP)" "$(RESET_PORTS)" "$(RTL_FILES)" "$(FLOW_SDC)" "$(VT_LIST)" "$(DONT_USE_CELLS)" \
	"$(TOP_PARAMETERS)"

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call require_tool,$(SYNTH_TOOL))
	@test -n "$(RTL_FILES)" || { echo "no RTL sources found" >&2; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	DESIGN_TOP=$(DESIGN_TOP) \
	TOP_PARAMETERS="$(TOP_PARAMETERS)" \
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

.PHONY: signoff-bench signoff-function eco1-signoff-function eco2-signoff-function eco3-signoff-function early-synth
signoff-bench: ## lock, design description and testbench runs on the RTL
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench -j $(THREADS)

signoff-function: ## as signoff-bench, with coverage and the mutants
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function -j $(THREADS)

eco1-signoff-function: $$(ECO1_DIR)/design.json ## lock, design, bench, coverage, mutants and planted faults on the first ECO's patched sources
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff_eco1_function -j $(THREADS)

eco2-signoff-function: $$(ECO2_DIR)/design.json ## lock, design, bench, coverage, mutants and planted faults on the second ECO's patched sources
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff_eco2_function -j $(THREADS)

eco3-signoff-function: $$(ECO3_DIR)/design.json ## lock, design, bench, coverage, mutants and planted faults on the third ECO's patched sources
	signoff run $(ECO3_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff_eco3_function -j $(THREADS)

early-synth: $(SYNTH_NETLIST) ## check the constraints on the synthesized netlist
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(EARLY_DIR) -j $(THREADS)

# Reference model
.PHONY: model
model: ## run the reference model and its checks
	python3 model/run.py

# Unit benches of the lane and of the sequencer with the core registers, at each lane count
UNIT_LANES := 4 8 10
UNIT_CASE_DIR := build/units_case

.PHONY: units units-case
# The unit benches run on the sources that ship, those of release 1.3.
UNIT_RTL_DIR = $(abspath $(ECO3_SRC))/rtl
units: $$(ECO3_SRC)/design.json ## lane and core unit benches at 4, 8 and 10 lanes on the shipped sources
	@for lanes in $(UNIT_LANES); do \
		$(MAKE) --no-print-directory -C tests/lane LANES=$$lanes RTL_DIR=$(UNIT_RTL_DIR) > build/lane_$$lanes.log 2>&1 \
			&& grep -q "LANE TB PASS" build/lane_$$lanes.log \
			&& echo "PASS  lane bench, $$lanes lanes" \
			|| { echo "FAIL  lane bench, $$lanes lanes, log in build/lane_$$lanes.log"; exit 1; }; \
		$(MAKE) --no-print-directory -C tests/core LANES=$$lanes RTL_DIR=$(UNIT_RTL_DIR) > build/core_$$lanes.log 2>&1 \
			&& echo "PASS  core bench, $$lanes lanes" \
			|| { echo "FAIL  core bench, $$lanes lanes, log in build/core_$$lanes.log"; exit 1; }; \
	done

# The lane bench must refuse a phase generator that never mixes in cycle 0.
units-case: $$(ECO3_SRC)/design.json ## lane bench at 10 lanes on the bad case in tests/cases/lanes, which it must fail
	@rm -rf $(UNIT_CASE_DIR) && mkdir -p $(UNIT_CASE_DIR)
	cp -r $(ECO3_SRC)/rtl $(UNIT_CASE_DIR)/rtl
	sed -i -f tests/cases/lanes/plain_first_step.sed $(UNIT_CASE_DIR)/rtl/lancelet_phase_gen.sv
	@! cmp -s $(ECO3_SRC)/rtl/lancelet_phase_gen.sv $(UNIT_CASE_DIR)/rtl/lancelet_phase_gen.sv \
		|| { echo "FAIL  the bad case changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory -C tests/lane LANES=10 RTL_DIR=$(abspath $(UNIT_CASE_DIR))/rtl \
			BUILD=$(abspath $(UNIT_CASE_DIR))/lane > $(UNIT_CASE_DIR)/lane.log 2>&1; then \
		echo "FAIL  lane bench passed the bad case"; exit 1; \
	elif grep -q "LANE TB FAIL" $(UNIT_CASE_DIR)/lane.log; then \
		echo "PASS  lane bench refuses the bad case: $$(grep '^chirps' $(UNIT_CASE_DIR)/lane.log)"; \
	else \
		echo "FAIL  lane bench did not run on the bad case, log in $(UNIT_CASE_DIR)/lane.log"; exit 1; \
	fi

# Layout stages
-include flow/stages.mk
include flow/measure.mk
include flow/views.mk
include tools/scan.mk
include eco/eco1.mk
include tools/eco1.mk
include eco/eco2.mk
include tools/eco2.mk
include eco/eco3.mk
include tools/eco3.mk
include tools/mutants.mk
include tools/link_reset.mk
include tests/link_reset/link_order.mk

# The whole sign-off of what ships, release 1.3: the layouts of releases 1.0, 1.1 and 1.2 rebuilt and held to
# their released DEFs, the third ECO's layout, recorded in runs/signoff.csv, then the project's own checks
# of the same layout. The views go first, since sign-off proves the committed ones equal to them. Releases
# 1.2, 1.1 and 1.0 keep targets of their own.
ECO1_SIGNOFF_CONFIG := signoff/lancelet-eco1.toml
ECO2_SIGNOFF_CONFIG := signoff/lancelet-eco2.toml
ECO3_SIGNOFF_CONFIG := signoff/lancelet-eco3.toml
.PHONY: signoff signoff-release check-releases
ECO3_SIGNOFF_INPUTS = $(ECO3_RESULTS)/final.gds $(ECO3_DIR)/design.json $(ECO3_SYNTH_NETLIST) eco3-views
# The link proofs run beside the sign-off command, on their own cores, and are read after it.
signoff: check-releases $$(ECO3_SIGNOFF_INPUTS) $(LINK_ORDER_SOURCES) ## every sign-off check on the shipped layout (release 1.3), and the project's checks
	@mkdir -p $(LINK_ORDER_DIR)
	@{ $(MAKE) --no-print-directory link-order > $(LINK_ORDER_DIR)/signoff.log 2>&1; echo $$? > $(LINK_ORDER_DIR)/signoff.status; } & \
	signoff run $(ECO3_SIGNOFF_CONFIG) --out build/signoff_eco3 -j 4 --record; status=$$?; \
	wait; cat $(LINK_ORDER_DIR)/signoff.log; \
	test $$status -eq 0 && test "$$(cat $(LINK_ORDER_DIR)/signoff.status)" = 0
	$(MAKE) --no-print-directory eco3-checks eco3-equiv link-order-bench

signoff-release: $$(ECO3_SIGNOFF_INPUTS) ## the release bars on the shipped layout, against runs/signoff.csv
	signoff run $(ECO3_SIGNOFF_CONFIG) --release --out build/signoff_eco3_release -j 4

# The DEFs of the earlier releases, as released, by their sha256
RELEASE_SUMS := signoff/releases.sha256
check-releases: $(PNR_REPORTS)/final_summary.rpt $(ECO1_REPORTS)/final_summary.rpt $(ECO2_REPORTS)/final_summary.rpt ## the rebuilt layouts of releases 1.0, 1.1 and 1.2 against their released DEFs
	sha256sum --check $(RELEASE_SUMS)

.PHONY: signoff-1.2 signoff-1.2-release
ECO2_SIGNOFF_INPUTS = $(ECO2_RESULTS)/final.gds $(ECO2_DIR)/design.json $(ECO2_SYNTH_NETLIST) eco2-views
signoff-1.2: check-releases $$(ECO2_SIGNOFF_INPUTS) ## every sign-off check on the release 1.2 layout, and the project's checks
	signoff run $(ECO2_SIGNOFF_CONFIG) --out build/signoff_eco2 -j 4 --record
	$(MAKE) --no-print-directory eco2-checks eco2-equiv

signoff-1.2-release: $$(ECO2_SIGNOFF_INPUTS) ## the release bars on the release 1.2 layout
	signoff run $(ECO2_SIGNOFF_CONFIG) --release --out build/signoff_eco2_release -j 4

.PHONY: signoff-1.1 signoff-1.1-release
ECO1_SIGNOFF_INPUTS = $(ECO1_RESULTS)/final.gds $(ECO1_DIR)/design.json $(ECO1_SYNTH_NETLIST) eco1-views
signoff-1.1: check-releases $$(ECO1_SIGNOFF_INPUTS) ## every sign-off check on the release 1.1 layout, and the project's checks
	signoff run $(ECO1_SIGNOFF_CONFIG) --out build/signoff_eco1 -j 4 --record
	$(MAKE) --no-print-directory eco1-checks eco1-equiv

signoff-1.1-release: $$(ECO1_SIGNOFF_INPUTS) ## the release bars on the release 1.1 layout
	signoff run $(ECO1_SIGNOFF_CONFIG) --release --out build/signoff_eco1_release -j 4

SIGNOFF_SCRIPTS = check-route check-floorplan check-clock-tree check-clock-schedule check-cells check-scan-shift \
	check-reset-routed
.PHONY: signoff-1.0 signoff-1.0-release
signoff-1.0: $(PNR_RESULTS)/final.gds views ## every sign-off check on the release 1.0 layout, both modes, and the project's checks
	signoff run $(SIGNOFF_CONFIG) --out build/signoff_full -j 4 --record
	$(MAKE) --no-print-directory $(SIGNOFF_SCRIPTS)

signoff-1.0-release: $(PNR_RESULTS)/final.gds views ## the release bars on the release 1.0 layout
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff_release -j 4


# Placed timing against the trial targets, and a bad summary that the check must refuse
.PHONY: check-place-timing check-place-timing-case early-place
check-place-timing: $(PNR_REPORTS)/place_summary.rpt ## setup slack at placement within the trial targets
	python3 scripts/check_place_timing.py $(PNR_REPORTS)/place_summary.rpt

check-place-timing-case: ## the placed-timing check fails on tests/cases/bad_place_summary.rpt
	@python3 scripts/check_place_timing.py tests/cases/bad_place_summary.rpt; status=$$?; \
	if [ $$status -eq 1 ]; then echo "bad placed timing refused as expected"; else echo "bad placed timing not refused (exit $$status)"; exit 1; fi

# Routed layout: router violations, unrouted nets and slack not listed as open
ROUTE_CHECK = python3 scripts/check_route.py
.PHONY: check-route check-route-case
check-route: $(PNR_REPORTS)/final_summary.rpt ## no router violation, no unrouted net, no unlisted negative slack
	$(ROUTE_CHECK) --pending signoff/pending --slack $(PNR_REPORTS)/final_slack.rpt --drc $(PNR_REPORTS)/eco_route_drc.rpt \
		--nets $(PNR_REPORTS)/final_nets.rpt --congestion $(PNR_REPORTS)/global_route_congestion.rpt

# Each bad report of tests/cases/bad_route is refused beside good ones, and the good set passes.
check-route-case: ## the routed-layout check refuses each bad report of tests/cases/bad_route
	@$(ROUTE_CHECK) --pending $(ROUTE_CASE_PENDING) $(foreach report,slack drc nets congestion,--$(report) tests/cases/good_route/$(ROUTE_CASE_$(report))) > /dev/null \
		|| { echo "good routed reports refused"; exit 1; }
	@for report in slack drc nets congestion; do \
		args=""; \
		for other in slack drc nets congestion; do \
			case $$other in slack) file=final_slack.rpt;; drc) file=detail_route_drc.rpt;; nets) file=final_nets.rpt;; \
				congestion) file=global_route_congestion.rpt;; esac; \
			if [ $$other = $$report ]; then args="$$args --$$other tests/cases/bad_route/$$file"; \
			else args="$$args --$$other tests/cases/good_route/$$file"; fi; \
		done; \
		if $(ROUTE_CHECK) --pending $(ROUTE_CASE_PENDING) $$args > /dev/null; then echo "bad $$report report not refused"; exit 1; fi; \
		echo "bad $$report report refused as expected"; \
	done
ROUTE_CASE_slack := final_slack.rpt
ROUTE_CASE_drc := detail_route_drc.rpt
ROUTE_CASE_nets := final_nets.rpt
ROUTE_CASE_congestion := global_route_congestion.rpt
# The cases are judged against a pending list with no open item.
ROUTE_CASE_PENDING := tests/cases/good_route/pending

# Constraints and taps on the placed layout
EARLY_PLACE_DIR := build/signoff_early_place
early-place: $(PNR_RESULTS)/7_detail_place.odb ## sign-off's early checks on the placed DEF
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/7_detail_place.def --out $(EARLY_PLACE_DIR) -j $(THREADS)

# Continuous integration
.PHONY: ci
CI_CASES = check-place-timing-case check-floorplan-case check-route-case check-clock-tree-case \
	check-clock-schedule-case check-cells-case check-views-case check-reset-case
CI_LAYOUT = place-report check-place-timing check-floorplan early-place route check-route gds \
	check-clock-tree check-clock-schedule check-cells check-scan-shift check-scan-shift-case check-reset-routed \
	views equiv-final
# The routed equivalence proof's bad case took about ten minutes at eight lanes, so it stays a target of
# its own (make equiv-final-case), run and recorded once, and is not repeated on every landing.
# The first ECO: its reset and interval cases, the ECO stage on release 1.0's routed database, which the
# second ECO starts from, both layouts held to their released DEFs, and the bad link that the monitor-reset
# bounce bench must refuse. To keep CI within 30 minutes, the first ECO's function check on its patched
# sources (make eco1-signoff-function) and its proofs (make eco1-equiv eco1-equiv-case) are targets of their
# own; the released DEF stands for the netlist that its proof covered.
CI_ECO1 = eco1-bench-interval-case eco1-check-reset-rtl eco1-route eco1-check-route check-releases \
	mutant-proofs-case link-bounce-case
# The second ECO: the reset check of its RTL, its goals, the ECO stage on release 1.1's routed database, which
# the third ECO starts from, and the link-order search on the release 1.1 link, which must fail. Its function
# check on its patched sources (make eco2-signoff-function) and its proofs (make eco2-equiv eco2-equiv-case)
# are targets of their own, as the first ECO's are; the released DEF stands for what they covered.
CI_ECO2 = eco2-check-reset-rtl eco2-goals eco2-route eco2-check-route link-order-case
# The third ECO, which ships: the bench, coverage, mutants and planted faults on its patched sources, the
# reset check of its RTL, its goals against the comparison and the arm's netlist, the ECO stage on release
# 1.2's routed database with its routed-layout check, the proof of its netlist with its bad case, and every
# bench run with the checkers inside the design, with their bad cases.
CI_ECO3 = eco3-signoff-function eco3-check-reset-rtl eco3-goals eco3-route eco3-check-route eco3-equiv eco3-equiv-case \
	link-order-bench link-order-bench-case scale-hold-case
ci: check-tools rtl-read model units units-case signoff-function bench-sim bench-case check-reset-rtl \
	synth check-reset-netlist equiv-synth $(CI_LAYOUT) $(CI_CASES) $(CI_ECO1) $(CI_ECO2) $(CI_ECO3) ## what CI runs on every landing

.PHONY: help
help: ## list the targets
	@grep -h -E '^[a-zA-Z0-9_.-]+:.*## ' $(MAKEFILE_LIST) | awk -F ':.*## ' '{ printf "%-22s %s\n", $$1, $$2 }' | sort
