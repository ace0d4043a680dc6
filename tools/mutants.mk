# Proofs for the survivors of the sign-off mutant check on the release 1.1 sources
#
# Survivors 24 and 102 are single-clock, so eqcheck proves each one equal to the release from reset in two
# jobs: the release's reference against the synthesized mutant, and the mutant's own reference against the
# same netlist. Survivor 18 sits on a crossing between the ring and monitor clocks, where eqcheck gave no
# answer (exit 2, no relation between the registers). There sby checks the release for the property that
# makes the mutant's first synchronizer stage harmless, and the simulator replays any trace it finds on
# both versions.

MUTANT_DIR := build/mutants
MUTANT_RTL = $(ECO1_SRC)/rtl
MUTANT_THREADS := 4
MUTANT_BUDGET_S := 1200

# Folder of one run: the release's files in golden, the same files with the sed file applied in rtl
# $(1) folder, $(2) sed file, $(3) wrapper of the proof or nothing
define mutant_sources
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/rtl $(1)/equiv
	cp $(MUTANT_RTL)/*.sv $(3) $(1)/golden/
	cp $(1)/golden/*.sv $(1)/rtl/
	sed -i -f $(2) $(1)/rtl/*.sv
	@! diff -rq $(1)/golden $(1)/rtl > /dev/null || { echo "$(2) changed nothing" >&2; exit 1; }
endef

# eqcheck survivors
MUTANT_24_TOP := lancelet_phase_gen
MUTANT_24_PARAMETERS := LANES=4 LANE=3
MUTANT_24_FILES := lancelet_csa_tree.sv lancelet_phase_gen.sv
MUTANT_24_WRAPPER :=
MUTANT_24_LINE := lancelet_phase_gen.sv:478

MUTANT_102_TOP := lancelet_core_pair
MUTANT_102_PARAMETERS := LANES=4
MUTANT_102_FILES := lancelet_clock_gate.sv lancelet_core_regs.sv lancelet_sequencer.sv lancelet_core_pair.sv
MUTANT_102_WRAPPER := tests/mutants/lancelet_core_pair.sv
MUTANT_102_LINE := lancelet_core_regs.sv:496

mutant_lib_flags = $(addprefix --lib ,$(SLOW_LIB_FILES))
mutant_files = $(addprefix $(1)/,$(MUTANT_$(2)_FILES))

# Reference of the release, reference of the mutant and its netlist; $(1) survivor, $(2) folder
define mutant_designs
	$(SYNTH_TOOL) ref --top $(MUTANT_$(1)_TOP) $(addprefix -G ,$(MUTANT_$(1)_PARAMETERS)) $(mutant_lib_flags) \
		--findings $(2)/equiv/golden.findings -o $(2)/equiv/golden.v $(call mutant_files,$(2)/golden,$(1)) \
		> $(2)/equiv/golden.log 2>&1 || { tail -n 20 $(2)/equiv/golden.log; exit 1; }
	$(SYNTH_TOOL) ref --top $(MUTANT_$(1)_TOP) $(addprefix -G ,$(MUTANT_$(1)_PARAMETERS)) $(mutant_lib_flags) \
		--findings $(2)/equiv/mutant.findings -o $(2)/equiv/mutant.v $(call mutant_files,$(2)/rtl,$(1)) \
		> $(2)/equiv/mutant.log 2>&1 || { tail -n 20 $(2)/equiv/mutant.log; exit 1; }
	$(SYNTH_TOOL) --top $(MUTANT_$(1)_TOP) $(addprefix -G ,$(MUTANT_$(1)_PARAMETERS)) $(mutant_lib_flags) \
		$(foreach pattern,$(DONT_USE_CELLS),--dont-use '$(pattern)') --same-polarity --registers keep --provable --period 1000 \
		--effort 1 --threads $(MUTANT_THREADS) --stages $(2)/equiv/stages -o $(2)/equiv/mutant_synth.v \
		$(call mutant_files,$(2)/rtl,$(1)) > $(2)/equiv/mutant_synth.log 2>&1 \
		|| { tail -n 20 $(2)/equiv/mutant_synth.log; exit 1; }
endef

# Job from reset, registers free; $(1) job, $(2) golden reference, $(3) top, $(4) folder
define mutant_job
	@printf '%s\n' \
		"input_paths:" \
		"  - ['equiv/$(2).v', 'equiv/$(2).v.boxes']" \
		"  - ['equiv/mutant_synth.v', 'equiv/$(2).v.boxes']" \
		"verilog_design1_top: '$(3)'" \
		"verilog_design2_top: '$(3)'" \
		"liberty_files: $(call quoted_list,$(SLOW_LIB_FILES))" \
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

.PHONY: mutant-24 mutant-102 mutant-24-case mutant-102-case
mutant-24 mutant-102: mutant-%: $(ECO1_DIR)/design.json
	$(call require_tool,$(SYNTH_TOOL))
	$(call require_tool,$(EQUIV_TOOL))
	$(call mutant_sources,$(MUTANT_DIR)/$*,tests/mutants/survivor_$*.sed,$(MUTANT_$*_WRAPPER))
	$(call mutant_designs,$*,$(MUTANT_DIR)/$*)
	$(call mutant_job,design,golden,$(MUTANT_$*_TOP),$(MUTANT_DIR)/$*)
	$(call mutant_job,self,mutant,$(MUTANT_$*_TOP),$(MUTANT_DIR)/$*)
	$(call mutant_eqcheck_proof,$*)

mutant-24-case mutant-102-case: mutant-%-case: $(ECO1_DIR)/design.json
	$(call require_tool,$(SYNTH_TOOL))
	$(call require_tool,$(EQUIV_TOOL))
	$(call mutant_sources,$(MUTANT_DIR)/$*_case,tests/mutants/case_$*.sed,$(MUTANT_$*_WRAPPER))
	$(call mutant_designs,$*,$(MUTANT_DIR)/$*_case)
	$(call mutant_job,design,golden,$(MUTANT_$*_TOP),$(MUTANT_DIR)/$*_case)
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
	$(call mutant_sources,$(MUTANT_18_DIR),tests/mutants/survivor_18.sed,tests/mutants/lancelet_link_mon.sv)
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
mutant-proofs: ## prove the sign-off mutant check's three survivors equal to the release 1.1 RTL, one verdict each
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
	$(call mutant_sources,$(MUTANT_18_BOUNCE_DIR),tests/mutants/survivor_18.sed,)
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
