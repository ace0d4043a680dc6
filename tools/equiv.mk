# eqcheck job: the synthesized netlist against the RTL

EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_LIBS = $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)
comma := ,
space := $(subst x,,x x)
quoted_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))]

$(EQUIV_DIR)/ref.v: $(SYNTH_DIR)/inputs.sha256
	$(call require_tool,$(SYNTH_TOOL))
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(THREADS) \
		--findings $(EQUIV_DIR)/ref.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }

# eqcheck refuses paths through a link and inputs in its own folder, so the job runs in the real build
# folder and names its inputs one level down. The RTL reads past the end of small arrays in places, which
# the reference writes as x, so an x of the reference may take any value.
$(EQUIV_DIR)/synth.job: $(EQUIV_DIR)/ref.v $(SYNTH_NETLIST) tools/equiv.mk
	@printf '%s\n' \
		"input_paths:" \
		"  - ['equiv/ref.v', 'equiv/ref.v.boxes']" \
		"  - ['synth/$(DESIGN).v', 'equiv/ref.v.boxes']" \
		"verilog_design1_top: '$(DESIGN_TOP)'" \
		"verilog_design2_top: '$(DESIGN_TOP)'" \
		"liberty_files: $(call quoted_list,$(EQUIV_LIBS))" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: ['clk_core', 'clk_mon', 'clk_ring']" \
		"control_rule: off" \
		"hints: ['synth/stages']" \
		"report_json: 'equiv/synth.json'" \
		"log_file: 'equiv/synth.log'" \
		"threads: $(THREADS)" \
		"budget_wall_s: 3600" > $@

.PHONY: equiv-synth
equiv-synth: $(EQUIV_DIR)/synth.job ## prove the synthesized netlist equal to the RTL
	$(call require_tool,$(EQUIV_TOOL))
	cd $(realpath $(BUILD_DIR)) && $(EQUIV_RUN) equiv/synth.job > equiv/synth.out 2>&1 \
		|| { tail -n 5 equiv/synth.out; exit 1; }
	@tail -n 1 $(EQUIV_DIR)/synth.out

# eqcheck jobs: the routed netlist against the RTL
# Both jobs hold scan_en at 0 and leave the layout's scan outputs off both sides. Against the RTL, eqcheck
# finds no register relation where copies of a clock gate share its registers, with or without
# cloned_gates, clock_gates or settle ticks. So the RTL job reads a copy of the netlist with each gate copy
# folded into its gate, and a second job proves the routed netlist against that copy.
FINAL_NETLIST = $(PNR_RESULTS)/final.v
SCAN_OUTPUTS := scan_out
EQUIV_FINAL_THREADS := 4
EDIT_NETLIST := python3 tests/equiv/edit_netlist.py

$(EQUIV_DIR)/final_ref.v: $(SYNTH_DIR)/inputs.sha256
	$(call require_tool,$(SYNTH_TOOL))
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_FINAL_THREADS) \
		$(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(EQUIV_DIR)/final_ref.findings -o $@ $(RTL_FILES) \
		> $(EQUIV_DIR)/final_ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/final_ref.log; exit 1; }

# The final stage's report is written after final.v, so it stands for the netlist. flow/stages.mk sets
# the layout's paths after this file is read, hence the second expansion.
.SECONDEXPANSION:
$(EQUIV_DIR)/final_netlist.v: $$(PNR_REPORTS)/final_summary.rpt tests/equiv/edit_netlist.py
	@mkdir -p $(@D)
	$(EDIT_NETLIST) $(FINAL_NETLIST) $@ $(addprefix --drop-output ,$(SCAN_OUTPUTS))

$(EQUIV_DIR)/final_folded.v: $(EQUIV_DIR)/final_netlist.v
	$(EDIT_NETLIST) $< $@ --fold-copies GCLK

