# Third ECO on the layout of release 1.2: the sine beyond 16 bits in both arms of every lane, and the ID
# version
#
# The patch applies after the first two. A copy of the sources with all three patches is synthesized as the
# reference. The gates that one arm gains are written as a module of their own and synthesized alone, and
# the ECO script places a copy of that netlist in every arm of release 1.2's routed database before fill.

ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCH := eco/eco3/design.patch
ECO3_LAYOUT := $(ECO3_DIR)/layout
ECO3_RESULTS := $(ECO3_LAYOUT)/results
ECO3_REPORTS := $(ECO3_LAYOUT)/reports
ECO3_LOGS := $(ECO3_LAYOUT)/logs
ECO3_SYNTH_NETLIST := $(ECO3_DIR)/synth/$(DESIGN).v

# Patched sources
$(ECO3_DIR)/src.sha256: FORCE
	$(call content_stamp,$(ECO1_SOURCES) $(ECO1_PATCH) $(ECO2_PATCH) $(ECO3_PATCH),)

$(ECO3_SRC)/design.json: $(ECO3_DIR)/src.sha256
	$(call patched_copy,$(ECO3_SRC),$<,$(ECO1_PATCH) $(ECO2_PATCH) $(ECO3_PATCH))

$(ECO3_DIR)/design.json: $(ECO3_SRC)/design.json
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
		design["files"] = [prefix + name for name in design["files"]]; \
		design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(ECO3_SRC) $@

