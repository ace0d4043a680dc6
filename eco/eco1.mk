# First ECO on the release layout: the monitor-domain collisions and the ID version
#
# The release's sources stay as they are. A patched copy is synthesized as the reference, the changed nets
# are found in the release netlist, and the ECO script edits the release's routed database before fill.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1/design.patch
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_RESULTS := $(ECO1_LAYOUT)/results
ECO1_REPORTS := $(ECO1_LAYOUT)/reports
ECO1_LOGS := $(ECO1_LAYOUT)/logs
ECO1_SYNTH_NETLIST := $(ECO1_DIR)/synth/$(DESIGN).v
ECO1_SOURCES = design.json $(RTL_FILES) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Patched sources
# Two makes can need the same copy at once. The copy is made under a lock, in a folder of its own that is
# then renamed into place, and a copy that already holds its stamp is left alone.
# $(1) copy, $(2) its stamp, $(3) patches in order
define patched_copy
	@mkdir -p $(dir $(1))
	@( flock 9 || exit 1; \
	cmp -s $(2) $(1)/sources.sha256 && exit 0; \
	rm -rf $(1).new $(1).old && mkdir -p $(1).new && cp --parents $(ECO1_SOURCES) $(1).new/ \
	$(foreach patch,$(3),&& patch --quiet -d $(1).new -p1 --no-backup-if-mismatch < $(patch)) \
	&& cp $(2) $(1).new/sources.sha256 && { test ! -e $(1) || mv $(1) $(1).old; } && mv $(1).new $(1) \
	&& rm -rf $(1).old ) 9> $(1).lock
endef

$(ECO1_DIR)/src.sha256: FORCE
	$(call content_stamp,$(ECO1_SOURCES) $(ECO1_PATCH),)

$(ECO1_SRC)/design.json: $(ECO1_DIR)/src.sha256
	$(call patched_copy,$(ECO1_SRC),$<,$(ECO1_PATCH))

# The sign-off command reads a design description's paths from the project's root, so the ECO's names the copy.
$(ECO1_DIR)/design.json: $(ECO1_SRC)/design.json
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
		design["files"] = [prefix + name for name in design["files"]]; \
		design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(ECO1_SRC) $@

ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Reference synthesis of the patched RTL, with the release's script and settings
# The nested make builds the release's synthesis target in the ECO's folder.
ifndef ECO1_NESTED
$(ECO1_SYNTH_NETLIST): $(ECO1_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory $@ BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL_FILES)" ECO1_NESTED=1
endif

# Nets of the release that carry the signals the change rewires or reads
ECO1_ANCHORS := $(ECO1_DIR)/anchors.tcl
$(ECO1_ANCHORS): $(PNR_REPORTS)/final_summary.rpt eco/find_nets.py eco/eco1/targets.py
	@mkdir -p $(@D)
	python3 eco/find_nets.py --netlist $(PNR_RESULTS)/final.v --targets eco/eco1/targets.py \
		$(addprefix --liberty ,$(LAYOUT_SLOW_LIB_FILES)) --out $@ > $(ECO1_DIR)/anchors.log \
		|| { cat $(ECO1_DIR)/anchors.log; exit 1; }

# ECO stage on the release's routed database, then the release's fill and final steps
ECO1_ENV = $(PNR_ENV) $(PNR_ECO_ENV) FLOW_SCRIPTS=flow RESULTS_DIR=$(ECO1_RESULTS) REPORTS_DIR=$(ECO1_REPORTS) \
	ECO_START=$(PNR_RESULTS)/14_eco.odb ECO_ANCHORS=$(ECO1_ANCHORS)

$(ECO1_RESULTS)/14_eco.sha256: $(PNR_RESULTS)/14_eco.odb $(ECO1_ANCHORS) FORCE
	$(call content_stamp,eco/eco1/eco.tcl $(PNR_RESULTS)/14_eco.odb $(ECO1_ANCHORS) $(PNR_REPORTS)/scan_chains.txt $(PNR_COMMON_INPUTS),'$(PNR_SETTINGS)')

