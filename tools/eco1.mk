# eqcheck jobs and simulator runs of the first ECO
#
# The ECO's routed netlist is proved equal to the synthesis of the patched RTL register by register, since
# the ECO keeps every register's name, and its folded copy is proved equal to the netlist itself as for
# the release. Both jobs hold scan_en at 0 and leave the scan outputs off both sides. A third job compares
# the release's synthesis with the patched one and lists the registers whose next state the patch changes.

ECO1_EQUIV := $(ECO1_DIR)/equiv
ECO1_EQUIV_KEYS := "registers: paired" "constants: {scan_en: 0}"

$(ECO1_EQUIV)/synth.v: $(ECO1_SYNTH_NETLIST) tests/equiv/edit_netlist.py
	@mkdir -p $(@D)
	$(EDIT_NETLIST) $< $@ $(addprefix --drop-output ,$(SCAN_OUTPUTS))

$(ECO1_EQUIV)/release_synth.v: $(SYNTH_NETLIST) tests/equiv/edit_netlist.py
	@mkdir -p $(@D)
	$(EDIT_NETLIST) $< $@ $(addprefix --drop-output ,$(SCAN_OUTPUTS))

$(ECO1_EQUIV)/final_netlist.v: $(ECO1_REPORTS)/final_summary.rpt tests/equiv/edit_netlist.py
	@mkdir -p $(@D)
	$(EDIT_NETLIST) $(ECO1_RESULTS)/final.v $@ $(addprefix --drop-output ,$(SCAN_OUTPUTS))

$(ECO1_EQUIV)/final_folded.v: $(ECO1_EQUIV)/final_netlist.v
	$(EDIT_NETLIST) $< $@ --fold-copies GCLK

# Bad case: the ECO's netlist with the D of a new register inverted
ECO1_CASE_FLOP := u_bias.bias_written[1]
$(ECO1_EQUIV)/final_case.v: $(ECO1_EQUIV)/final_folded.v
	$(EDIT_NETLIST) $< $@ --invert-d '$(ECO1_CASE_FLOP)'

# $(1) job, $(2) golden, $(3) candidate, $(4) keys of its own
define eco1_job
	@printf '%s\n' \
		"input_paths:" \
		"  - ['equiv/$(2)']" \
		"  - ['equiv/$(3)']" \
		"verilog_design1_top: '$(DESIGN_TOP)'" \
		"verilog_design2_top: '$(DESIGN_TOP)'" \
		"liberty_files: $(call quoted_list,$(PNR_LIB_FILES))" \
		$(4) \
		"clock: ['clk_core', 'clk_mon', 'clk_ring']" \
		"control_rule: off" \
		"report_json: 'equiv/$(1).json'" \
		"log_file: 'equiv/$(1).log'" \
		"threads: $(EQUIV_FINAL_THREADS)" \
		"budget_wall_s: 1800" > $(ECO1_EQUIV)/$(1).job
endef

# eqcheck runs in the real build folder, with its inputs one level down.
eco1_run = (cd $(realpath $(ECO1_DIR)) && $(EQUIV_RUN) equiv/$(1).job > equiv/$(1).out 2>&1)

.PHONY: eco1-equiv eco1-equiv-case eco1-compare
eco1-equiv: $(ECO1_EQUIV)/synth.v $(ECO1_EQUIV)/final_folded.v ## prove the first ECO's netlist equal to the patched synthesis
	$(call require_tool,$(EQUIV_TOOL))
	$(call eco1_job,synth_final,synth.v,final_folded.v,$(ECO1_EQUIV_KEYS))
	$(call eco1_run,synth_final) || { tail -n 5 $(ECO1_EQUIV)/synth_final.out; exit 1; }
	@tail -n 1 $(ECO1_EQUIV)/synth_final.out
	$(call eco1_job,final_gates,final_folded.v,final_netlist.v,"mode: replace" "constants: {scan_en: 0}")
	$(call eco1_run,final_gates) || { tail -n 5 $(ECO1_EQUIV)/final_gates.out; exit 1; }
	@tail -n 1 $(ECO1_EQUIV)/final_gates.out

