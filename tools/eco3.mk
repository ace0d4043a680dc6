# eqcheck jobs, the arm's synthesis and simulator runs of the third ECO
#
# As for the second ECO, the routed netlist is proved equal to the synthesis of the patched RTL register
# by register, through a copy of the folded netlist with the patched synthesis's register names, and that
# copy equal to the routed netlist with registers free, with scan_en at 0 and the scan outputs left out.
# The comparison job takes release 1.2's synthesis against the patched one.

ECO3_EQUIV := $(ECO3_DIR)/equiv

$(ECO3_EQUIV)/synth.v: $(ECO3_SYNTH_NETLIST) tests/equiv/edit_netlist.py
	@mkdir -p $(@D)
	$(EDIT_NETLIST) $< $@ $(addprefix --drop-output ,$(SCAN_OUTPUTS))

$(ECO3_EQUIV)/release_synth.v: $(ECO2_SYNTH_NETLIST) tests/equiv/edit_netlist.py
	@mkdir -p $(@D)
	$(EDIT_NETLIST) $< $@ $(addprefix --drop-output ,$(SCAN_OUTPUTS))

$(ECO3_EQUIV)/final_netlist.v: $(ECO3_REPORTS)/final_summary.rpt tests/equiv/edit_netlist.py
	@mkdir -p $(@D)
	$(EDIT_NETLIST) $(ECO3_RESULTS)/final.v $@ $(addprefix --drop-output ,$(SCAN_OUTPUTS))

$(ECO3_EQUIV)/final_folded.v: $(ECO3_EQUIV)/final_netlist.v
	$(EDIT_NETLIST) $< $@ --fold-copies GCLK

$(ECO3_EQUIV)/final_named.v: $(ECO3_EQUIV)/final_folded.v $(ECO3_EQUIV)/synth.v
	$(EDIT_NETLIST) $< $@ --names-from $(ECO3_EQUIV)/synth.v

# Bad case: the ECO's netlist with the D of a new register inverted
ECO3_CASE_FLOP := gen_lane[2].u_lane.u_scale_q.wrap_s[1]
$(ECO3_EQUIV)/final_case.v: $(ECO3_EQUIV)/final_named.v
	$(EDIT_NETLIST) $< $@ --invert-d '$(ECO3_CASE_FLOP)'

# $(1) job, $(2) golden, $(3) candidate, $(4) keys of its own
define eco3_job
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
		"budget_wall_s: 1800" > $(ECO3_EQUIV)/$(1).job
endef

eco3_run = (cd $(realpath $(ECO3_DIR)) && $(EQUIV_RUN) equiv/$(1).job > equiv/$(1).out 2>&1)

.PHONY: eco3-equiv eco3-equiv-case eco3-compare
eco3-equiv: $(ECO3_EQUIV)/synth.v $(ECO3_EQUIV)/final_named.v ## prove the third ECO's netlist equal to the patched synthesis
	$(call require_tool,$(EQUIV_TOOL))
	$(call eco3_job,synth_final,synth.v,final_named.v,$(ECO1_EQUIV_KEYS))
	$(call eco3_run,synth_final) || { tail -n 5 $(ECO3_EQUIV)/synth_final.out; exit 1; }
	@tail -n 1 $(ECO3_EQUIV)/synth_final.out
	$(call eco3_job,final_gates,final_named.v,final_netlist.v,"mode: replace" "constants: {scan_en: 0}")
	$(call eco3_run,final_gates) || { tail -n 5 $(ECO3_EQUIV)/final_gates.out; exit 1; }
	@tail -n 1 $(ECO3_EQUIV)/final_gates.out

eco3-equiv-case: $(ECO3_EQUIV)/synth.v $(ECO3_EQUIV)/final_case.v ## the third ECO's proof refuses its netlist with one new register's D inverted
	$(call require_tool,$(EQUIV_TOOL))
	$(call eco3_job,synth_case,synth.v,final_case.v,$(ECO1_EQUIV_KEYS))
	@$(call eco3_run,synth_case); status=$$?; tail -n 1 $(ECO3_EQUIV)/synth_case.out; \
	if [ $$status -eq 1 ]; then echo "ECO netlist with $(ECO3_CASE_FLOP) inverted refused as expected"; \
	else echo "ECO netlist with $(ECO3_CASE_FLOP) inverted not refused (exit $$status)" >&2; exit 1; fi

# The patch against release 1.2: the count of registers whose next state differs, the first of them, and
# every register that only the patched RTL has. The job cannot pass, so its lists are the result.
$(ECO3_COMPARE): $(ECO3_EQUIV)/synth.v $(ECO3_EQUIV)/release_synth.v
	$(call require_tool,$(EQUIV_TOOL))
	$(call eco3_job,compare,synth.v,release_synth.v,$(ECO1_EQUIV_KEYS))
	@$(call eco3_run,compare); status=$$?; \
	test $$status -eq 1 -o $$status -eq 2 || { tail -n 5 $(ECO3_EQUIV)/compare.out; exit 1; }
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1]))["diagnosis"]; \
		print(report["failing_found"], "points differ,", len(report["failing"]), "listed:"); \
		print("\n".join(["differ " + point["golden"] for point in report["failing"]] + \
		["new " + item["register"] for item in report["unmatched"]]))' $(ECO3_EQUIV)/compare.json > $@

eco3-compare: $(ECO3_COMPARE) ## list the registers that the third ECO's patch changes or adds
	@grep -m 1 "diagnosis: points that differ" $(ECO3_EQUIV)/compare.out | sed 's/.*diagnosis: //'
	@head -n 1 $(ECO3_COMPARE)

# The patched bench in the simulator, every run from a random start
.PHONY: eco3-bench-sim
eco3-bench-sim: $(ECO3_DIR)/design.json ## every run of the third ECO's bench on the patched RTL in the simulator
	@$(MAKE) --no-print-directory bench-sim RTL_FILES="$(addprefix $(ECO3_SRC)/,$(RTL_FILES))" \
		BENCH_FILES="$(addprefix $(ECO3_SRC)/,$(BENCH_FILES))" BENCH_SIM_DIR=$(ECO3_DIR)/bench_sim \
		BENCH_RUNS="$(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("$(ECO3_SRC)/design.json"))["bench"]["plusargs"]))' 2>/dev/null)"

# Gates of one arm, alone, with the release's libraries and cells
ECO3_ARM_SETTINGS = "$(SYNTH_VERSION)" "$(VT_LIST)" "$(DONT_USE_CELLS)"
$(ECO3_DIR)/arm/inputs.sha256: FORCE
	@mkdir -p $(@D)
	$(call content_stamp,eco/eco3/arm_logic.sv eco/eco3/arm_logic.sdc tools/eco3_arm.tcl $(SLOW_LIB_FILES),$(ECO3_ARM_SETTINGS))

$(ECO3_ARM_NETLIST): $(ECO3_DIR)/arm/inputs.sha256
	$(call require_tool,$(SYNTH_TOOL))
	LIB_FILES="$(SLOW_LIB_FILES)" DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(THREADS) OUT=$@ \
	$(SYNTH_TOOL) tools/eco3_arm.tcl > $(ECO3_DIR)/arm/synth.log 2>&1 || { tail -n 30 $(ECO3_DIR)/arm/synth.log; exit 1; }
