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