eco1-equiv-case: $(ECO1_EQUIV)/synth.v $(ECO1_EQUIV)/final_case.v ## the ECO's proof refuses its netlist with one new register's D inverted
	$(call require_tool,$(EQUIV_TOOL))
	$(call eco1_job,synth_case,synth.v,final_case.v,$(ECO1_EQUIV_KEYS))
	@$(call eco1_run,synth_case); status=$$?; tail -n 1 $(ECO1_EQUIV)/synth_case.out; \
	if [ $$status -eq 1 ]; then echo "ECO netlist with $(ECO1_CASE_FLOP) inverted refused as expected"; \
	else echo "ECO netlist with $(ECO1_CASE_FLOP) inverted not refused (exit $$status)" >&2; exit 1; fi

# The patch against the release: every register whose next state differs, and the registers that only
# the patched RTL has. The job cannot pass, so its list is the result.
eco1-compare: $(ECO1_EQUIV)/synth.v $(ECO1_EQUIV)/release_synth.v ## list the registers that the first ECO's patch changes
	$(call require_tool,$(EQUIV_TOOL))
	$(call eco1_job,compare,synth.v,release_synth.v,$(ECO1_EQUIV_KEYS))
	@$(call eco1_run,compare); status=$$?; \
	test $$status -eq 1 -o $$status -eq 2 || { tail -n 5 $(ECO1_EQUIV)/compare.out; exit 1; }
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1]))["diagnosis"]; \
		print(report["failing_found"], "points differ,", len(report["failing"]), "listed:"); \
		print("\n".join(["differ " + point["golden"] for point in report["failing"]] + \
		["new " + item["register"] for item in report["unmatched"]]))' $(ECO1_EQUIV)/compare.json > $(ECO1_EQUIV)/compare.txt
	@grep -m 1 "diagnosis: points that differ" $(ECO1_EQUIV)/compare.out | sed 's/.*diagnosis: //'
	@head -n 1 $(ECO1_EQUIV)/compare.txt

# The first ECO's bench must refuse a monitor end that takes queued requests faster than its link states:
# the pointer spacing assertions of the patched RTL fire in the split run.
INTERVAL_CASE_DIR := build/eco1/bench_interval_case

.PHONY: eco1-bench-interval-case
eco1-bench-interval-case: $(ECO1_DIR)/design.json ## split run of the patched RTL with a monitor end that pops every cycle, which must fail
	$(call require_tool,$(SIM_TOOL))
	@rm -rf $(INTERVAL_CASE_DIR) && mkdir -p $(INTERVAL_CASE_DIR)
	cp -r $(ECO1_SRC)/rtl $(INTERVAL_CASE_DIR)/rtl
	sed -i -f tests/cases/link/back_to_back_pops.sed $(INTERVAL_CASE_DIR)/rtl/lancelet_mon_regs.sv
	@! cmp -s $(ECO1_SRC)/rtl/lancelet_mon_regs.sv $(INTERVAL_CASE_DIR)/rtl/lancelet_mon_regs.sv \
		|| { echo "FAIL  the bad case changed nothing"; exit 1; }
	@$(SIM_RUN) --timescale 1ns/1ps --top lancelet_tb --seed 1 $(BENCH_SIM_START) \
		$(addprefix $(INTERVAL_CASE_DIR)/,$(RTL_FILES)) $(BENCH_MODELS) $(addprefix $(ECO1_SRC)/,$(BENCH_FILES)) +test=split \
		> $(INTERVAL_CASE_DIR)/split.log 2>&1; \
	if grep -q 'Scope: lancelet_tb.dut.u_link_mon.u_req_fifo.gen_rd_spacing' $(INTERVAL_CASE_DIR)/split.log; then \
		echo "PASS  the split run refuses the fast monitor end: $$(grep -m 1 -A 1 'ProcAssertFail' $(INTERVAL_CASE_DIR)/split.log | tr -s ' \n' ' ')"; \
	elif grep -q "BENCH PASS" $(INTERVAL_CASE_DIR)/split.log; then \
		echo "FAIL  the split run passed the fast monitor end"; exit 1; \
	else \
		echo "FAIL  the split run did not flag the pointer spacing, log in $(INTERVAL_CASE_DIR)/split.log"; exit 1; \
	fi

# The patched bench in the simulator, every run from a random start
.PHONY: eco1-bench-sim
eco1-bench-sim: $(ECO1_DIR)/design.json ## every run of the first ECO's bench on the patched RTL in the simulator
	@$(MAKE) --no-print-directory bench-sim RTL_FILES="$(addprefix $(ECO1_SRC)/,$(RTL_FILES))" \
		BENCH_FILES="$(addprefix $(ECO1_SRC)/,$(BENCH_FILES))" BENCH_SIM_DIR=$(ECO1_DIR)/bench_sim
