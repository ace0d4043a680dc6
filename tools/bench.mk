# The top-level testbench in the simulator, one run per plusargs entry of design.json

BENCH_SIM_DIR := build/bench_sim
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
# The design starts from random two-state values, as in sign-off's gate-level runs. In four states the
# runs that load only the table entries they read fail: an unloaded entry is X, and X times a zero scale
# is X. The SRAM models overwrite on a write, where the kit's OR the new word into the old one.
BENCH_SIM_START = --two-state=random:1 --two-state-module lancelet
BENCH_KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog
BENCH_MODELS = tests/models/fakeram7_256x32.v tests/models/fakeram_256x64.v \
	$(BENCH_KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench-sim
bench-sim: ## every testbench run in the simulator from a random start; each must end with BENCH PASS
	$(call require_tool,$(SIM_TOOL))
	@mkdir -p $(BENCH_SIM_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		$(SIM_RUN) --timescale 1ns/1ps --top lancelet_tb --seed 1 $(BENCH_SIM_START) $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) \
			+test=$$run > $(BENCH_SIM_DIR)/$$run.log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(grep -E 'BENCH (PASS|FAIL)' $(BENCH_SIM_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "PASS  $$run"; \
		else \
			echo "FAIL  $$run (exit $$status), log in $(BENCH_SIM_DIR)/$$run.log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	test $$failed -eq 0
