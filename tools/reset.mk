# Four-state reset check in the simulator, on the RTL, the synthesized netlist and the routed netlist

RESET_DIR := build/reset_check
RESET_BENCH := tests/reset/reset_tb.sv
RESET_NETLIST := $(BUILD_DIR)/synth/$(DESIGN).v
RESET_SIM = $(SIM_RUN) --timescale 1ns/1ps -nospecify --top reset_tb --seed 1
RESET_KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog
RESET_MACROS = $(RESET_KIT_VERILOG)/fakeram7_256x32.v $(RESET_KIT_VERILOG)/fakeram_256x64.v
RESET_RVT_CELLS = $(sort $(wildcard $(RESET_KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_*.v))

# The kit models only the RVT cells. The other Vts have the same functions, so their models are
# run-time copies with the cell suffix changed. The routed netlist may hold SLVT cells from repair.
RESET_OTHER_VTS = $(filter-out RVT,$(LAYOUT_VT_LIST))
RESET_OTHER_CELLS = $(foreach vt,$(RESET_OTHER_VTS),$(subst _RVT_,_$(vt)_,$(addprefix $(RESET_DIR)/cells/,$(notdir $(RESET_RVT_CELLS)))))
RESET_ROUTED_NETLIST = $(PNR_RESULTS)/final.v

# $(1): run name, $(2): design sources. Only a clean exit with the bench's pass line passes.
define reset_run
	@mkdir -p $(RESET_DIR)
	@$(RESET_SIM) $(RESET_BENCH) $(2) > $(RESET_DIR)/$(1).log 2>&1; status=$$?; \
	grep 'RESET CHECK' $(RESET_DIR)/$(1).log; \
	if [ $$status -eq 0 ] && grep -q '^RESET CHECK PASS' $(RESET_DIR)/$(1).log; then \
		echo "$(1): every output known after reset"; \
	else \
		echo "$(1): reset check failed (exit $$status), log in $(RESET_DIR)/$(1).log" >&2; exit 1; \
	fi
endef

.PHONY: check-reset check-reset-rtl check-reset-netlist check-reset-routed check-reset-case reset-cell-models

reset-cell-models:
	$(call require_tool,$(SIM_TOOL))
	@test -n "$(RESET_RVT_CELLS)" || { echo "no cell models in $(RESET_KIT_VERILOG)/stdcell" >&2; exit 1; }
	@mkdir -p $(RESET_DIR)/cells
	@for vt in $(RESET_OTHER_VTS); do \
		tag=$$(echo $$vt | sed 's/VT$$//'); \
		for model in $(RESET_RVT_CELLS); do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$tag/g" $$model > $(RESET_DIR)/cells/$$(basename $$model | sed "s/_RVT_/_$${vt}_/"); \
		done; \
	done

check-reset-rtl: ## outputs known after all three resets, RTL in four states
	$(call require_tool,$(SIM_TOOL))
	@test -n "$(RTL_FILES)" || { echo "no RTL sources found" >&2; exit 1; }
	$(call reset_run,rtl,$(RTL_FILES) $(RESET_MACROS) $(RESET_RVT_CELLS))

check-reset-netlist: reset-cell-models ## as check-reset-rtl, on the synthesized netlist with the kit's cell models
	@test -f $(RESET_NETLIST) || { echo "no netlist at $(RESET_NETLIST), run make synth first" >&2; exit 1; }
	$(call reset_run,netlist,$(RESET_NETLIST) $(RESET_MACROS) $(RESET_RVT_CELLS) $(RESET_OTHER_CELLS))

check-reset-routed: reset-cell-models ## as check-reset-rtl, on the routed netlist with the kit's cell models
	@test -f $(RESET_ROUTED_NETLIST) || { echo "no netlist at $(RESET_ROUTED_NETLIST), run make route first" >&2; exit 1; }
	$(call reset_run,routed,$(RESET_ROUTED_NETLIST) $(RESET_MACROS) $(RESET_RVT_CELLS) $(RESET_OTHER_CELLS))

check-reset: check-reset-rtl $(if $(wildcard $(RESET_NETLIST)),check-reset-netlist) ## reset check on the RTL, and on the netlist when one exists
	@test -f $(RESET_NETLIST) || echo "netlist: not checked, no netlist at $(RESET_NETLIST)"

# A copy of the RTL whose bias loop words lose their reset must fail the check on those words.
RESET_CASE_DIR := $(RESET_DIR)/case
RESET_CASE_FILE := lancelet_bias.sv
RESET_CASE_LINE := word <= {3{16'h8000}};

check-reset-case: ## the reset check fails on an RTL copy with one reset removed
	$(call require_tool,$(SIM_TOOL))
	python3 tests/reset/drop_reset.py --out $(RESET_CASE_DIR) --file $(RESET_CASE_FILE) \
		--line "$(RESET_CASE_LINE)" $(RTL_FILES)
	@$(RESET_SIM) $(RESET_BENCH) -f $(RESET_CASE_DIR)/files.f $(RESET_MACROS) $(RESET_RVT_CELLS) \
		> $(RESET_DIR)/case.log 2>&1; status=$$?; \
	grep 'RESET CHECK' $(RESET_DIR)/case.log; \
	if [ $$status -ne 0 ] && grep -q 'RESET CHECK FAIL' $(RESET_DIR)/case.log \
		&& grep -q '^RESET CHECK: bias_word0 is' $(RESET_DIR)/case.log; then \
		echo "bias words without reset refused as expected"; \
	else \
		echo "bias words without reset not refused (exit $$status), log in $(RESET_DIR)/case.log" >&2; exit 1; \
	fi
