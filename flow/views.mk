# Hand-off views of the routed block

VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_RUN := $(VIEWS_DIR)/run
VIEWS_THREADS := 2
VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff
VIEWS_TOOL = python3 scripts/views.py
VIEW_HEADER := Generated from the routed layout by make views, and copied to views/ by make views-commit

# Routed layout
# By default the views come from the final stage. VIEWS_FROM may name another folder that holds
# final.odb, final.spef and final.gds, for example a kept run.
VIEWS_FROM ?= $(PNR_RESULTS)
VIEWS_SOURCES = $(addprefix $(VIEWS_FROM)/final.,odb spef gds)
ifeq ($(VIEWS_FROM),$(PNR_RESULTS))
VIEWS_LAYOUT = $(PNR_REPORTS)/final_summary.rpt $(PNR_RESULTS)/final.gds
else
VIEWS_LAYOUT = $(VIEWS_SOURCES)
endif

$(VIEWS_RUN)/layout.sha256: $(VIEWS_LAYOUT) FORCE
	$(call content_stamp,$(VIEWS_SOURCES),$(VIEWS_FROM))

# Layout sessions
# One session at a time, each in a few GB. Each waits for the one before it, so asking for a later view
# builds the earlier ones too.
VIEW_LIB_FILES_ss = $(LAYOUT_SLOW_LIB_FILES) $(MACRO_LIB_FILES)
VIEW_LIB_FILES_tt = $(call corner_lib_files,TT,$(LAYOUT_VT_LIST)) $(MACRO_LIB_FILES)
VIEW_LIB_FILES_ff = $(LAYOUT_FAST_LIB_FILES) $(MACRO_LIB_FILES)

# $(1): session name, $(2): view file, $(3): inputs beside the layout, $(4): settings, $(5): session before it
define view_session
$(VIEWS_RUN)/$(1).sha256: $(VIEWS_RUN)/layout.sha256 $(3) FORCE
	$$(call content_stamp,flow/views.tcl $(VIEWS_RUN)/layout.sha256 $(3),'$$(PNR_VERSION) threads $$(VIEWS_THREADS) $(4)')

$(2): override private THREADS := $$(VIEWS_THREADS)
$(2): $(VIEWS_RUN)/$(1).sha256 | $(5)
	@echo "view session $(1)"
	@start=$$$$(date +%s); \
	$(4) VIEW_FILE=$$@ ODB_FILE=$$(VIEWS_FROM)/final.odb SPEF_FILE=$$(VIEWS_FROM)/final.spef \
		$$(PNR_RUN) flow/views.tcl > $$(VIEWS_RUN)/$(1).log 2>&1 \
		|| { tail -n 30 $$(VIEWS_RUN)/$(1).log; rm -f $$@; exit 1; }; \
	test -s $$@ || { echo "$(1) wrote no $$@"; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" >> $$(VIEWS_RUN)/runtimes.txt
endef

# Abstract and netlist
# The abstract writer blocks every layer in use over the whole die, M8 and M9 included. The supply
# pins are then cut out of the M8 and M9 obstructions, so that the top reaches them, and the keep-out
# out of M1 to M7, which the block leaves free for the DAC's PLL.
RAW_LEF := $(VIEWS_RUN)/abstract.lef
RAW_NETLIST := $(VIEWS_RUN)/routed.v
$(eval $(call view_session,abstract,$(RAW_LEF),,VIEW=abstract NETLIST_FILE=$(RAW_NETLIST),))
$(RAW_NETLIST): $(RAW_LEF)
	@test -s $@ || { echo "the abstract session wrote no $@"; exit 1; }

VIEW_LEF := $(VIEWS_DIR)/$(DESIGN_TOP).lef
$(VIEW_LEF): $(RAW_LEF) scripts/views.py
	$(VIEWS_TOOL) abstract $< $@ --open-layers M8 M9 --blockages-from $(VIEWS_FROM)/final.def \
		--header "$(VIEW_HEADER)"

# Layout and netlist with fill, and copies without it
$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(VIEWS_RUN)/layout.sha256
	cp $(VIEWS_FROM)/final.gds $@
$(VIEWS_DIR)/$(DESIGN_TOP)_nofill.gds: $(VIEWS_DIR)/$(DESIGN_TOP).gds scripts/views.py
	$(VIEWS_TOOL) strip-gds $< $@ --cells $(FILL_CELLS)
$(VIEWS_DIR)/$(DESIGN_TOP).v: $(RAW_NETLIST) scripts/views.py
	$(VIEWS_TOOL) header $< $@ --comment // --header "$(VIEW_HEADER)"
$(VIEWS_DIR)/$(DESIGN_TOP)_nofill.v: $(VIEWS_DIR)/$(DESIGN_TOP).v scripts/views.py
	$(VIEWS_TOOL) strip-netlist $< $@ --cells $(FILL_CELLS)

# The kit has one set of extraction rules, so there is one SPEF.
$(VIEWS_DIR)/$(DESIGN_TOP).spef: $(VIEWS_RUN)/layout.sha256
	cp $(VIEWS_FROM)/final.spef $@

# Constraints of each mode
# The mode's SDC is read once on the routed layout at SS to find the register that the sign-off
# procedures take as each clock's reference. The flattened SDC names those registers instead, and
# holds every project file that the mode sources, so it reads with nothing else beside the netlist.
# VIEW_SDC_FILES_MODE lists the files that sign-off times the mode with, in its order, and the flattened
# SDC holds them all. Without it the mode has constraints/MODE.sdc alone.
VIEW_EDGES = $(VIEWS_RUN)/$(1)_edges.txt
VIEW_SDC = $(VIEWS_DIR)/$(DESIGN_TOP)_$(1).sdc
VIEW_SDC_FILES = $(or $(VIEW_SDC_FILES_$(1)),constraints/$(1).sdc)
VIEW_EDGES_ENV = VIEW=edges SDC_FILE=constraints/$(1).sdc LIB_FILES="$(VIEW_LIB_FILES_ss)"

$(eval $(call view_session,edges_func,$(call VIEW_EDGES,func),constraints/func.sdc $(SDC_FILES),$(call VIEW_EDGES_ENV,func),$(RAW_LEF)))
$(eval $(call view_session,edges_shift,$(call VIEW_EDGES,shift),constraints/shift.sdc $(SDC_FILES),$(call VIEW_EDGES_ENV,shift),$(call VIEW_EDGES,func)))

# The file list is expanded when the rule is used, so a release's make file may set it after this one.
.SECONDEXPANSION:
define view_sdc
$(call VIEW_SDC,$(1)): $$$$(call VIEW_SDC_FILES,$(1)) $(SDC_FILES) $(call VIEW_EDGES,$(1)) scripts/views.py
	$$(VIEWS_TOOL) flatten $$(call VIEW_SDC_FILES,$(1)) $$@ --edges $(call VIEW_EDGES,$(1)) --corner SS \
		--header "$$(VIEW_HEADER)"
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(mode))))

