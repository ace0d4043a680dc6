# eqcheck jobs and simulator runs of the second ECO
#
# As for the first ECO, the routed netlist is proved equal to the synthesis of the patched RTL register by
# register, and its folded copy equal to the netlist itself, with scan_en at 0 and the scan outputs left
# out. The comparison job takes release 1.1's synthesis against the patched one.
#
# Registers keep their release names in the layout, and about 1,200 of them, nearly all in the links'
# FIFOs and handshakes, end in another suffix in the patched synthesis.
# Paired by behaviour, the proof passes, but a difference then ends as no answer (exit 2). The
# register-by-register job therefore reads a copy of the folded netlist with the patched synthesis's
# names, and the second job proves that copy equal to the routed netlist with registers free.

ECO2_EQUIV := $(ECO2_DIR)/equiv

$(ECO2_EQUIV)/synth.v: $(ECO2_SYNTH_NETLIST) tests/equiv/edit_netlist.py
	@mkdir -p $(@D)
	$(EDIT_NETLIST) $< $@ $(addprefix --drop-output ,$(SCAN_OUTPUTS))

$(ECO2_EQUIV)/release_synth.v: $(ECO1_SYNTH_NETLIST) tests/equiv/edit_netlist.py
	@mkdir -p $(@D)
	$(EDIT_NETLIST) $< $@ $(addprefix --drop-output ,$(SCAN_OUTPUTS))

$(ECO2_EQUIV)/final_netlist.v: $(ECO2_REPORTS)/final_summary.rpt tests/equiv/edit_netlist.py
	@mkdir -p $(@D)
	$(EDIT_NETLIST) $(ECO2_RESULTS)/final.v $@ $(addprefix --drop-output ,$(SCAN_OUTPUTS))

$(ECO2_EQUIV)/final_folded.v: $(ECO2_EQUIV)/final_netlist.v
	$(EDIT_NETLIST) $< $@ --fold-copies GCLK

$(ECO2_EQUIV)/final_named.v: $(ECO2_EQUIV)/final_folded.v $(ECO2_EQUIV)/synth.v
	$(EDIT_NETLIST) $< $@ --names-from $(ECO2_EQUIV)/synth.v

# Bad case: the ECO's netlist with the D of a new register inverted
ECO2_CASE_FLOP := u_link_mon.far_joint_q[2]
$(ECO2_EQUIV)/final_case.v: $(ECO2_EQUIV)/final_named.v
	$(EDIT_NETLIST) $< $@ --invert-d '$(ECO2_CASE_FLOP)'

# $(1) job, $(2) golden, $(3) candidate, $(4) keys of its own
define eco2_job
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
		"budget_wall_s: 1800" > $(ECO2_EQUIV)/$(1).job
endef

eco2_run = (cd $(realpath $(ECO2_DIR)) && $(EQUIV_RUN) equiv/$(1).job > equiv/$(1).out 2>&1)

.PHONY: eco2-equiv eco2-equiv-case eco2-compare
eco2-equiv: $(ECO2_EQUIV)/synth.v $(ECO2_EQUIV)/final_named.v ## prove the second ECO's netlist equal to the patched synthesis
	$(call require_tool,$(EQUIV_TOOL))
	$(call eco2_job,synth_final,synth.v,final_named.v,$(ECO1_EQUIV_KEYS))
	$(call eco2_run,synth_final) || { tail -n 5 $(ECO2_EQUIV)/synth_final.out; exit 1; }
	@tail -n 1 $(ECO2_EQUIV)/synth_final.out
	$(call eco2_job,final_gates,final_named.v,final_netlist.v,"mode: replace" "constants: {scan_en: 0}")
	$(call eco2_run,final_gates) || { tail -n 5 $(ECO2_EQUIV)/final_gates.out; exit 1; }
	@tail -n 1 $(ECO2_EQUIV)/final_gates.out

eco2-equiv-case: $(ECO2_EQUIV)/synth.v $(ECO2_EQUIV)/final_case.v ## the second ECO's proof refuses its netlist with one new register's D inverted
	$(call require_tool,$(EQUIV_TOOL))
	$(call eco2_job,synth_case,synth.v,final_case.v,$(ECO1_EQUIV_KEYS))
	@$(call eco2_run,synth_case); status=$$?; tail -n 1 $(ECO2_EQUIV)/synth_case.out; \
	if [ $$status -eq 1 ]; then echo "ECO netlist with $(ECO2_CASE_FLOP) inverted refused as expected"; \
	else echo "ECO netlist with $(ECO2_CASE_FLOP) inverted not refused (exit $$status)" >&2; exit 1; fi

# The patch against release 1.1: the count of registers whose next state differs, the first of them, and
# every register that only the patched RTL has. The job cannot pass, so its lists are the result.
$(ECO2_COMPARE): $(ECO2_EQUIV)/synth.v $(ECO2_EQUIV)/release_synth.v
	$(call require_tool,$(EQUIV_TOOL))
	$(call eco2_job,compare,synth.v,release_synth.v,$(ECO1_EQUIV_KEYS))
	@$(call eco2_run,compare); status=$$?; \
	test $$status -eq 1 -o $$status -eq 2 || { tail -n 5 $(ECO2_EQUIV)/compare.out; exit 1; }
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1]))["diagnosis"]; \
		print(report["failing_found"], "points differ,", len(report["failing"]), "listed:"); \
		print("\n".join(["differ " + point["golden"] for point in report["failing"]] + \
		["new " + item["register"] for item in report["unmatched"]]))' $(ECO2_EQUIV)/compare.json > $@

eco2-compare: $(ECO2_COMPARE) ## list the registers that the second ECO's patch changes or adds
	@grep -m 1 "diagnosis: points that differ" $(ECO2_EQUIV)/compare.out | sed 's/.*diagnosis: //'
	@head -n 1 $(ECO2_COMPARE)

# The patched bench in the simulator, every run from a random start
.PHONY: eco2-bench-sim
eco2-bench-sim: $(ECO2_DIR)/design.json ## every run of the second ECO's bench on the patched RTL in the simulator
	@$(MAKE) --no-print-directory bench-sim RTL_FILES="$(addprefix $(ECO2_SRC)/,$(RTL_FILES))" \
		BENCH_FILES="$(addprefix $(ECO2_SRC)/,$(BENCH_FILES))" BENCH_SIM_DIR=$(ECO2_DIR)/bench_sim
