# Scan shift through every chain of the routed netlist in the simulator

ifeq ($(PNR_REPORTS),)
$(error tools/scan.mk must be included after flow/stages.mk, whose layout folders it reads)
endif

SCAN_DIR := build/scan
SCAN_NETLIST := $(PNR_RESULTS)/final.v
SCAN_CHAINS := $(PNR_REPORTS)/scan_chains.txt
SCAN_SCRIPT := tests/scan/scan_chains.py
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_THREADS := 4
SCAN_SIM = $(SIM_RUN) --timescale 1ns/1ps -nospecify --top scan_shift_tb --seed 1 \
	--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)
SCAN_MACROS := tests/models/fakeram7_256x32.v tests/models/fakeram_256x64.v
SCAN_KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog
SCAN_RVT_CELLS = $(sort $(wildcard $(SCAN_KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_*.v))
SCAN_VTS := LVT RVT SLVT
SCAN_CELLS = $(foreach vt,$(SCAN_VTS),$(subst _RVT_,_$(vt)_,$(addprefix $(SCAN_DIR)/cells/,$(notdir $(SCAN_RVT_CELLS)))))

# Run-time copies of the kit's cell models for each of its Vts, since the kit models only RVT and repair
# may take any Vt. The models have no delays, and the order of same-time events is left open, so a flop
# clocked through more buffers than its neighbour could take the neighbour's new bit. To rule that out,
# every scan flop output gets 10 ps, and a copy without it in each scan flop is refused.
.PHONY: scan-cell-models
scan-cell-models:
	$(call require_tool,$(SIM_TOOL))
	@test -n "$(SCAN_RVT_CELLS)" || { echo "no cell models in $(SCAN_KIT_VERILOG)/stdcell" >&2; exit 1; }
	@mkdir -p $(SCAN_DIR)/cells
	@for vt in $(SCAN_VTS); do \
		tag=$$(echo $$vt | sed 's/VT$$//'); \
		for model in $(SCAN_RVT_CELLS); do \
			copy=$(SCAN_DIR)/cells/$$(basename $$model | sed "s/_RVT_/_$${vt}_/"); \
			sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$tag/g" \
				-e '/^module SDFH/,/^endmodule/s/buf (QN, int_fwire_IQN);/buf #(0.01) (QN, int_fwire_IQN);/' \
				$$model > $$copy || exit 1; \
			test $$(grep -c '^module SDFH' $$copy) -eq $$(grep -c 'buf #(0.01) (QN' $$copy) \
				|| { echo "scan flop output delay not set in every scan flop of $$copy" >&2; exit 1; }; \
		done; \
	done

# $(1): run folder, $(2): netlist, $(3): chain report. The verdict judges the simulator's exit as well. It
# is kept in verdict.txt, and its exit status in status, for the targets to judge.
define scan_run
	@rm -rf $(1)
	python3 $(SCAN_SCRIPT) plan --netlist $(2) --chains $(3) --out $(1)
	@$(SCAN_SIM) -f $(1)/plan.f $(SCAN_BENCH) $(2) $(SCAN_MACROS) $(SCAN_CELLS) > $(1)/sim.log 2>&1; \
	python3 $(SCAN_SCRIPT) verdict --plan $(1)/plan.json --stream $(1)/stream.txt --sim-status $$? \
		--log $(1)/sim.log > $(1)/verdict.txt; echo $$? > $(1)/status; cat $(1)/verdict.txt
endef

.PHONY: check-scan-shift check-scan-shift-case
check-scan-shift: $(PNR_REPORTS)/final_summary.rpt scan-cell-models ## shift a pattern through every scan chain of the routed netlist
	$(call scan_run,$(SCAN_DIR)/routed,$(SCAN_NETLIST),$(SCAN_CHAINS))
	@test "$$(cat $(SCAN_DIR)/routed/status)" = 0

# Two neighbours of one chain swap scan inputs, so that the chain is one flop short. The case passes only
# if the check fails on that chain alone, with the pattern one flop early.
SCAN_CASE_DIR := $(SCAN_DIR)/case
SCAN_CASE_CHAIN := 9
SCAN_CASE_POSITION := 800

check-scan-shift-case: $(PNR_REPORTS)/final_summary.rpt scan-cell-models ## the scan shift check fails on a netlist copy with one chain broken
	@rm -rf $(SCAN_CASE_DIR)
	python3 $(SCAN_SCRIPT) break --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --chain $(SCAN_CASE_CHAIN) \
		--position $(SCAN_CASE_POSITION) --out $(SCAN_CASE_DIR)/broken.v
	$(call scan_run,$(SCAN_CASE_DIR)/run,$(SCAN_CASE_DIR)/broken.v,$(SCAN_CHAINS))
	@length=$$(awk '$$1 == "chain" && $$2 == $(SCAN_CASE_CHAIN) { print $$4 }' $(SCAN_CHAINS)); \
	chains=$$(grep -c '^chain' $(SCAN_CHAINS)); \
	verdict=$(SCAN_CASE_DIR)/run/verdict.txt; \
	if [ "$$(cat $(SCAN_CASE_DIR)/run/status)" = 1 ] \
		&& grep -Eq "^ *$(SCAN_CASE_CHAIN) .* FAIL .*pattern found after $$((length - 1)) flops" $$verdict \
		&& [ "$$(grep -Ec '^ *[0-9]+ .* PASS' $$verdict)" = $$((chains - 1)) ]; then \
		echo "broken chain $(SCAN_CASE_CHAIN) refused as expected"; \
	else \
		echo "broken chain $(SCAN_CASE_CHAIN) not refused as expected, verdict in $$verdict" >&2; exit 1; \
	fi
