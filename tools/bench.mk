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

# The bench must refuse a link whose far half keeps its FIFO ends through a ring reset.
BENCH_CASE_DIR := build/bench_case

.PHONY: bench-case
bench-case: ## ring reset run in the simulator on the bad link of tests/cases/link, which it must fail
	$(call require_tool,$(SIM_TOOL))
	@rm -rf $(BENCH_CASE_DIR) && mkdir -p $(BENCH_CASE_DIR)
	cp -r rtl $(BENCH_CASE_DIR)/rtl
	sed -i -f tests/cases/link/far_keeps_pointers.sed $(BENCH_CASE_DIR)/rtl/lancelet_link.sv
	@! cmp -s rtl/lancelet_link.sv $(BENCH_CASE_DIR)/rtl/lancelet_link.sv \
		|| { echo "FAIL  the bad case changed nothing"; exit 1; }
	@$(SIM_RUN) --timescale 1ns/1ps --top lancelet_tb --seed 1 $(BENCH_SIM_START) \
		$(addprefix $(BENCH_CASE_DIR)/,$(RTL_FILES)) $(BENCH_MODELS) $(BENCH_FILES) +test=reset_ring \
		> $(BENCH_CASE_DIR)/reset_ring.log 2>&1; \
	if grep -q "BENCH FAIL" $(BENCH_CASE_DIR)/reset_ring.log; then \
		echo "PASS  the ring reset run refuses the bad link: $$(grep -m 1 'BENCH FAIL' $(BENCH_CASE_DIR)/reset_ring.log)"; \
	elif grep -q "BENCH PASS" $(BENCH_CASE_DIR)/reset_ring.log; then \
		echo "FAIL  the ring reset run passed the bad link"; exit 1; \
	else \
		echo "FAIL  the ring reset run did not finish on the bad link, log in $(BENCH_CASE_DIR)/reset_ring.log"; exit 1; \
	fi