# Job file
# $(1) job, $(2) golden files, $(3) candidate files, $(4) keys of its own. The libraries are the layout's,
# which add SLVT to those of synthesis.
define final_job
	@printf '%s\n' \
		"input_paths:" \
		"  - $(call quoted_list,$(2))" \
		"  - $(call quoted_list,$(3))" \
		"verilog_design1_top: '$(DESIGN_TOP)'" \
		"verilog_design2_top: '$(DESIGN_TOP)'" \
		"liberty_files: $(call quoted_list,$(PNR_LIB_FILES))" \
		"mode: replace" \
		$(4) \
		"clock: ['clk_core', 'clk_mon', 'clk_ring']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"report_json: 'equiv/$(1).json'" \
		"log_file: 'equiv/$(1).log'" \
		"threads: $(EQUIV_FINAL_THREADS)" \
		"budget_wall_s: 1800" > $@
endef

# As in the synthesized netlist's job, an x of the reference may take any value.
FINAL_RTL_KEYS := "golden_x: dont_care" "coarse_cells: true" "hints: ['synth/stages']"

$(EQUIV_DIR)/final_rtl.job: $(EQUIV_DIR)/final_ref.v $(EQUIV_DIR)/final_folded.v FORCE
	$(call final_job,final_rtl,equiv/final_ref.v equiv/final_ref.v.boxes,equiv/final_folded.v equiv/final_ref.v.boxes,$(FINAL_RTL_KEYS))

$(EQUIV_DIR)/final_gates.job: $(EQUIV_DIR)/final_folded.v $(EQUIV_DIR)/final_netlist.v FORCE
	$(call final_job,final_gates,equiv/final_folded.v,equiv/final_netlist.v,)

.PHONY: equiv-final
equiv-final: $(EQUIV_DIR)/final_rtl.job $(EQUIV_DIR)/final_gates.job ## prove the routed netlist equal to the RTL
	$(call require_tool,$(EQUIV_TOOL))
	cd $(realpath $(BUILD_DIR)) && $(EQUIV_RUN) equiv/final_rtl.job > equiv/final_rtl.out 2>&1 \
		|| { tail -n 5 equiv/final_rtl.out; exit 1; }
	@tail -n 1 $(EQUIV_DIR)/final_rtl.out
	cd $(realpath $(BUILD_DIR)) && $(EQUIV_RUN) equiv/final_gates.job > equiv/final_gates.out 2>&1 \
		|| { tail -n 5 equiv/final_gates.out; exit 1; }
	@tail -n 1 $(EQUIV_DIR)/final_gates.out

# Bad case: the routed netlist with the D of one output register inverted must be refused against the RTL,
# with a difference found (exit 1) rather than no answer.
FINAL_CASE_FLOP := dac_i_q[0]

$(EQUIV_DIR)/final_case.v: $(EQUIV_DIR)/final_netlist.v tests/equiv/edit_netlist.py tools/equiv.mk
	$(EDIT_NETLIST) $< $@ --fold-copies GCLK --invert-d '$(FINAL_CASE_FLOP)'

$(EQUIV_DIR)/final_case.job: $(EQUIV_DIR)/final_ref.v $(EQUIV_DIR)/final_case.v FORCE
	$(call final_job,final_case,equiv/final_ref.v equiv/final_ref.v.boxes,equiv/final_case.v equiv/final_ref.v.boxes,$(FINAL_RTL_KEYS))

.PHONY: equiv-final-case
equiv-final-case: $(EQUIV_DIR)/final_case.job ## the routed proof refuses a netlist copy with one flop's D inverted
	$(call require_tool,$(EQUIV_TOOL))
	@cd $(realpath $(BUILD_DIR)) && $(EQUIV_RUN) equiv/final_case.job > equiv/final_case.out 2>&1; status=$$?; \
	tail -n 1 equiv/final_case.out; \
	if [ $$status -eq 1 ]; then echo "netlist with $(FINAL_CASE_FLOP) inverted refused as expected"; \
	else echo "netlist with $(FINAL_CASE_FLOP) inverted not refused (exit $$status)" >&2; exit 1; fi