ECO3_RTL_FILES = $(addprefix $(ECO3_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Reference synthesis of the patched RTL, with the release's script and settings
ifndef ECO3_NESTED
$(ECO3_SYNTH_NETLIST): $(ECO3_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory $@ BUILD_DIR=$(ECO3_DIR) RTL_FILES="$(ECO3_RTL_FILES)" ECO3_NESTED=1
endif

# Registers that only the patched RTL has, by the names that its synthesis gave them, from the comparison
# of the two syntheses (make eco3-compare)
ECO3_COMPARE := $(ECO3_DIR)/equiv/compare.txt
ECO3_NEW_REGISTERS := $(ECO3_DIR)/new_registers.txt
$(ECO3_NEW_REGISTERS): $(ECO3_COMPARE)
	grep '^new ' $< | sort > $@

# Gates of one arm, synthesized alone with the release's libraries, as a list of cells for the ECO script
ECO3_ARM_NETLIST := $(ECO3_DIR)/arm/lancelet_eco3_arm.v
ECO3_ARM_CELLS := $(ECO3_DIR)/arm/cells.tcl
$(ECO3_ARM_CELLS): $(ECO3_ARM_NETLIST) eco/eco3/netlist_cells.py
	python3 eco/eco3/netlist_cells.py $< --out $@

# Bounds of the frozen figures, counted before the ECO runs from the arm's netlist and the comparison,
# and held to the goals of the sign-off configuration
.PHONY: eco3-goals
eco3-goals: $(ECO3_COMPARE) $(ECO3_ARM_NETLIST) eco/eco3/goals.py ## cells added and nets rerouted by the third ECO, derived before it runs
	python3 eco/eco3/goals.py $(ECO3_COMPARE) --arm $(ECO3_ARM_NETLIST) --config $(ECO3_SIGNOFF_CONFIG)

# ECO stage on release 1.2's routed database, then the release's fill and final steps
ECO3_ENV = $(PNR_ENV) $(PNR_ECO_ENV) FLOW_SCRIPTS=flow RESULTS_DIR=$(ECO3_RESULTS) REPORTS_DIR=$(ECO3_REPORTS) \
	ECO_START=$(ECO2_RESULTS)/14_eco.odb ECO_NEW_REGISTERS=$(ECO3_NEW_REGISTERS) ECO_ARM_CELLS=$(ECO3_ARM_CELLS)

$(ECO3_RESULTS)/14_eco.sha256: $(ECO2_RESULTS)/14_eco.odb $(ECO3_NEW_REGISTERS) $(ECO3_ARM_CELLS) FORCE
	$(call content_stamp,eco/eco3/eco.tcl $(ECO2_RESULTS)/14_eco.odb $(ECO3_NEW_REGISTERS) $(ECO3_ARM_CELLS) \
		$(ECO2_REPORTS)/scan_chains.txt $(PNR_COMMON_INPUTS),'$(PNR_SETTINGS)')

$(ECO3_RESULTS)/14_eco.odb: override THREADS := $(PNR_THREADS)
$(ECO3_RESULTS)/14_eco.odb: $(ECO3_RESULTS)/14_eco.sha256
	@mkdir -p $(ECO3_REPORTS) $(ECO3_LOGS)
	cp $(ECO2_REPORTS)/*.rpt $(ECO2_REPORTS)/scan_chains.txt $(ECO2_REPORTS)/bands.csv $(ECO3_REPORTS)/
	@echo "layout stage eco3"
	$(ECO3_ENV) $(PNR_RUN) eco/eco3/eco.tcl > $(ECO3_LOGS)/14_eco.log 2>&1 || { tail -n 30 $(ECO3_LOGS)/14_eco.log; exit 1; }

$(ECO3_RESULTS)/15_fill.odb: override THREADS := $(PNR_THREADS)
$(ECO3_RESULTS)/15_fill.odb: $(ECO3_RESULTS)/14_eco.odb flow/fill.tcl
	$(ECO3_ENV) $(PNR_FILL_ENV) RESULTS_DIR=$(ECO3_RESULTS) REPORTS_DIR=$(ECO3_REPORTS) $(PNR_RUN) flow/fill.tcl \
		> $(ECO3_LOGS)/15_fill.log 2>&1 || { tail -n 30 $(ECO3_LOGS)/15_fill.log; exit 1; }

$(ECO3_REPORTS)/final_summary.rpt: override THREADS := $(PNR_THREADS)
$(ECO3_REPORTS)/final_summary.rpt: $(ECO3_RESULTS)/15_fill.odb flow/final.tcl
	$(ECO3_ENV) $(PNR_FILL_ENV) RESULTS_DIR=$(ECO3_RESULTS) REPORTS_DIR=$(ECO3_REPORTS) $(PNR_RUN) flow/final.tcl \
		> $(ECO3_LOGS)/16_final.log 2>&1 || { tail -n 30 $(ECO3_LOGS)/16_final.log; exit 1; }

$(ECO3_RESULTS)/final.gds: $(ECO3_REPORTS)/final_summary.rpt $(PNR_LYT) flow/merge_gds.py $(GDS_FILES)
	klayout -zz -rd tech=$(PNR_LYT) -rd def_file=$(ECO3_RESULTS)/final.def -rd top=$(DESIGN_TOP) \
		-rd gds="$(GDS_FILES)" -rd allow_empty='fakeram.*' -rd out=$@ \
		-r flow/merge_gds.py > $(ECO3_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO3_LOGS)/gds.log; exit 1; }

.PHONY: eco3-synth eco3 eco3-route
eco3-synth: $(ECO3_SYNTH_NETLIST) ## synthesize the patched RTL of the third ECO as its reference
eco3-route: $(ECO3_REPORTS)/final_summary.rpt ## the third ECO on release 1.2's routed database, fill and final
	@cat $(ECO3_REPORTS)/14_eco_slack.rpt
eco3: $(ECO3_RESULTS)/final.gds ## the third ECO's layout and GDS

# Hand-off views of the ECO's layout, built by the release's rules in a folder of their own
# The functional mode's SDC is flattened from every file that its sign-off reads.
ECO3_VIEWS := $(ECO3_DIR)/views
ECO3_VIEW_VARS = VIEWS_FROM=$(ECO3_RESULTS) VIEWS_DIR=$(ECO3_VIEWS) \
	VIEW_SDC_FILES_func="constraints/func.sdc constraints/eco1/link_pointers.sdc" VIEWS_SIGNOFF_CONFIG=$(ECO3_SIGNOFF_CONFIG)
.PHONY: eco3-views eco3-check-views eco3-views-commit
eco3-views: $(ECO3_RESULTS)/final.gds ## hand-off views of the third ECO's layout
	@$(MAKE) --no-print-directory views $(ECO3_VIEW_VARS)

eco3-views-commit: $(ECO3_RESULTS)/final.gds ## copy the third ECO's committed views and routed schedule into views/
	@$(MAKE) --no-print-directory views-commit $(ECO3_VIEW_VARS) VIEWS_COMMIT_DIR=views $(ECO3_CHECK_VARS)

eco3-check-views: ## check the third ECO's views without building them
	@$(MAKE) --no-print-directory check-views $(ECO3_VIEW_VARS)

# The project's checks on the ECO's layout
# As for the earlier ECOs, the floorplan check stays with the release's placement, and the global-route
# congestion report is the release's.
ECO3_CHECK_VARS = MEASURE_FROM=$(ECO3_REPORTS)/final_summary.rpt MEASURE_RESULTS=$(ECO3_RESULTS) \
	MEASURE_REPORTS=$(ECO3_REPORTS) MEASURE_LOGS=$(ECO3_LOGS) \
	SCAN_NETLIST=$(ECO3_RESULTS)/final.v SCAN_CHAINS=$(ECO3_REPORTS)/scan_chains.txt SCAN_DIR=$(ECO3_DIR)/scan \
	RESET_ROUTED_NETLIST=$(ECO3_RESULTS)/final.v RESET_DIR=$(ECO3_DIR)/reset_check

.PHONY: eco3-check-route eco3-checks eco3-check-reset-rtl
eco3-check-route: $(ECO3_REPORTS)/final_summary.rpt ## no router violation, unrouted net or unlisted negative slack in the third ECO
	$(ROUTE_CHECK) --pending signoff/pending --slack $(ECO3_REPORTS)/final_slack.rpt --drc $(ECO3_REPORTS)/eco_route_drc.rpt \
		--nets $(ECO3_REPORTS)/final_nets.rpt --congestion $(ECO3_REPORTS)/global_route_congestion.rpt

eco3-check-reset-rtl: $(ECO3_SRC)/design.json ## four-state reset check on the third ECO's patched RTL
	@$(MAKE) --no-print-directory check-reset-rtl RTL_FILES="$(ECO3_RTL_FILES)" RESET_DIR=$(ECO3_DIR)/reset_check

ECO3_CHECKS = check-clock-tree check-clock-schedule check-cells check-scan-shift check-reset-routed
eco3-checks: eco3-check-route eco3-check-reset-rtl ## the project's own checks on the third ECO's layout
	@$(MAKE) --no-print-directory $(ECO3_CHECKS) $(ECO3_CHECK_VARS)

# Picture of the ECO's routed layout
.PHONY: eco3-picture
eco3-picture: $(ECO3_REPORTS)/routed.png ## PNG of the third ECO's routed layout

$(ECO3_REPORTS)/routed.png: $(ECO3_REPORTS)/final_summary.rpt flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEF_FILES)" DEF_FILE=$(ECO3_RESULTS)/final.def IMAGE_FILE=$@ \
		IMAGE_RESOLUTION=0.5 openroad -no_init -exit flow/picture.tcl \
		> $(ECO3_LOGS)/picture_routed.log 2>&1 || { tail -n 20 $(ECO3_LOGS)/picture_routed.log; exit 1; }
