# Second ECO on the layout of release 1.1: the link-reset handshake and the ID version
#
# The patch applies after the first ECO's. A copy of the sources with both patches is synthesized as the
# reference, the changed nets are found in release 1.1's routed netlist, and the ECO script edits release
# 1.1's routed database before fill.

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/eco2/design.patch
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_RESULTS := $(ECO2_LAYOUT)/results
ECO2_REPORTS := $(ECO2_LAYOUT)/reports
ECO2_LOGS := $(ECO2_LAYOUT)/logs
ECO2_SYNTH_NETLIST := $(ECO2_DIR)/synth/$(DESIGN).v

# Patched sources
$(ECO2_DIR)/src.sha256: FORCE
	$(call content_stamp,$(ECO1_SOURCES) $(ECO1_PATCH) $(ECO2_PATCH),)

$(ECO2_SRC)/design.json: $(ECO2_DIR)/src.sha256
	$(call patched_copy,$(ECO2_SRC),$<,$(ECO1_PATCH) $(ECO2_PATCH))

$(ECO2_DIR)/design.json: $(ECO2_SRC)/design.json
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
		design["files"] = [prefix + name for name in design["files"]]; \
		design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(ECO2_SRC) $@

ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Reference synthesis of the patched RTL, with the release's script and settings
ifndef ECO2_NESTED
$(ECO2_SYNTH_NETLIST): $(ECO2_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory $@ BUILD_DIR=$(ECO2_DIR) RTL_FILES="$(ECO2_RTL_FILES)" ECO2_NESTED=1
endif

# Nets of release 1.1 that carry the signals the change rewires or reads
ECO2_ANCHORS := $(ECO2_DIR)/anchors.tcl
$(ECO2_ANCHORS): $(ECO1_REPORTS)/final_summary.rpt eco/find_nets.py eco/eco2/targets.py
	@mkdir -p $(@D)
	python3 eco/find_nets.py --netlist $(ECO1_RESULTS)/final.v --targets eco/eco2/targets.py \
		$(addprefix --liberty ,$(LAYOUT_SLOW_LIB_FILES)) --out $@ > $(ECO2_DIR)/anchors.log \
		|| { cat $(ECO2_DIR)/anchors.log; exit 1; }

# Registers that only the patched RTL has, by the names that its synthesis gave them, from the comparison
# of the two syntheses (make eco2-compare)
ECO2_COMPARE := $(ECO2_DIR)/equiv/compare.txt
ECO2_NEW_REGISTERS := $(ECO2_DIR)/new_registers.txt
$(ECO2_NEW_REGISTERS): $(ECO2_COMPARE)
	grep '^new ' $< | sort > $@

# Bounds of the frozen figures, counted from the comparison before the ECO runs, and held to the goals of
# the sign-off configuration
.PHONY: eco2-goals
eco2-goals: $(ECO2_COMPARE) eco/eco2/goals.py ## cells added and nets rerouted by the second ECO, derived from the comparison
	python3 eco/eco2/goals.py $(ECO2_COMPARE) --config $(ECO2_SIGNOFF_CONFIG)

# ECO stage on release 1.1's routed database, then the release's fill and final steps
ECO2_ENV = $(PNR_ENV) $(PNR_ECO_ENV) FLOW_SCRIPTS=flow RESULTS_DIR=$(ECO2_RESULTS) REPORTS_DIR=$(ECO2_REPORTS) \
	ECO_START=$(ECO1_RESULTS)/14_eco.odb ECO_ANCHORS=$(ECO2_ANCHORS) ECO_NEW_REGISTERS=$(ECO2_NEW_REGISTERS)

$(ECO2_RESULTS)/14_eco.sha256: $(ECO1_RESULTS)/14_eco.odb $(ECO2_ANCHORS) $(ECO2_NEW_REGISTERS) FORCE
	$(call content_stamp,eco/eco2/eco.tcl $(ECO1_RESULTS)/14_eco.odb $(ECO2_ANCHORS) $(ECO2_NEW_REGISTERS) \
		$(ECO1_REPORTS)/scan_chains.txt $(PNR_COMMON_INPUTS),'$(PNR_SETTINGS)')

$(ECO2_RESULTS)/14_eco.odb: override THREADS := $(PNR_THREADS)
$(ECO2_RESULTS)/14_eco.odb: $(ECO2_RESULTS)/14_eco.sha256
	@mkdir -p $(ECO2_REPORTS) $(ECO2_LOGS)
	cp $(ECO1_REPORTS)/*.rpt $(ECO1_REPORTS)/scan_chains.txt $(ECO1_REPORTS)/bands.csv $(ECO2_REPORTS)/
	@echo "layout stage eco2"
	$(ECO2_ENV) $(PNR_RUN) eco/eco2/eco.tcl > $(ECO2_LOGS)/14_eco.log 2>&1 || { tail -n 30 $(ECO2_LOGS)/14_eco.log; exit 1; }

$(ECO2_RESULTS)/15_fill.odb: override THREADS := $(PNR_THREADS)
$(ECO2_RESULTS)/15_fill.odb: $(ECO2_RESULTS)/14_eco.odb flow/fill.tcl
	$(ECO2_ENV) $(PNR_FILL_ENV) RESULTS_DIR=$(ECO2_RESULTS) REPORTS_DIR=$(ECO2_REPORTS) $(PNR_RUN) flow/fill.tcl \
		> $(ECO2_LOGS)/15_fill.log 2>&1 || { tail -n 30 $(ECO2_LOGS)/15_fill.log; exit 1; }

$(ECO2_REPORTS)/final_summary.rpt: override THREADS := $(PNR_THREADS)
$(ECO2_REPORTS)/final_summary.rpt: $(ECO2_RESULTS)/15_fill.odb flow/final.tcl
	$(ECO2_ENV) $(PNR_FILL_ENV) RESULTS_DIR=$(ECO2_RESULTS) REPORTS_DIR=$(ECO2_REPORTS) $(PNR_RUN) flow/final.tcl \
		> $(ECO2_LOGS)/16_final.log 2>&1 || { tail -n 30 $(ECO2_LOGS)/16_final.log; exit 1; }

$(ECO2_RESULTS)/final.gds: $(ECO2_REPORTS)/final_summary.rpt $(PNR_LYT) flow/merge_gds.py $(GDS_FILES)
	klayout -zz -rd tech=$(PNR_LYT) -rd def_file=$(ECO2_RESULTS)/final.def -rd top=$(DESIGN_TOP) \
		-rd gds="$(GDS_FILES)" -rd allow_empty='fakeram.*' -rd out=$@ \
		-r flow/merge_gds.py > $(ECO2_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO2_LOGS)/gds.log; exit 1; }

.PHONY: eco2-synth eco2 eco2-route
eco2-synth: $(ECO2_SYNTH_NETLIST) ## synthesize the patched RTL of the second ECO as its reference
eco2-route: $(ECO2_REPORTS)/final_summary.rpt ## the second ECO on release 1.1's routed database, fill and final
	@cat $(ECO2_REPORTS)/14_eco_slack.rpt
eco2: $(ECO2_RESULTS)/final.gds ## the second ECO's layout and GDS

# Hand-off views of the ECO's layout, built by the release's rules in a folder of their own
ECO2_VIEWS := $(ECO2_DIR)/views
.PHONY: eco2-views eco2-check-views eco2-views-commit
eco2-views: $(ECO2_RESULTS)/final.gds ## hand-off views of the second ECO's layout
	@$(MAKE) --no-print-directory views VIEWS_FROM=$(ECO2_RESULTS) VIEWS_DIR=$(ECO2_VIEWS)

eco2-views-commit: $(ECO2_RESULTS)/final.gds ## copy the second ECO's committed views and routed schedule into views/1.2
	@$(MAKE) --no-print-directory views-commit VIEWS_FROM=$(ECO2_RESULTS) VIEWS_DIR=$(ECO2_VIEWS) VIEWS_COMMIT_DIR=views/1.2 \
		$(ECO2_CHECK_VARS)

eco2-check-views: ## check the second ECO's views without building them
	@$(MAKE) --no-print-directory check-views VIEWS_FROM=$(ECO2_RESULTS) VIEWS_DIR=$(ECO2_VIEWS)

# The project's checks on the ECO's layout
# As for the first ECO, the floorplan check stays with the release's placement, and the global-route
# congestion report is the release's.
ECO2_CHECK_VARS = MEASURE_FROM=$(ECO2_REPORTS)/final_summary.rpt MEASURE_RESULTS=$(ECO2_RESULTS) \
	MEASURE_REPORTS=$(ECO2_REPORTS) MEASURE_LOGS=$(ECO2_LOGS) \
	SCAN_NETLIST=$(ECO2_RESULTS)/final.v SCAN_CHAINS=$(ECO2_REPORTS)/scan_chains.txt SCAN_DIR=$(ECO2_DIR)/scan \
	RESET_ROUTED_NETLIST=$(ECO2_RESULTS)/final.v RESET_DIR=$(ECO2_DIR)/reset_check

.PHONY: eco2-check-route eco2-checks eco2-check-reset-rtl
eco2-check-route: $(ECO2_REPORTS)/final_summary.rpt ## no router violation, unrouted net or unlisted negative slack in the second ECO
	$(ROUTE_CHECK) --pending signoff/pending --slack $(ECO2_REPORTS)/final_slack.rpt --drc $(ECO2_REPORTS)/eco_route_drc.rpt \
		--nets $(ECO2_REPORTS)/final_nets.rpt --congestion $(ECO2_REPORTS)/global_route_congestion.rpt

eco2-check-reset-rtl: $(ECO2_SRC)/design.json ## four-state reset check on the second ECO's patched RTL
	@$(MAKE) --no-print-directory check-reset-rtl RTL_FILES="$(ECO2_RTL_FILES)" RESET_DIR=$(ECO2_DIR)/reset_check

ECO2_CHECKS = check-clock-tree check-clock-schedule check-cells check-scan-shift check-reset-routed
eco2-checks: eco2-check-route eco2-check-reset-rtl ## the project's own checks on the second ECO's layout
	@$(MAKE) --no-print-directory $(ECO2_CHECKS) $(ECO2_CHECK_VARS)

# Picture of the ECO's routed layout
.PHONY: eco2-picture
eco2-picture: $(ECO2_REPORTS)/routed.png ## PNG of the second ECO's routed layout

$(ECO2_REPORTS)/routed.png: $(ECO2_REPORTS)/final_summary.rpt flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEF_FILES)" DEF_FILE=$(ECO2_RESULTS)/final.def IMAGE_FILE=$@ \
		IMAGE_RESOLUTION=0.5 openroad -no_init -exit flow/picture.tcl \
		> $(ECO2_LOGS)/picture_routed.log 2>&1 || { tail -n 20 $(ECO2_LOGS)/picture_routed.log; exit 1; }
