# Hand-off views of the routed block

VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_RUN := $(VIEWS_DIR)/run
VIEWS_THREADS := 2
VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff
VIEWS_TOOL = python3 scripts/views.py

# Routed layout
# By default the views come from the final stage. VIEWS_FROM may name another folder that holds
# final.odb, final.spef, final.v and final.gds, for example a kept run.
VIEWS_FROM ?= $(PNR_RESULTS)
VIEWS_SOURCES = $(addprefix $(VIEWS_FROM)/final.,odb spef v gds)
ifeq ($(VIEWS_FROM),$(PNR_RESULTS))
VIEWS_LAYOUT = $(PNR_REPORTS)/final_summary.rpt $(PNR_RESULTS)/final.gds
else
VIEWS_LAYOUT = $(VIEWS_SOURCES)
endif

$(VIEWS_RUN)/layout.sha256: $(VIEWS_LAYOUT) FORCE
	$(call content_stamp,$(VIEWS_SOURCES),$(VIEWS_FROM))

# Layout, netlist and parasitics
$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(VIEWS_RUN)/layout.sha256
	cp $(VIEWS_FROM)/final.gds $@
$(VIEWS_DIR)/$(DESIGN_TOP).v: $(VIEWS_RUN)/layout.sha256
	cp $(VIEWS_FROM)/final.v $@
$(VIEWS_DIR)/$(DESIGN_TOP).spef: $(VIEWS_RUN)/layout.sha256
	cp $(VIEWS_FROM)/final.spef $@

# Constraints of each mode
# Every file of the project that a mode sources is put in its place. The sign-off command's procedures
# that count port budgets from the mean clock arrival stay a source line, so the receiving timer needs
# them installed too.
$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: constraints/%.sdc $(SDC_FILES) scripts/views.py
	@mkdir -p $(@D)
	$(VIEWS_TOOL) flatten $< $@

# The timing models are written from a copy without the boundary's driving cell, so that no arc of the
# clock ports carries that driver's delay. The top times its own drivers.
VIEW_SDC := $(VIEWS_RUN)/func_no_driver.sdc
$(VIEW_SDC): constraints/func.sdc $(SDC_FILES) scripts/views.py
	@mkdir -p $(@D)
	$(VIEWS_TOOL) flatten $< $@ --drop set_driving_cell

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
	$(4) VIEW_FILE=$$@ ODB_FILE=$$(VIEWS_FROM)/final.odb $$(PNR_RUN) flow/views.tcl > $$(VIEWS_RUN)/$(1).log 2>&1 \
		|| { tail -n 30 $$(VIEWS_RUN)/$(1).log; rm -f $$@; exit 1; }; \
	test -s $$@ || { echo "$(1) wrote no $$@"; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" >> $$(VIEWS_RUN)/runtimes.txt
endef

VIEW_LEF := $(VIEWS_DIR)/$(DESIGN_TOP).lef
VIEW_LIB = $(VIEWS_DIR)/$(DESIGN_TOP)_$(1).lib
VIEW_LIBERTY_ENV = VIEW=liberty DESIGN_NAME=$(DESIGN_TOP) LIBRARY_NAME=$(DESIGN_TOP)_$(1) \
	SDC_FILE=$(VIEW_SDC) SPEF_FILE=$(VIEWS_FROM)/final.spef LIB_FILES="$(VIEW_LIB_FILES_$(1))"

$(eval $(call view_session,lef,$(VIEW_LEF),,VIEW=lef,))
$(eval $(call view_session,liberty_ss,$(call VIEW_LIB,ss),$(VIEW_SDC) $(VIEW_LIB_FILES_ss),$(call VIEW_LIBERTY_ENV,ss),$(VIEW_LEF)))
$(eval $(call view_session,liberty_tt,$(call VIEW_LIB,tt),$(VIEW_SDC) $(VIEW_LIB_FILES_tt),$(call VIEW_LIBERTY_ENV,tt),$(call VIEW_LIB,ss)))
$(eval $(call view_session,liberty_ff,$(call VIEW_LIB,ff),$(VIEW_SDC) $(VIEW_LIB_FILES_ff),$(call VIEW_LIBERTY_ENV,ff),$(call VIEW_LIB,tt)))

VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .v .spef .lef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(call VIEW_LIB,$(corner)))

# Every view there and not empty, and every port of the netlist's top in the LEF and each Liberty file
check_views = $(VIEWS_TOOL) check $(1) --top $(DESIGN_TOP) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS)

.PHONY: views check-views check-views-case
views: $(VIEW_FILES) ## hand-off views of the routed block: GDS, netlist, SPEF, SDC, LEF, Liberty
	$(call check_views,$(VIEWS_DIR))

check-views: ## check the hand-off views without building them
	$(call check_views,$(VIEWS_DIR))

# The bad set has one Liberty file without one port, and the check must refuse exactly that.
VIEWS_CASE := tests/cases/bad_views
check-views-case: ## the views check fails on tests/cases/bad_views
	@mkdir -p $(VIEWS_RUN)
	@$(call check_views,$(VIEWS_CASE)) > $(VIEWS_RUN)/case.log; status=$$?; \
	if [ $$status -ne 1 ]; then cat $(VIEWS_RUN)/case.log; echo "bad views not refused (exit $$status)"; exit 1; fi; \
	if ! grep '^FAIL' $(VIEWS_RUN)/case.log | diff $(VIEWS_CASE)/expected.txt -; then \
		echo "bad views refused for another reason"; exit 1; fi; \
	echo "bad views refused as expected"
