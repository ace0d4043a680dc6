# Measurements of the routed layout beyond the sign-off command, and their checks

# The final stage's files by default. Another routed run is measured by pointing these elsewhere.
MEASURE_FROM ?= $(PNR_REPORTS)/final_summary.rpt
MEASURE_RESULTS ?= $(PNR_RESULTS)
MEASURE_REPORTS ?= $(PNR_REPORTS)
MEASURE_LOGS ?= $(PNR_LOGS)
MEASURE_THREADS := 2

# Views of each corner, with every Vt that the layout may place
MEASURE_CORNERS := slow fast typical
MEASURE_LIBS_slow = $(LAYOUT_SLOW_LIB_FILES) $(MACRO_LIB_FILES)
MEASURE_LIBS_fast = $(LAYOUT_FAST_LIB_FILES) $(MACRO_LIB_FILES)
MEASURE_LIBS_typical = $(call corner_lib_files,TT,$(LAYOUT_VT_LIST)) $(MACRO_LIB_FILES)

MEASURE_CELLS := $(MEASURE_REPORTS)/final_cells.csv
MEASURE_CORE := $(MEASURE_REPORTS)/final_core.csv
MEASURE_ARRIVALS := $(foreach corner,$(MEASURE_CORNERS),$(MEASURE_REPORTS)/final_arrivals_$(corner).csv)
MEASURE_INPUTS = $(MEASURE_FROM) flow/measure.tcl flow/setup.tcl

# One session at a time
# Each session holds the whole routed design, so the corners follow one another even under make -j.
$(MEASURE_CELLS) $(MEASURE_CORE) $(MEASURE_ARRIVALS): override THREADS := $(MEASURE_THREADS)

$(MEASURE_CELLS) $(MEASURE_CORE) &: $(MEASURE_INPUTS)
	@mkdir -p $(MEASURE_REPORTS) $(MEASURE_LOGS)
	@echo "measure cells and core"
	@start=$$(date +%s); \
	$(PNR_ENV) RESULTS_DIR=$(MEASURE_RESULTS) REPORTS_DIR=$(MEASURE_REPORTS) \
		$(PNR_RUN) flow/measure.tcl > $(MEASURE_LOGS)/measure_cells.log 2>&1 \
		|| { tail -n 30 $(MEASURE_LOGS)/measure_cells.log; exit 1; }; \
	echo "measure_cells: $$(( $$(date +%s) - start )) s" >> $(MEASURE_LOGS)/runtimes.txt

$(MEASURE_REPORTS)/final_arrivals_%.csv: $(MEASURE_INPUTS) $(SDC_FILES) $(PNR_HOOKS)
	@mkdir -p $(MEASURE_REPORTS) $(MEASURE_LOGS)
	@test -n "$(MEASURE_LIBS_$*)" || { echo "no libraries for corner $*" >&2; exit 1; }
	@echo "measure clock arrivals at $*"
	@start=$$(date +%s); \
	$(PNR_ENV) LIB_FILES="$(MEASURE_LIBS_$*)" MEASURE_CORNER=$* \
		RESULTS_DIR=$(MEASURE_RESULTS) REPORTS_DIR=$(MEASURE_REPORTS) \
		$(PNR_RUN) flow/measure.tcl > $(MEASURE_LOGS)/measure_$*.log 2>&1 \
		|| { tail -n 30 $(MEASURE_LOGS)/measure_$*.log; exit 1; }; \
	echo "measure_$*: $$(( $$(date +%s) - start )) s" >> $(MEASURE_LOGS)/runtimes.txt

$(MEASURE_REPORTS)/final_arrivals_slow.csv: | $(MEASURE_CELLS)
$(MEASURE_REPORTS)/final_arrivals_fast.csv: | $(MEASURE_REPORTS)/final_arrivals_slow.csv
$(MEASURE_REPORTS)/final_arrivals_typical.csv: | $(MEASURE_REPORTS)/final_arrivals_fast.csv

.PHONY: measure
measure: $(MEASURE_CELLS) $(MEASURE_CORE) $(MEASURE_ARRIVALS) ## clock arrivals at SS, FF and TT, cells and core of the routed layout

# Checks
# The schedule is written by hand, one row per SRAM, and can be pointed elsewhere for a trial.
CLOCK_SCHEDULE ?= flow/clock_schedule.csv
CHECK_CELLS = python3 scripts/check_cells.py $(addprefix --lef ,$(LAYOUT_LEF_FILES))
CHECK_CLOCKS = python3 scripts/check_clocks.py

