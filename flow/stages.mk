# Layout stages, from the synthesized netlist to the routed layout and its GDS

PNR_DIR := $(BUILD_DIR)/pnr
PNR_RESULTS := $(PNR_DIR)/results
PNR_REPORTS := $(PNR_DIR)/reports
PNR_LOGS := $(PNR_DIR)/logs

# Placement and repair results depend on the thread count, so the layout always runs on eight.
PNR_THREADS := 8

# Kit and flow settings
PNR_TECH_LEF := $(TECH_LEF_FILE)
PNR_CELL_LEFS := $(call cell_lef_files,$(LAYOUT_VT_LIST))
PNR_MACRO_LEFS := $(MACRO_LEF_FILES)
PNR_LIB_FILES = $(LAYOUT_SLOW_LIB_FILES) $(MACRO_LIB_FILES)

# Settings of the layout tool beyond OpenROAD's commands, kept in tools/
PNR_HOOKS ?= $(wildcard tools/*_hooks.tcl)

MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLK_ROUTING_LAYER := M4
PLACE_DENSITY := 0.60

PNR_ENV = \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF="$(PNR_TECH_LEF)" \
	SC_LEF="$(PNR_CELL_LEFS)" \
	ADDITIONAL_LEFS="$(PNR_MACRO_LEFS)" \
	LIB_FILES="$(PNR_LIB_FILES)" \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	DESIGN_NAME=$(DESIGN_TOP) \
	SDC_FILE=$(FLOW_SDC) \
	PNR_HOOKS="$(PNR_HOOKS)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	PLACE_SITE=asap7sc7p5t \
	MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	TAP_CELL_NAME=TAPCELL_ASAP7_75t_$(FLOP_VT_TAG) \
	MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
	IO_PLACER_H=M4 \
	IO_PLACER_V=M5 \
	PLACE_DENSITY=$(PLACE_DENSITY) \
	RESULTS_DIR=$(PNR_RESULTS) \
	REPORTS_DIR=$(PNR_REPORTS)

PNR_COMMON_INPUTS = flow/setup.tcl flow/stages.mk tools/tools.mk $(SDC_FILES) $(PNR_HOOKS) \
	$(PNR_LIB_FILES) $(LAYOUT_LEF_FILES)
PNR_SETTINGS = $(PNR_VERSION) threads $(PNR_THREADS) $(PNR_ENV)

# One stage: its name, its script, the file it starts from, the file it leaves last and, from the clock
# tree on, the settings of its own. The stage is redone when the content of its inputs or settings changes.
define pnr_stage
$(PNR_RESULTS)/$(1).sha256: $(3) FORCE
	$$(call content_stamp,$(2) $(3) $$(PNR_COMMON_INPUTS),'$$(PNR_SETTINGS)$(if $(5), $(5))')

$(4): override THREADS := $(PNR_THREADS)
$(4): $(PNR_RESULTS)/$(1).sha256
	@mkdir -p $(PNR_REPORTS) $(PNR_LOGS)
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	$$(PNR_ENV) $(5) $$(PNR_RUN) $(2) > $(PNR_LOGS)/$(1).log 2>&1 || { tail -n 30 $(PNR_LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" >> $(PNR_LOGS)/runtimes.txt
endef

$(eval $(call pnr_stage,1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST),$(PNR_RESULTS)/1_floorplan.odb))
$(eval $(call pnr_stage,2_power,flow/power.tcl,$(PNR_RESULTS)/1_floorplan.odb,$(PNR_RESULTS)/2_power.odb))
$(eval $(call pnr_stage,3_taps,flow/taps.tcl,$(PNR_RESULTS)/2_power.odb,$(PNR_RESULTS)/3_taps.odb))
$(eval $(call pnr_stage,4_scan,flow/scan.tcl,$(PNR_RESULTS)/3_taps.odb,$(PNR_RESULTS)/4_scan.odb))
$(eval $(call pnr_stage,5_global_place,flow/place.tcl,$(PNR_RESULTS)/4_scan.odb,$(PNR_RESULTS)/5_global_place.odb))
$(eval $(call pnr_stage,6_repair,flow/repair.tcl,$(PNR_RESULTS)/5_global_place.odb,$(PNR_RESULTS)/6_repair.odb))
$(eval $(call pnr_stage,7_detail_place,flow/detail_place.tcl,$(PNR_RESULTS)/6_repair.odb,$(PNR_RESULTS)/7_detail_place.odb))
$(eval $(call pnr_stage,8_place_report,flow/report_place.tcl,$(PNR_RESULTS)/7_detail_place.odb,$(PNR_REPORTS)/place_summary.rpt))

# From the clock tree on, timing and repair see SS and FF together, each with the macros' typical view.
CLOCK_BUFFER_TAG := ASAP7_75t_$(FLOP_VT_TAG)
CTS_BUF_LIST := $(foreach size,4 6f 8 12f,BUFx$(size)_$(CLOCK_BUFFER_TAG))
CTS_ROOT_BUF := BUFx16f_$(CLOCK_BUFFER_TAG)
HOLD_SLACK_MARGIN := 5
ROUTING_LAYER_ADJUSTMENT := 0.15
# Each Vt in the rows needs fillers of its own implant.
FILL_CELLS := $(foreach vt,$(LAYOUT_VT_LIST),$(foreach size,FILLER FILLERxp5,$(size)_ASAP7_75t_$(call VT_TAG,$(vt))))

PNR_CORNER_ENV = \
	CORNERS="slow fast" \
	SLOW_LIB_FILES="$(LAYOUT_SLOW_LIB_FILES) $(MACRO_LIB_FILES)" \
	FAST_LIB_FILES="$(LAYOUT_FAST_LIB_FILES) $(MACRO_LIB_FILES)"
# The SRAM clock schedule is read by the tree stage and held to the routed arrivals by make check-clock-schedule.
CLOCK_SCHEDULE := flow/clock_schedule.csv
# Delay cells that may stand ahead of a macro's own clock buffer, besides the tree's buffers
MACRO_DELAY_CELLS := $(foreach cell,BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67,$(cell)_$(CLOCK_BUFFER_TAG))
PNR_CTS_ENV = $(PNR_CORNER_ENV) CTS_BUF_LIST="$(CTS_BUF_LIST)" CTS_ROOT_BUF=$(CTS_ROOT_BUF) CLOCK_SCHEDULE=$(CLOCK_SCHEDULE) \
	MACRO_DELAY_CELLS="$(MACRO_DELAY_CELLS)"
PNR_HOLD_ENV = $(PNR_CORNER_ENV) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN)
PNR_GLOBAL_ROUTE_ENV = $(PNR_HOLD_ENV) ROUTING_LAYER_ADJUSTMENT=$(ROUTING_LAYER_ADJUSTMENT)
PNR_FILL_ENV = $(PNR_CORNER_ENV) FILL_CELLS="$(FILL_CELLS)"
# The last misses on extracted wires are repaired to these margins, against the flow's 2 ps of
# difference from the sign-off extraction.
ECO_HOLD_MARGIN := 3
ECO_SETUP_MARGIN := 5
PNR_ECO_ENV = $(PNR_CORNER_ENV) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

$(eval $(call pnr_stage,9_cts,flow/cts.tcl,$(PNR_RESULTS)/7_detail_place.odb $(CLOCK_SCHEDULE),$(PNR_RESULTS)/9_cts.odb,$(PNR_CTS_ENV)))
$(eval $(call pnr_stage,10_setup_repair,flow/repair_setup.tcl,$(PNR_RESULTS)/9_cts.odb,$(PNR_RESULTS)/10_setup_repair.odb,$(PNR_CORNER_ENV)))
$(eval $(call pnr_stage,11_hold_repair,flow/repair_hold.tcl,$(PNR_RESULTS)/10_setup_repair.odb,$(PNR_RESULTS)/11_hold_repair.odb,$(PNR_HOLD_ENV)))
$(eval $(call pnr_stage,12_global_route,flow/global_route.tcl,$(PNR_RESULTS)/11_hold_repair.odb,$(PNR_RESULTS)/12_global_route.odb,$(PNR_GLOBAL_ROUTE_ENV)))
$(eval $(call pnr_stage,13_detail_route,flow/detail_route.tcl,$(PNR_RESULTS)/12_global_route.odb,$(PNR_RESULTS)/13_detail_route.odb,$(PNR_CORNER_ENV)))
$(eval $(call pnr_stage,14_eco,flow/eco.tcl,$(PNR_RESULTS)/13_detail_route.odb,$(PNR_RESULTS)/14_eco.odb,$(PNR_ECO_ENV)))
$(eval $(call pnr_stage,15_fill,flow/fill.tcl,$(PNR_RESULTS)/14_eco.odb,$(PNR_RESULTS)/15_fill.odb,$(PNR_FILL_ENV)))
$(eval $(call pnr_stage,16_final,flow/final.tcl,$(PNR_RESULTS)/15_fill.odb,$(PNR_REPORTS)/final_summary.rpt,$(PNR_FILL_ENV)))

# GDS
# KLayout finds the technology LEF through the .lyt, relative to the DEF's folder, so a run-time copy
# names every LEF by its full path.
PNR_LYT := $(PNR_DIR)/klayout/asap7.lyt
GDS_FILES := $(foreach vt,$(LAYOUT_VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call VT_TAG,$(vt))_220121a.gds)

$(PNR_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt flow/stages.mk
	@mkdir -p $(@D)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(LAYOUT_LEF_FILES),<lef-files>$(lef)</lef-files>)|' \
		-e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)/KLayout</base-path>|' $< > $@

$(PNR_RESULTS)/final.gds: $(PNR_REPORTS)/final_summary.rpt $(PNR_LYT) flow/merge_gds.py $(GDS_FILES)
	klayout -zz -rd tech=$(PNR_LYT) -rd def_file=$(PNR_RESULTS)/final.def -rd top=$(DESIGN_TOP) \
		-rd gds="$(GDS_FILES)" -rd allow_empty='fakeram.*' -rd out=$@ \
		-r flow/merge_gds.py > $(PNR_LOGS)/gds.log 2>&1 || { tail -n 20 $(PNR_LOGS)/gds.log; exit 1; }

.PHONY: cts route gds
cts: $(PNR_RESULTS)/9_cts.odb ## clock trees, with the SRAM clocks on the register trees
route: $(PNR_REPORTS)/final_summary.rpt ## repair, routing, fill and the final DEF and netlist
	@cat $(PNR_REPORTS)/final_summary.rpt
gds: $(PNR_RESULTS)/final.gds ## GDS of the routed layout merged with the cells' GDS

.PHONY: floorplan place place-report
floorplan: $(PNR_RESULTS)/3_taps.odb ## floorplan, power grid and taps
place: $(PNR_RESULTS)/7_detail_place.odb ## scan swap and stitching, placement, repair
place-report: $(PNR_REPORTS)/place_summary.rpt ## timing, area and congestion at placement
	@cat $(PNR_REPORTS)/place_summary.rpt

# Floorplan and scan rules on the placed DEF, and a bad case that the rules must refuse
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py $(addprefix --lef ,$(LAYOUT_LEF_FILES)) --flow flow/stages.mk

.PHONY: check-floorplan check-floorplan-case
check-floorplan: $(PNR_RESULTS)/7_detail_place.odb ## floorplan, pin, macro, band and scan rules on the placed layout
	$(CHECK_FLOORPLAN) --bands $(PNR_REPORTS)/bands.csv $(PNR_RESULTS)/7_detail_place.def

check-floorplan-case: ## the floorplan rules fail on tests/cases/bad_floorplan.def
	@$(CHECK_FLOORPLAN) --bands tests/cases/bad_floorplan_bands.csv tests/cases/bad_floorplan.def; status=$$?; \
	if [ $$status -eq 1 ]; then echo "bad floorplan refused as expected"; else echo "bad floorplan not refused (exit $$status)"; exit 1; fi

# Picture of the placed layout
.PHONY: picture
picture: $(PNR_REPORTS)/layout.png ## PNG of the placed layout

$(PNR_REPORTS)/layout.png: $(PNR_RESULTS)/7_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEF_FILES)" DEF_FILE=$(PNR_RESULTS)/7_detail_place.def IMAGE_FILE=$@ \
		openroad -no_init -exit flow/picture.tcl > $(PNR_LOGS)/picture.log 2>&1 || { tail -n 20 $(PNR_LOGS)/picture.log; exit 1; }

.PHONY: picture-routed
picture-routed: $(PNR_REPORTS)/routed.png ## PNG of the routed layout, 0.5 um a pixel

$(PNR_REPORTS)/routed.png: $(PNR_REPORTS)/final_summary.rpt flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEF_FILES)" DEF_FILE=$(PNR_RESULTS)/final.def IMAGE_FILE=$@ \
		IMAGE_RESOLUTION=0.5 openroad -no_init -exit flow/picture.tcl > $(PNR_LOGS)/picture_routed.log 2>&1 \
		|| { tail -n 20 $(PNR_LOGS)/picture_routed.log; exit 1; }