# The timing models are written from a copy without the boundary's driving cell, so that no arc of the
# clock ports carries that driver's delay. The top times its own drivers.
VIEW_MODEL_SDC = $(VIEWS_RUN)/$(1)_no_driver.sdc
$(VIEWS_RUN)/%_no_driver.sdc: $(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc scripts/views.py
	$(VIEWS_TOOL) flatten $< $@ --drop set_driving_cell

# Timing models
# One session for each mode and corner, in this order.
VIEW_LIB = $(VIEWS_DIR)/$(DESIGN_TOP)_$(1)_$(2).lib
VIEW_RAW_LIB = $(VIEWS_RUN)/$(1)_$(2).lib
VIEW_LIBERTY_ENV = VIEW=liberty DESIGN_NAME=$(DESIGN_TOP) LIBRARY_NAME=$(DESIGN_TOP)_$(1)_$(2) \
	SDC_FILE=$(call VIEW_MODEL_SDC,$(1)) LIB_FILES="$(VIEW_LIB_FILES_$(2))"
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

$(eval $(call view_session,liberty_func_ss,$(call VIEW_RAW_LIB,func,ss),$(call VIEW_MODEL_SDC,func) $(VIEW_LIB_FILES_ss),$(call VIEW_LIBERTY_ENV,func,ss),$(call VIEW_EDGES,shift)))
$(eval $(call view_session,liberty_func_tt,$(call VIEW_RAW_LIB,func,tt),$(call VIEW_MODEL_SDC,func) $(VIEW_LIB_FILES_tt),$(call VIEW_LIBERTY_ENV,func,tt),$(call VIEW_RAW_LIB,func,ss)))
$(eval $(call view_session,liberty_func_ff,$(call VIEW_RAW_LIB,func,ff),$(call VIEW_MODEL_SDC,func) $(VIEW_LIB_FILES_ff),$(call VIEW_LIBERTY_ENV,func,ff),$(call VIEW_RAW_LIB,func,tt)))
$(eval $(call view_session,liberty_shift_ss,$(call VIEW_RAW_LIB,shift,ss),$(call VIEW_MODEL_SDC,shift) $(VIEW_LIB_FILES_ss),$(call VIEW_LIBERTY_ENV,shift,ss),$(call VIEW_RAW_LIB,func,ff)))
$(eval $(call view_session,liberty_shift_tt,$(call VIEW_RAW_LIB,shift,tt),$(call VIEW_MODEL_SDC,shift) $(VIEW_LIB_FILES_tt),$(call VIEW_LIBERTY_ENV,shift,tt),$(call VIEW_RAW_LIB,shift,ss)))
$(eval $(call view_session,liberty_shift_ff,$(call VIEW_RAW_LIB,shift,ff),$(call VIEW_MODEL_SDC,shift) $(VIEW_LIB_FILES_ff),$(call VIEW_LIBERTY_ENV,shift,ff),$(call VIEW_RAW_LIB,shift,tt)))

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_RUN)/%.lib scripts/views.py
	$(VIEWS_TOOL) header $< $@ --comment '/*' --header "$(VIEW_HEADER)"

VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds _nofill.gds .v _nofill.v .spef .lef) \
	$(foreach mode,$(VIEW_MODES),$(call VIEW_SDC,$(mode))) \
	$(foreach model,$(VIEW_MODELS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(model).lib)

# Read-back check
# Each view is read back by the open tools, in a folder of its own, and held to the floorplan's pin
# sides, the supply layer and the obstructions, the ports of the netlist, the arcs of every port and
# the clocks of each mode. VIEWS_SIGNOFF_CONFIG may name the sign-off configuration, and each mode's
# flattened SDC must then hold every command of the SDC files that it lists for the mode.
CHECK_VIEWS = python3 scripts/check_views.py --top $(DESIGN_TOP) --modes $(VIEW_MODES) \
	--tech-lef $(TECH_LEF_FILE) --lib $(LAYOUT_SLOW_LIB_FILES) $(MACRO_LIB_FILES) --fill-cells $(FILL_CELLS)
check_views = $(CHECK_VIEWS) --corners $(2) --work $(VIEWS_RUN)/$(3) $(4) $(1)
VIEWS_SIGNOFF_CONFIG ?=
VIEWS_CHECK_OPTIONS = --keepout-from $(VIEWS_FROM)/final.def \
	$(if $(VIEWS_SIGNOFF_CONFIG),--signoff-config $(VIEWS_SIGNOFF_CONFIG))

.PHONY: views check-views check-views-case views-commit
views: $(VIEW_FILES) ## hand-off views of the routed block: GDS, netlist, SPEF, SDC, LEF, Liberty
	$(call check_views,$(VIEWS_DIR),$(VIEW_CORNERS),check,$(VIEWS_CHECK_OPTIONS))

check-views: ## check the hand-off views without building them
	$(call check_views,$(VIEWS_DIR),$(VIEW_CORNERS),check,$(VIEWS_CHECK_OPTIONS))

# The bad set is a small block with one pin off its edge, one port without arcs, one port missing from
# a model, a mode without its clock and a functional SDC without the bound that its sign-off
# configuration adds. The check must refuse exactly those. Its layouts are drawn by the case's own
# script, into the run folder.
VIEWS_CASE := tests/cases/bad_views
VIEWS_CASE_RUN := $(VIEWS_RUN)/case
check-views-case: ## the views check fails on tests/cases/bad_views
	@rm -rf $(VIEWS_CASE_RUN) && mkdir -p $(VIEWS_CASE_RUN)
	@cp $(VIEWS_CASE)/lancelet* $(VIEWS_CASE_RUN)/
	@python3 $(VIEWS_CASE)/draw_gds.py $(VIEWS_CASE_RUN)
	@$(call check_views,$(VIEWS_CASE_RUN),tt,case_check,--signoff-config $(VIEWS_CASE)/signoff.toml) \
		> $(VIEWS_RUN)/case.log; status=$$?; \
	if [ $$status -ne 1 ]; then cat $(VIEWS_RUN)/case.log; echo "bad views not refused (exit $$status)"; exit 1; fi; \
	if ! grep '^FAIL' $(VIEWS_RUN)/case.log | diff $(VIEWS_CASE)/expected.txt -; then \
		echo "bad views refused for another reason"; exit 1; fi; \
	echo "bad views refused as expected"

# Committed copies
# The abstract and the functional models at SS, TT and FF are committed, and sign-off holds each to the
# one just rebuilt from the layout. The release 1.0 layout's copies stand in views/1.0, release 1.1's in
# views/1.1 (make eco1-views-commit) and the shipped layout's in views/ (make eco2-views-commit).
COMMITTED_VIEWS := $(DESIGN_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_func_$(corner).lib)
VIEWS_COMMIT_DIR ?= views/1.0
views-commit: views $(SCHEDULE_TABLE) ## copy the abstract, the functional timing models and the routed schedule into views/1.0
	@mkdir -p $(VIEWS_COMMIT_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(VIEWS_COMMIT_DIR)/
	cp $(SCHEDULE_TABLE) $(VIEWS_COMMIT_DIR)/