.PHONY: check-clock-tree check-clock-schedule check-cells
check-clock-tree: $(MEASURE_ARRIVALS) ## clk_core insertion and skew of the routed layout against the plan
	$(CHECK_CLOCKS) tree $(foreach corner,$(MEASURE_CORNERS),--arrivals $(corner)=$(MEASURE_REPORTS)/final_arrivals_$(corner).csv)

# A routed SRAM clock arrival fails beyond 15 ps of its written offset at SS, and is reported from 10 ps
# on. On trial-11, routing alone moved the offsets by -5.1 to +4.5 ps from the tree stage's estimate.
SCHEDULE_ARRIVALS := $(filter %_slow.csv %_fast.csv,$(MEASURE_ARRIVALS))
SCHEDULE_LIMITS := --tolerance 15 --warn-above 10 --offset-limit 100
check-clock-schedule: $(SCHEDULE_ARRIVALS) ## routed SRAM clock arrivals against the written schedule
	$(CHECK_CLOCKS) schedule --schedule $(CLOCK_SCHEDULE) $(SCHEDULE_LIMITS) \
		$(foreach corner,slow fast,--arrivals $(corner)=$(MEASURE_REPORTS)/final_arrivals_$(corner).csv)

# The schedule with its routed arrivals at SS and FF, for the hand-off
SCHEDULE_TABLE := $(MEASURE_REPORTS)/clock_schedule_routed.csv
SCHEDULE_TABLE_RUN = python3 scripts/schedule_table.py

$(SCHEDULE_TABLE): $(SCHEDULE_ARRIVALS) $(CLOCK_SCHEDULE) scripts/schedule_table.py scripts/check_clocks.py
	$(SCHEDULE_TABLE_RUN) --schedule $(CLOCK_SCHEDULE) --out $@ \
		$(foreach corner,slow fast,--arrivals $(corner)=$(MEASURE_REPORTS)/final_arrivals_$(corner).csv)

.PHONY: schedule-table
schedule-table: $(SCHEDULE_TABLE) ## the SRAM clock schedule with its routed arrivals at SS and FF

check-cells: $(MEASURE_CELLS) $(MEASURE_CORE) ## SLVT share, hold buffer area and utilization of the routed layout
	$(CHECK_CELLS) --cells $(MEASURE_CELLS) --core $(MEASURE_CORE)

# Bad cases
# Each case swaps one file of a passing set for a bad one. It passes only when the check exits with the
# expected status and names the rule that the file breaks, so a case that fails for another reason is caught.
define expect_refusal
	@output=$$($(1) 2>&1); status=$$?; \
	if [ $$status -eq $(2) ] && printf '%s\n' "$$output" | grep -q '^$(3)'; then \
		echo "$(4) refused as expected ($(3))"; \
	else \
		printf '%s\n' "$$output"; echo "$(4) not refused as expected (exit $$status, looked for '$(3)')"; exit 1; \
	fi
endef

define expect_pass
	@output=$$($(1) 2>&1) || { printf '%s\n' "$$output"; echo "$(2) refused"; exit 1; }
	@echo "$(2) passes"
endef

CLOCK_CASES := tests/cases/clocks
tree_case = $(CHECK_CLOCKS) tree --arrivals slow=$(CLOCK_CASES)/$(1) --arrivals fast=$(CLOCK_CASES)/$(2) \
	--arrivals typical=$(CLOCK_CASES)/$(3)
schedule_case = $(CHECK_CLOCKS) schedule --schedule $(CLOCK_CASES)/$(1) $(SCHEDULE_LIMITS) \
	--arrivals slow=$(CLOCK_CASES)/$(2) --arrivals fast=$(CLOCK_CASES)/$(3)
table_case = $(SCHEDULE_TABLE_RUN) --schedule $(CLOCK_CASES)/$(1) --out /dev/null \
	--arrivals slow=$(CLOCK_CASES)/$(2) --arrivals fast=$(CLOCK_CASES)/$(3)

# A passing set that must still print a warning
define expect_warning
	@output=$$($(1) 2>&1); status=$$?; \
	if [ $$status -eq 0 ] && printf '%s\n' "$$output" | grep -q '^$(2)'; then \
		echo "$(3) passes with a warning ($(2))"; \
	else \
		printf '%s\n' "$$output"; echo "$(3) not warned as expected (exit $$status, looked for '$(2)')"; exit 1; \
	fi
endef

