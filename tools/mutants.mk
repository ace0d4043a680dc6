# Proofs for the survivors of the sign-off mutant check
#
# Single-clock survivors are proved equal to the release from reset by eqcheck in two jobs: the release's
# reference against the synthesized mutant, and the mutant's own reference against the same netlist. Survivor
# 18 sits on a crossing between the ring and monitor clocks, where eqcheck gave no answer (exit 2, no relation
# between the registers). There sby checks the release for the property that makes the mutant's first
# synchronizer stage harmless, and the simulator replays any trace it finds on both versions. Survivors 24 and
# 18 are release 1.1's and run on its sources. Survivors 21 and 102 run on the release 1.2 sources, and 97 and
# 18 have jobs of their own on the 1.2 link further down.

MUTANT_DIR := build/mutants
MUTANT_THREADS := 4
MUTANT_BUDGET_S := 1200

# Folder of one run: the release's files in golden, the same files with the sed file applied in rtl
# $(1) folder, $(2) sed file, $(3) wrapper of the proof or nothing, $(4) folder of the release's sources
define mutant_sources
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/rtl $(1)/equiv
	cp $(4)/*.sv $(3) $(1)/golden/
	cp $(1)/golden/*.sv $(1)/rtl/
	sed -i -f $(2) $(1)/rtl/*.sv
	@! diff -rq $(1)/golden $(1)/rtl > /dev/null || { echo "$(2) changed nothing" >&2; exit 1; }
endef

# eqcheck survivors
MUTANT_24_RTL = $(ECO1_SRC)/rtl
MUTANT_24_TOP := lancelet_phase_gen
MUTANT_24_PARAMETERS := LANES=4 LANE=3
MUTANT_24_FILES := lancelet_csa_tree.sv lancelet_phase_gen.sv
MUTANT_24_WRAPPER :=
MUTANT_24_LINE := lancelet_phase_gen.sv:478

# The core registers are the same in both releases, so release 1.1's job moved to the 1.2 sources unchanged.
MUTANT_102_RTL = $(ECO2_SRC)/rtl
MUTANT_102_TOP := lancelet_core_pair
MUTANT_102_PARAMETERS := LANES=4
MUTANT_102_FILES := lancelet_clock_gate.sv lancelet_core_regs.sv lancelet_sequencer.sv lancelet_core_pair.sv
MUTANT_102_WRAPPER := tests/mutants/lancelet_core_pair.sv
MUTANT_102_LINE := lancelet_core_regs.sv:496

# The lane of the last slot, with its four tables compared at their pins
MUTANT_21_RTL = $(ECO2_SRC)/rtl
MUTANT_21_TOP := lancelet_lane
MUTANT_21_PARAMETERS := LANES=4 LANE=3
MUTANT_21_FILES := lancelet_clock_gate.sv lancelet_sram_256x32.sv lancelet_csa_tree.sv lancelet_phase_gen.sv \
	lancelet_sine_lookup.sv lancelet_arm_scale.sv lancelet_arcsine.sv lancelet_lane.sv
MUTANT_21_WRAPPER :=
MUTANT_21_LINE := lancelet_lane.sv:105
MUTANT_21_LIBS = $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)

mutant_libs = $(or $(MUTANT_$(1)_LIBS),$(SLOW_LIB_FILES))
mutant_lib_flags = $(addprefix --lib ,$(call mutant_libs,$(1)))
mutant_files = $(addprefix $(1)/,$(MUTANT_$(2)_FILES))

# Reference of the release, reference of the mutant and its netlist; $(1) survivor, $(2) folder
define mutant_designs
	$(SYNTH_TOOL) ref --top $(MUTANT_$(1)_TOP) $(addprefix -G ,$(MUTANT_$(1)_PARAMETERS)) $(call mutant_lib_flags,$(1)) \
		--findings $(2)/equiv/golden.findings -o $(2)/equiv/golden.v $(call mutant_files,$(2)/golden,$(1)) \
		> $(2)/equiv/golden.log 2>&1 || { tail -n 20 $(2)/equiv/golden.log; exit 1; }
	$(SYNTH_TOOL) ref --top $(MUTANT_$(1)_TOP) $(addprefix -G ,$(MUTANT_$(1)_PARAMETERS)) $(call mutant_lib_flags,$(1)) \
		--findings $(2)/equiv/mutant.findings -o $(2)/equiv/mutant.v $(call mutant_files,$(2)/rtl,$(1)) \
		> $(2)/equiv/mutant.log 2>&1 || { tail -n 20 $(2)/equiv/mutant.log; exit 1; }
	$(SYNTH_TOOL) --top $(MUTANT_$(1)_TOP) $(addprefix -G ,$(MUTANT_$(1)_PARAMETERS)) $(call mutant_lib_flags,$(1)) \
		$(foreach pattern,$(DONT_USE_CELLS),--dont-use '$(pattern)') --same-polarity --registers keep --provable --period 1000 \
		--effort 1 --threads $(MUTANT_THREADS) --stages $(2)/equiv/stages -o $(2)/equiv/mutant_synth.v \
		$(call mutant_files,$(2)/rtl,$(1)) > $(2)/equiv/mutant_synth.log 2>&1 \
		|| { tail -n 20 $(2)/equiv/mutant_synth.log; exit 1; }
endef

# Job from reset, registers free; $(1) job, $(2) golden reference, $(3) survivor, $(4) folder
define mutant_job
	@printf '%s\n' \
		"input_paths:" \
		"  - ['equiv/$(2).v', 'equiv/$(2).v.boxes']" \
		"  - ['equiv/mutant_synth.v', 'equiv/$(2).v.boxes']" \
		"verilog_design1_top: '$(MUTANT_$(3)_TOP)'" \
		"verilog_design2_top: '$(MUTANT_$(3)_TOP)'" \
		"liberty_files: $(call quoted_list,$(call mutant_libs,$(3)))" \
		"mode: reset" \
		"coarse_cells: true" \
		"clock: ['clk']" \
		"reset: {rst: 1}" \
		"reset_cycles: 1" \
		"hints: ['equiv/stages']" \
		"report_json: 'equiv/$(1).json'" \
		"log_file: 'equiv/$(1).log'" \
		"threads: $(MUTANT_THREADS)" \
		"budget_wall_s: $(MUTANT_BUDGET_S)" > $(4)/equiv/$(1).job
endef

# eqcheck runs in the real folder of the run, with its inputs one level down. The folder is made by the
# same recipe, so the shell resolves its path.
mutant_eqcheck = (cd "$$(realpath $(1))" && $(EQUIV_RUN) equiv/$(2).job > equiv/$(2).out 2>&1)

# Verdict of a survivor: PASS only when both jobs prove equality; $(1) survivor
define mutant_eqcheck_proof
	@start=$$(date +%s); \
	$(call mutant_eqcheck,$(MUTANT_DIR)/$(1),design); design=$$?; \
	$(call mutant_eqcheck,$(MUTANT_DIR)/$(1),self); self=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	where="survivor $(1) ($(MUTANT_$(1)_LINE))"; \
	if [ $$design -eq 0 ] && [ $$self -eq 0 ]; then \
		echo "PASS  $$where: equal to the release from reset, eqcheck, $$seconds s" | tee $(MUTANT_DIR)/$(1)/verdict.txt; \
	elif [ $$design -eq 1 ] || [ $$self -eq 1 ]; then \
		echo "FAIL  $$where: differs from the release, eqcheck exits $$design and $$self, trace in $(MUTANT_DIR)/$(1)/equiv, $$seconds s" \
			| tee $(MUTANT_DIR)/$(1)/verdict.txt; exit 1; \
	else \
		echo "FAIL  $$where: undecided, eqcheck exits $$design and $$self, $$seconds s" | tee $(MUTANT_DIR)/$(1)/verdict.txt; exit 1; \
	fi
endef

# Bad case: the release's job on the bad mutant must end in a difference (exit 1); $(1) survivor
define mutant_eqcheck_case
	@start=$$(date +%s); \
	$(call mutant_eqcheck,$(MUTANT_DIR)/$(1)_case,design); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 1 ]; then \
		echo "PASS  the proof of survivor $(1) refuses tests/mutants/case_$(1).sed: $$(grep -m 1 'Verdict' $(MUTANT_DIR)/$(1)_case/equiv/design.out | sed 's/.*Verdict: //'), $$seconds s" \
			| tee $(MUTANT_DIR)/$(1)_case/verdict.txt; \
	else \
		echo "FAIL  the proof of survivor $(1) did not refuse tests/mutants/case_$(1).sed (eqcheck exit $$status)" \
			| tee $(MUTANT_DIR)/$(1)_case/verdict.txt; exit 1; \
	fi
endef

MUTANT_EQCHECK := 24 21 102

.PHONY: $(addprefix mutant-,$(MUTANT_EQCHECK)) $(addprefix mutant-,$(addsuffix -case,$(MUTANT_EQCHECK)))
mutant-24 mutant-24-case: $(ECO1_DIR)/design.json
mutant-21 mutant-102 mutant-21-case mutant-102-case: $(ECO2_SRC)/design.json

$(addprefix mutant-,$(MUTANT_EQCHECK)): mutant-%:
	$(call require_tool,$(SYNTH_TOOL))
	$(call require_tool,$(EQUIV_TOOL))
	$(call mutant_sources,$(MUTANT_DIR)/$*,tests/mutants/survivor_$*.sed,$(MUTANT_$*_WRAPPER),$(MUTANT_$*_RTL))
	$(call mutant_designs,$*,$(MUTANT_DIR)/$*)
	$(call mutant_job,design,golden,$*,$(MUTANT_DIR)/$*)
	$(call mutant_job,self,mutant,$*,$(MUTANT_DIR)/$*)
	$(call mutant_eqcheck_proof,$*)

$(addprefix mutant-,$(addsuffix -case,$(MUTANT_EQCHECK))): mutant-%-case:
	$(call require_tool,$(SYNTH_TOOL))
	$(call require_tool,$(EQUIV_TOOL))
	$(call mutant_sources,$(MUTANT_DIR)/$*_case,tests/mutants/case_$*.sed,$(MUTANT_$*_WRAPPER),$(MUTANT_$*_RTL))
	$(call mutant_designs,$*,$(MUTANT_DIR)/$*_case)
	$(call mutant_job,design,golden,$*,$(MUTANT_DIR)/$*_case)
	$(call mutant_eqcheck_case,$*)

# Survivor 18
# sby checks, on the release's monitor link and monitor registers, that a first synchronizer stage without
# reset agrees with the one with reset at every ring edge that takes no reset. The clocks keep a ratio of two
# but may drift, and the ring side keeps the ring's rules. A search for a counterexample of up to 100 steps
# runs first, and a proof only if it finds none. A pass proves the mutant equal to the release. A
# counterexample is replayed in the simulator on both versions, with some further steps of both clocks, and
# the verdict is taken from their outputs.
MUTANT_18_DIR := $(MUTANT_DIR)/18
MUTANT_18_LINE := lancelet_sync.sv:20
MUTANT_18_FILES := lancelet_sync.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_clock_gate.sv lancelet_mon_regs.sv \
	lancelet_link_mon.sv
MUTANT_18_SBY = sby -f -d $(MUTANT_18_DIR)/$(1) tests/mutants/survivor_18.sby $(1) > $(MUTANT_18_DIR)/$(1).log 2>&1
MUTANT_18_REPLAY = $(SIM_RUN) --timescale 1ns/1ps --top lancelet_replay_tb tests/lane/ICGx1_ASAP7_75t_R.sv \
	$(addprefix $(MUTANT_18_DIR)/$(1)/,$(MUTANT_18_FILES)) $(MUTANT_18_DIR)/replay/lancelet_replay_tb.sv \
	> $(MUTANT_18_DIR)/replay/$(1).log 2>&1

.PHONY: mutant-18 mutant-18-exact
mutant-18: $(ECO1_DIR)/design.json
	$(call require_tool,$(SIM_TOOL))
	@command -v sby > /dev/null || { echo "sby is not installed" >&2; exit 1; }
	$(call mutant_sources,$(MUTANT_18_DIR),tests/mutants/survivor_18.sed,tests/mutants/lancelet_link_mon.sv,$(ECO1_SRC)/rtl)
	@start=$$(date +%s); where="survivor 18 ($(MUTANT_18_LINE))"; \
	$(call MUTANT_18_SBY,search); \
	if grep -q 'DONE (FAIL' $(MUTANT_18_DIR)/search.log; then \
		run=search; \
	elif grep -q 'DONE (PASS' $(MUTANT_18_DIR)/search.log; then \
		$(call MUTANT_18_SBY,prove); run=prove; \
		if grep -q 'DONE (PASS' $(MUTANT_18_DIR)/prove.log; then \
			echo "PASS  $$where: equal to the release, the first stages agree at every edge without reset, sby, $$(( $$(date +%s) - start )) s" \
				| tee $(MUTANT_18_DIR)/verdict.txt; exit 0; \
		fi; \
	else \
		run=search; \
	fi; \
	if ! grep -q 'DONE (FAIL' $(MUTANT_18_DIR)/$$run.log; then \
		echo "FAIL  $$where: undecided, sby $$run: $$(grep -m 1 'DONE' $(MUTANT_18_DIR)/$$run.log | sed 's/.*DONE/DONE/'), $$(( $$(date +%s) - start )) s" \
			| tee $(MUTANT_18_DIR)/verdict.txt; exit 1; \
	fi; \
	trace=$(MUTANT_18_DIR)/$$run/engine_0/trace.vcd; \
	mkdir -p $(MUTANT_18_DIR)/replay; \
	python3 tests/mutants/replay_trace.py bench --trace $$trace --ports tests/mutants/lancelet_link_mon.sv \
		--module lancelet_link_mon --clocks ring_clk far_clk --resets ring_rst far_rst \
		--out $(MUTANT_18_DIR)/replay/lancelet_replay_tb.sv || exit 1; \
	$(call MUTANT_18_REPLAY,golden) || { tail -n 5 $(MUTANT_18_DIR)/replay/golden.log; exit 1; }; \
	$(call MUTANT_18_REPLAY,rtl) || { tail -n 5 $(MUTANT_18_DIR)/replay/rtl.log; exit 1; }; \
	outputs=$$(python3 tests/mutants/replay_trace.py compare $(MUTANT_18_DIR)/replay/golden.log $(MUTANT_18_DIR)/replay/rtl.log); \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 1 ]; then \
		echo "FAIL  $$where: differs from the release, $$outputs, trace $$trace, sby and simulator, $$seconds s" \
			| tee $(MUTANT_18_DIR)/verdict.txt; \
	else \
		echo "FAIL  $$where: undecided, the first stages part but $$outputs, sby and simulator, $$seconds s" \
			| tee $(MUTANT_18_DIR)/verdict.txt; \
	fi; \
	exit 1

# The same proof with at most two monitor edges in a ring period, which tells whether a difference needs
# the monitor clock to gain an edge on twice the ring clock. It took about 13 minutes.
mutant-18-exact: $(ECO1_DIR)/design.json
	@mkdir -p $(MUTANT_18_DIR)
	@$(call MUTANT_18_SBY,exact); grep -m 1 'DONE' $(MUTANT_18_DIR)/exact.log | sed 's/.*DONE/sby exact: DONE/'; \
	grep -q 'DONE (PASS' $(MUTANT_18_DIR)/exact.log

# All three, each run to its end
MUTANT_SURVIVORS := 18 24 102

.PHONY: mutant-proofs mutant-proofs-case
mutant-proofs: ## prove the release 1.1 mutant check's three survivors equal to the release RTL (102 now on the 1.2 sources), one verdict each
	@mkdir -p $(MUTANT_DIR); failed=0; \
	for survivor in $(MUTANT_SURVIVORS); do \
		rm -f $(MUTANT_DIR)/$$survivor/verdict.txt; \
		$(MAKE) --no-print-directory mutant-$$survivor > $(MUTANT_DIR)/mutant-$$survivor.log 2>&1 || failed=1; \
		cat $(MUTANT_DIR)/$$survivor/verdict.txt 2> /dev/null \
			|| echo "FAIL  survivor $$survivor: the job did not run, log in $(MUTANT_DIR)/mutant-$$survivor.log"; \
	done; \
	exit $$failed

# Survivor 18's job already refuses the survivor itself, so its case is that run.
mutant-proofs-case: ## each survivor's proof refuses a mutant that changes the outputs
	@mkdir -p $(MUTANT_DIR); failed=0; \
	for survivor in 24 102; do \
		rm -f $(MUTANT_DIR)/$${survivor}_case/verdict.txt; \
		$(MAKE) --no-print-directory mutant-$$survivor-case > $(MUTANT_DIR)/mutant-$$survivor-case.log 2>&1 || failed=1; \
		cat $(MUTANT_DIR)/$${survivor}_case/verdict.txt 2> /dev/null \
			|| echo "FAIL  the case of survivor $$survivor did not run, log in $(MUTANT_DIR)/mutant-$$survivor-case.log"; \
	done; \
	if $(MAKE) --no-print-directory mutant-18 > $(MUTANT_DIR)/mutant-18-case.log 2>&1; then \
		echo "FAIL  the proof of survivor 18 passed the survivor"; failed=1; \
	elif grep -q 'differs from the release' $(MUTANT_DIR)/mutant-18-case.log; then \
		echo "PASS  the proof of survivor 18 refuses the survivor itself: $$(grep -o 'outputs part at step [^,]*' $(MUTANT_DIR)/mutant-18-case.log)"; \
	else \
		echo "FAIL  the proof of survivor 18 did not reach a verdict, log in $(MUTANT_DIR)/mutant-18-case.log"; failed=1; \
	fi; \
	exit $$failed

# Survivor 18 against the bounce bench of finding R5-6 (tools/link_reset.mk): both drifting sweeps on the release
# and on the survivor, with the sum of what left the ring pins printed after every trial. A trial whose sums
# differ kills the survivor at the pins; equal sums in every trial leave it alive, which this target reports
# as a failure, since the survivor is then neither proved equal nor killed.
MUTANT_18_BOUNCE_DIR := $(MUTANT_18_DIR)/bounce

.PHONY: mutant-18-bounce
mutant-18-bounce: $(ECO1_SRC)/design.json
	$(call require_tool,$(SIM_TOOL))
	$(call mutant_sources,$(MUTANT_18_BOUNCE_DIR),tests/mutants/survivor_18.sed,,$(ECO1_SRC)/rtl)
	@for version in golden rtl; do \
		for run in quiet_drift power_up_drift; do \
			case $$run in \
				quiet_drift) args="$(link_bounce_args_quiet_drift) +debug";; \
				power_up_drift) args="$(link_bounce_args_power_up_drift) +debug";; \
			esac; \
			$(call LINK_BOUNCE_SIM,$(addprefix $(MUTANT_18_BOUNCE_DIR)/$$version/,$(notdir $(ECO1_RTL_FILES))),$(MUTANT_18_BOUNCE_DIR)/$$version-$$run.log,$$args) & \
		done; \
	done; \
	wait; \
	trials=0; \
	for run in quiet_drift power_up_drift; do \
		for version in golden rtl; do \
			grep -q '^bounce: offset' $(MUTANT_18_BOUNCE_DIR)/$$version-$$run.log \
				|| { echo "FAIL  survivor 18: the $$version run $$run did not end, log $(MUTANT_18_BOUNCE_DIR)/$$version-$$run.log"; exit 1; }; \
		done; \
		grep ': pins ' $(MUTANT_18_BOUNCE_DIR)/golden-$$run.log > $(MUTANT_18_BOUNCE_DIR)/golden-$$run.pins; \
		grep ': pins ' $(MUTANT_18_BOUNCE_DIR)/rtl-$$run.log > $(MUTANT_18_BOUNCE_DIR)/rtl-$$run.pins; \
		first=$$(diff $(MUTANT_18_BOUNCE_DIR)/golden-$$run.pins $(MUTANT_18_BOUNCE_DIR)/rtl-$$run.pins | grep -m 1 '^>'); \
		if [ -n "$$first" ]; then \
			echo "PASS  survivor 18 ($(MUTANT_18_LINE)): killed at the ring pins by the bounce bench, $$run, $${first#> }"; exit 0; \
		fi; \
		trials=$$(( trials + $$(wc -l < $(MUTANT_18_BOUNCE_DIR)/golden-$$run.pins) )); \
	done; \
	echo "FAIL  survivor 18 ($(MUTANT_18_LINE)): not killed, the ring pins agree in all $$trials trials of the two drifting bounce sweeps"; \
	exit 1

# Survivor 18 where the monitor link's halves keep in step: sby checks the release for the weaker property that
# the first stage without reset agrees with the one with reset at every ring edge that takes no reset, until
# the first edge at which one half cleared its FIFO ends while the other half was ready (finding R5-6). The
# search runs 100 steps and the proof (pdr) 90 minutes at most, side by side. A pass of the proof would show
# that the survivor differs from the release only after the link has lost its order, which the release itself
# does not survive; a search without counterexample is bounded and not a proof.
MUTANT_18_STEP_DIR := $(MUTANT_18_DIR)/in_step

.PHONY: mutant-18-in-step
mutant-18-in-step: $(ECO1_SRC)/design.json
	@command -v sby > /dev/null || { echo "sby is not installed" >&2; exit 1; }
	@mkdir -p $(MUTANT_18_STEP_DIR); start=$$(date +%s); \
	for task in search prove; do \
		rm -rf $(MUTANT_18_STEP_DIR)/$$task; \
		sby -f -d $(MUTANT_18_STEP_DIR)/$$task tests/mutants/survivor_18_in_step.sby $$task \
			> $(MUTANT_18_STEP_DIR)/$$task.log 2>&1 & \
	done; \
	wait; seconds=$$(( $$(date +%s) - start )); where="survivor 18 ($(MUTANT_18_LINE)) while the link keeps in step"; \
	if grep -q 'DONE (FAIL' $(MUTANT_18_STEP_DIR)/search.log $(MUTANT_18_STEP_DIR)/prove.log; then \
		echo "FAIL  $$where: differs before the halves part, trace in $(MUTANT_18_STEP_DIR), $$seconds s"; exit 1; \
	elif grep -q 'DONE (PASS' $(MUTANT_18_STEP_DIR)/prove.log; then \
		echo "PASS  $$where: proved, sby pdr, $$seconds s"; exit 0; \
	elif grep -q 'DONE (PASS' $(MUTANT_18_STEP_DIR)/search.log; then \
		echo "FAIL  $$where: undecided, no counterexample within 100 steps (bounded), proof $$(grep -m 1 -o 'DONE.*' $(MUTANT_18_STEP_DIR)/prove.log || echo 'did not end'), $$seconds s"; exit 1; \
	else \
		echo "FAIL  $$where: no verdict, logs in $(MUTANT_18_STEP_DIR)"; exit 1; \
	fi

# Survivor 21 at the lane's own outputs
# eqcheck refuses survivor 21 at the pins of u_asine_i, whose address takes bit 13 of the offset for a few
# cycles after the first chirp start following a reset. The read word is dropped before any valid sample, so
# sby compares the release lane with the survivor's at tbl_rdata, code_i and code_q instead. The tables return
# free words, alike in both lanes whenever both made the same access at the last edge, and both lanes must
# write the same words. The bad case is tests/mutants/case_21.sed, which the search must refuse.
MUTANT_21_PAIR_DIR := $(MUTANT_DIR)/21_pair

$(MUTANT_21_PAIR_DIR)/lancelet_lane_mutant.sv: $(ECO2_SRC)/design.json tests/mutants/survivor_21.sed
	@mkdir -p $(@D)
	sed -f tests/mutants/survivor_21.sed $(ECO2_SRC)/rtl/lancelet_lane.sv | sed 's/^module lancelet_lane #(/module lancelet_lane_mutant #(/' > $@
	@grep -q "16'h2000" $@ || { echo "tests/mutants/survivor_21.sed changed nothing" >&2; rm -f $@; exit 1; }

$(MUTANT_21_PAIR_DIR)/lancelet_lane_case.sv: $(ECO2_SRC)/design.json tests/mutants/case_21.sed
	@mkdir -p $(@D)
	sed -f tests/mutants/case_21.sed $(ECO2_SRC)/rtl/lancelet_lane.sv | sed 's/^module lancelet_lane #(/module lancelet_lane_mutant #(/' > $@
	@grep -q 'if (!sample_valid) arm_offset_i' $@ || { echo "tests/mutants/case_21.sed changed nothing" >&2; rm -f $@; exit 1; }

.PHONY: mutant-21-pair
mutant-21-pair: $(MUTANT_21_PAIR_DIR)/lancelet_lane_mutant.sv $(MUTANT_21_PAIR_DIR)/lancelet_lane_case.sv
	@command -v sby > /dev/null || { echo "sby is not installed" >&2; exit 1; }
	@start=$$(date +%s); \
	for task in prove case; do \
		rm -rf $(MUTANT_21_PAIR_DIR)/$$task; \
		sby -f -d $(MUTANT_21_PAIR_DIR)/$$task tests/mutants/survivor_21_pair.sby $$task > $(MUTANT_21_PAIR_DIR)/$$task.log 2>&1 & \
	done; \
	wait; seconds=$$(( $$(date +%s) - start )); failed=0; where="survivor 21 ($(MUTANT_21_LINE)) at the lane's outputs"; \
	if grep -q 'DONE (PASS' $(MUTANT_21_PAIR_DIR)/prove.log; then \
		echo "PASS  $$where: equal to the release from reset, sby pdr, $$seconds s"; \
	elif grep -q 'DONE (FAIL' $(MUTANT_21_PAIR_DIR)/prove.log; then \
		echo "FAIL  $$where: differs, $$(grep -m 1 -o 'failed assertion .*' $(MUTANT_21_PAIR_DIR)/prove.log)"; failed=1; \
	else \
		echo "FAIL  $$where: undecided, $$(grep -m 1 -o 'DONE.*' $(MUTANT_21_PAIR_DIR)/prove.log || echo 'sby did not finish')"; failed=1; \
	fi; \
	if grep -q 'DONE (FAIL' $(MUTANT_21_PAIR_DIR)/case.log; then \
		echo "PASS  the lane pair refuses tests/mutants/case_21.sed: $$(grep -m 1 -o 'failed assertion .*' $(MUTANT_21_PAIR_DIR)/case.log)"; \
	else \
		echo "FAIL  the lane pair did not refuse tests/mutants/case_21.sed: $$(grep -m 1 -o 'DONE.*' $(MUTANT_21_PAIR_DIR)/case.log || echo 'sby did not finish')"; failed=1; \
	fi; \
	exit $$failed

# Survivor 97 on the link order proofs
# The survivor's far half takes the joint rule on four edges of far_rst and ring_in_reset_seen instead of five,
# one edge late. Four is the core's view delay of a ring reset (S + 1 with S = 3), so it can fire after
# resets that never overlapped. The order proofs of tests/link_reset/link_order.sby run on a copy of the 1.2
# link with the survivor, and a pass would leave it harmless at the link. A bmc search to 80 steps runs beside
# them. The witness converter fails on both engines' traces here (an assertion in yosys-witness aiw2yw), so
# the verdict reads the engine's result and the AIGER witness is kept. Output 0 is far_clears_alone.
MUTANT_97_DIR := $(MUTANT_DIR)/97
MUTANT_97_LINE := lancelet_link.sv:154

$(MUTANT_97_DIR)/src/lancelet_link.sv: $(ECO2_SRC)/design.json tests/mutants/survivor_97.sed
	@mkdir -p $(@D)
	sed -f tests/mutants/survivor_97.sed $(ECO2_SRC)/rtl/lancelet_link.sv > $@
	@! cmp -s $@ $(ECO2_SRC)/rtl/lancelet_link.sv || { echo "tests/mutants/survivor_97.sed changed nothing" >&2; rm -f $@; exit 1; }

$(MUTANT_97_DIR)/src/lancelet_async_fifo.sv: $(ECO2_SRC)/design.json tests/link_reset/pointer_sync.sed
	@mkdir -p $(@D)
	sed -f tests/link_reset/pointer_sync.sed $(ECO2_SRC)/rtl/lancelet_async_fifo.sv > $@
	@test $$(grep -c 'lancelet_pointer_sync #' $@) -eq 2 || { echo "pointer synchronizers not found in the FIFO" >&2; rm -f $@; exit 1; }

.PHONY: mutant-97
mutant-97: $(MUTANT_97_DIR)/src/lancelet_link.sv $(MUTANT_97_DIR)/src/lancelet_async_fifo.sv
	@command -v sby > /dev/null || { echo "sby is not installed" >&2; exit 1; }
	@for task in core_halves core_order core_trace; do \
		rm -rf $(MUTANT_97_DIR)/$$task; \
		sby -f -d $(MUTANT_97_DIR)/$$task tests/mutants/survivor_97_order.sby $$task > $(MUTANT_97_DIR)/$$task.log 2>&1 & \
	done; \
	wait; where="survivor 97 ($(MUTANT_97_LINE))"; \
	for task in core_halves core_order core_trace; do \
		log=$(MUTANT_97_DIR)/$$task.log; \
		echo "$$task: $$(grep -m 1 -o 'engine_0 (abc [a-z0-9]*) returned [A-Z]*' $$log || echo 'no engine result'), $$(grep -m 1 -o 'failed assertion .* step [0-9]*' $$log || true)"; \
	done; \
	if grep -q 'returned FAIL' $(MUTANT_97_DIR)/core_trace.log; then \
		echo "FAIL  $$where: the core link's halves part, $$(grep -o 'Output [0-9]* .* in frame [0-9]*' $(MUTANT_97_DIR)/core_trace/engine_0/logfile.txt), witness $(MUTANT_97_DIR)/core_trace/engine_0/trace.aiw"; exit 1; \
	elif grep -q 'DONE (PASS' $(MUTANT_97_DIR)/core_halves.log && grep -q 'DONE (PASS' $(MUTANT_97_DIR)/core_order.log; then \
		echo "PASS  $$where: the core link keeps its order with the survivor"; \
	else \
		echo "FAIL  $$where: undecided, logs in $(MUTANT_97_DIR)"; exit 1; \
	fi

# Survivor 18 on the release 1.2 monitor link
# The halves never part on the 1.2 link (make link-order), so the first stage is checked at every ring edge
# without reset, on release 1.1's clock ratio and power-up models. Search and proof run side by side for 30
# minutes at most.
MUTANT_18_ECO2_DIR := $(MUTANT_DIR)/eco2_18

.PHONY: mutant-18-eco2
mutant-18-eco2: $(ECO2_SRC)/design.json
	@command -v sby > /dev/null || { echo "sby is not installed" >&2; exit 1; }
	@mkdir -p $(MUTANT_18_ECO2_DIR); start=$$(date +%s); \
	for task in search prove; do \
		rm -rf $(MUTANT_18_ECO2_DIR)/$$task; \
		sby -f -d $(MUTANT_18_ECO2_DIR)/$$task tests/mutants/survivor_18_eco2.sby $$task > $(MUTANT_18_ECO2_DIR)/$$task.log 2>&1 & \
	done; \
	wait; seconds=$$(( $$(date +%s) - start )); where="survivor 18 ($(MUTANT_18_LINE)) on the 1.2 link"; \
	if grep -q 'DONE (FAIL' $(MUTANT_18_ECO2_DIR)/search.log $(MUTANT_18_ECO2_DIR)/prove.log; then \
		echo "FAIL  $$where: the first stages part, trace in $(MUTANT_18_ECO2_DIR), $$seconds s"; exit 1; \
	elif grep -q 'DONE (PASS' $(MUTANT_18_ECO2_DIR)/prove.log; then \
		echo "PASS  $$where: equal to the release, sby pdr, $$seconds s"; \
	else \
		depth=$$(grep -o 'engine_0: [0-9]* +' $(MUTANT_18_ECO2_DIR)/search.log | tail -n 1 | grep -o '[0-9]*'); \
		echo "FAIL  $$where: undecided, search clean $$(grep -q 'DONE (PASS' $(MUTANT_18_ECO2_DIR)/search.log && echo 'to 100 steps' || echo "through step $$depth"), proof $$(grep -m 1 -o 'DONE.*' $(MUTANT_18_ECO2_DIR)/prove.log || echo 'did not end'), $$seconds s"; exit 1; \
	fi

# Release 1.2's four survivors and the bad cases, each run to its end
.PHONY: mutant-proofs-eco2
mutant-proofs-eco2: ## the release 1.2 mutant survivors' jobs (102, 21, 97, 18) and their bad cases, one verdict each
	@mkdir -p $(MUTANT_DIR); failed=0; \
	for target in mutant-102 mutant-102-case mutant-21 mutant-21-case mutant-21-pair mutant-97 mutant-18-eco2; do \
		$(MAKE) --no-print-directory $$target > $(MUTANT_DIR)/$$target.log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL) ' $(MUTANT_DIR)/$$target.log || echo "FAIL  $$target did not run, log in $(MUTANT_DIR)/$$target.log"; \
	done; \
	exit $$failed