$(ECO1_RESULTS)/14_eco.odb: override THREADS := $(PNR_THREADS)
$(ECO1_RESULTS)/14_eco.odb: $(ECO1_RESULTS)/14_eco.sha256
	@mkdir -p $(ECO1_REPORTS) $(ECO1_LOGS)
	cp $(PNR_REPORTS)/*.rpt $(PNR_REPORTS)/scan_chains.txt $(PNR_REPORTS)/bands.csv $(ECO1_REPORTS)/
	@echo "layout stage eco1"
	$(ECO1_ENV) $(PNR_RUN) eco/eco1/eco.tcl > $(ECO1_LOGS)/14_eco.log 2>&1 || { tail -n 30 $(ECO1_LOGS)/14_eco.log; exit 1; }

$(ECO1_RESULTS)/15_fill.odb: override THREADS := $(PNR_THREADS)
$(ECO1_RESULTS)/15_fill.odb: $(ECO1_RESULTS)/14_eco.odb flow/fill.tcl
	$(ECO1_ENV) $(PNR_FILL_ENV) RESULTS_DIR=$(ECO1_RESULTS) REPORTS_DIR=$(ECO1_REPORTS) $(PNR_RUN) flow/fill.tcl \
		> $(ECO1_LOGS)/15_fill.log 2>&1 || { tail -n 30 $(ECO1_LOGS)/15_fill.log; exit 1; }

$(ECO1_REPORTS)/final_summary.rpt: override THREADS := $(PNR_THREADS)
$(ECO1_REPORTS)/final_summary.rpt: $(ECO1_RESULTS)/15_fill.odb flow/final.tcl
	$(ECO1_ENV) $(PNR_FILL_ENV) RESULTS_DIR=$(ECO1_RESULTS) REPORTS_DIR=$(ECO1_REPORTS) $(PNR_RUN) flow/final.tcl \
		> $(ECO1_LOGS)/16_final.log 2>&1 || { tail -n 30 $(ECO1_LOGS)/16_final.log; exit 1; }

$(ECO1_RESULTS)/final.gds: $(ECO1_REPORTS)/final_summary.rpt $(PNR_LYT) flow/merge_gds.py $(GDS_FILES)
	klayout -zz -rd tech=$(PNR_LYT) -rd def_file=$(ECO1_RESULTS)/final.def -rd top=$(DESIGN_TOP) \
		-rd gds="$(GDS_FILES)" -rd allow_empty='fakeram.*' -rd out=$@ \
		-r flow/merge_gds.py > $(ECO1_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO1_LOGS)/gds.log; exit 1; }

.PHONY: eco1-synth eco1 eco1-route
eco1-synth: $(ECO1_SYNTH_NETLIST) ## synthesize the patched RTL of the first ECO as its reference
eco1-route: $(ECO1_REPORTS)/final_summary.rpt ## the first ECO on the release's routed database, fill and final
	@cat $(ECO1_REPORTS)/14_eco_slack.rpt
eco1: $(ECO1_RESULTS)/final.gds ## the first ECO's layout and GDS

# Hand-off views of the ECO's layout, built by the release's rules in a folder of their own
ECO1_VIEWS := $(ECO1_DIR)/views
.PHONY: eco1-views eco1-check-views eco1-views-commit
eco1-views: $(ECO1_RESULTS)/final.gds ## hand-off views of the first ECO's layout
	@$(MAKE) --no-print-directory views VIEWS_FROM=$(ECO1_RESULTS) VIEWS_DIR=$(ECO1_VIEWS)

eco1-views-commit: $(ECO1_RESULTS)/final.gds ## copy the first ECO's committed views and routed schedule into views/1.1
	@$(MAKE) --no-print-directory views-commit VIEWS_FROM=$(ECO1_RESULTS) VIEWS_DIR=$(ECO1_VIEWS) VIEWS_COMMIT_DIR=views/1.1 \
		$(ECO1_CHECK_VARS)

eco1-check-views: ## check the first ECO's views without building them
	@$(MAKE) --no-print-directory check-views VIEWS_FROM=$(ECO1_RESULTS) VIEWS_DIR=$(ECO1_VIEWS)

# The project's checks on the ECO's layout
# Each runs the release's rule on the ECO's files. The floorplan check stays with the release's placement,
# which the ECO keeps, and the global-route congestion report is the release's, since the ECO routes its
# nets incrementally.
ECO1_CHECK_VARS = MEASURE_FROM=$(ECO1_REPORTS)/final_summary.rpt MEASURE_RESULTS=$(ECO1_RESULTS) \
	MEASURE_REPORTS=$(ECO1_REPORTS) MEASURE_LOGS=$(ECO1_LOGS) \
	SCAN_NETLIST=$(ECO1_RESULTS)/final.v SCAN_CHAINS=$(ECO1_REPORTS)/scan_chains.txt SCAN_DIR=$(ECO1_DIR)/scan \
	RESET_ROUTED_NETLIST=$(ECO1_RESULTS)/final.v RESET_DIR=$(ECO1_DIR)/reset_check

.PHONY: eco1-check-route eco1-checks eco1-check-reset-rtl
eco1-check-route: $(ECO1_REPORTS)/final_summary.rpt ## no router violation, unrouted net or unlisted negative slack in the first ECO
	$(ROUTE_CHECK) --pending signoff/pending --slack $(ECO1_REPORTS)/final_slack.rpt --drc $(ECO1_REPORTS)/eco_route_drc.rpt \
		--nets $(ECO1_REPORTS)/final_nets.rpt --congestion $(ECO1_REPORTS)/global_route_congestion.rpt

eco1-check-reset-rtl: $(ECO1_SRC)/design.json ## four-state reset check on the patched RTL
	@$(MAKE) --no-print-directory check-reset-rtl RTL_FILES="$(ECO1_RTL_FILES)" RESET_DIR=$(ECO1_DIR)/reset_check

ECO1_CHECKS = check-clock-tree check-clock-schedule check-cells check-scan-shift check-reset-routed
eco1-checks: eco1-check-route eco1-check-reset-rtl ## the project's own checks on the first ECO's layout
	@$(MAKE) --no-print-directory $(ECO1_CHECKS) $(ECO1_CHECK_VARS)

# Picture of the ECO's routed layout
.PHONY: eco1-picture
eco1-picture: $(ECO1_REPORTS)/routed.png ## PNG of the first ECO's routed layout

$(ECO1_REPORTS)/routed.png: $(ECO1_REPORTS)/final_summary.rpt flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEF_FILES)" DEF_FILE=$(ECO1_RESULTS)/final.def IMAGE_FILE=$@ \
		IMAGE_RESOLUTION=0.5 openroad -no_init -exit flow/picture.tcl \
		> $(ECO1_LOGS)/picture_routed.log 2>&1 || { tail -n 20 $(ECO1_LOGS)/picture_routed.log; exit 1; }