.PHONY: check-clock-tree-case check-clock-schedule-case check-cells-case
check-clock-tree-case: ## the clock tree check refuses each bad case of tests/cases/clocks
	$(call expect_pass,$(call tree_case,slow.csv,fast.csv,typical.csv),good clock arrivals)
	$(call expect_refusal,$(call tree_case,late_insertion.csv,fast.csv,typical.csv),1,FAIL insertion,late insertion at SS)
	$(call expect_refusal,$(call tree_case,slow.csv,early_port.csv,typical.csv),1,FAIL port-registers,early port register at FF)
	$(call expect_refusal,$(call tree_case,slow.csv,fast.csv,wide_spread.csv),1,FAIL register-spread,wide register spread at TT)
	$(call expect_refusal,$(call tree_case,unclocked_macro.csv,fast.csv,typical.csv),1,FAIL macro-clocks,unclocked macro)
	$(call expect_refusal,$(call tree_case,slow.csv,slow.csv,typical.csv),2,ERROR,arrivals of the wrong corner)
	$(call expect_refusal,$(call tree_case,truncated.csv,fast.csv,typical.csv),2,ERROR,truncated arrivals)

check-clock-schedule-case: ## the SRAM schedule check refuses each bad case of tests/cases/clocks
	$(call expect_pass,$(call schedule_case,schedule.csv,slow.csv,fast.csv),good schedule)
	$(call expect_pass,$(call schedule_case,schedule.csv,slow.csv,late_macro_fast.csv),macro 13 ps off its offset at FF within the bound)
	$(call expect_warning,$(call schedule_case,schedule.csv,drifting_macro_slow.csv,fast.csv),WARN schedule-tracking,macro 12 ps off its offset at SS)
	$(call expect_refusal,$(call schedule_case,schedule.csv,late_macro_slow.csv,fast.csv),1,FAIL schedule-tracking,macro beyond 15 ps of its offset at SS)
	$(call expect_refusal,$(call schedule_case,schedule.csv,unclocked_macro.csv,fast.csv),1,FAIL schedule-tracking,unclocked macro)
	$(call expect_refusal,$(call schedule_case,schedule.csv,slow.csv,far_macro_fast.csv),1,FAIL schedule-bound,macro beyond 100 ps at FF)
	$(call expect_refusal,$(call schedule_case,schedule_missing.csv,slow.csv,fast.csv),1,FAIL schedule-rows,schedule without one macro)
	$(call expect_refusal,$(call schedule_case,schedule_stranger.csv,slow.csv,fast.csv),1,FAIL schedule-rows,schedule naming a register)
	$(call expect_refusal,$(call schedule_case,schedule_far.csv,far_macro.csv,fast.csv),1,FAIL schedule-offsets,offset beyond 100 ps)
	$(call expect_refusal,$(call schedule_case,schedule_unparsed.csv,slow.csv,fast.csv),2,ERROR,unparsed schedule row)
	$(call expect_refusal,$(call schedule_case,schedule_two_corners.csv,slow.csv,fast.csv),2,ERROR,schedule with an offset for each corner)
	$(call expect_pass,$(call table_case,schedule.csv,slow.csv,fast.csv),schedule table)
	$(call expect_refusal,$(call table_case,schedule_stranger.csv,slow.csv,fast.csv),2,ERROR,schedule table naming a register)
	$(call expect_refusal,$(call table_case,schedule.csv,truncated.csv,fast.csv),2,ERROR,schedule table from truncated arrivals)

CELL_CASES := tests/cases/cells
cells_case = $(CHECK_CELLS) --cells $(CELL_CASES)/$(1) --core $(CELL_CASES)/$(2)

check-cells-case: ## the cell check refuses each bad case of tests/cases/cells
	$(call expect_pass,$(call cells_case,cells.csv,core.csv),good cells)
	$(call expect_refusal,$(call cells_case,slvt_cells.csv,core.csv),1,FAIL slvt-share,SLVT above 25%)
	$(call expect_refusal,$(call cells_case,hold_cells.csv,core.csv),1,FAIL hold-buffers,hold buffers above 7%)
	$(call expect_refusal,$(call cells_case,cells.csv,wide_core.csv),1,FAIL utilization,core too large)
	$(call expect_refusal,$(call cells_case,cells.csv,no_keepout.csv),1,FAIL utilization,core without keep-out)
	$(call expect_refusal,$(call cells_case,unknown_cells.csv,core.csv),2,ERROR,master in no LEF)
