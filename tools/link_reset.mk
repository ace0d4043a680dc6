# Far resets that bounce, at the block's pins (finding R5-6): tests/link_reset/lancelet_bounce_tb.sv bounces rst_mon_n or rst_core_n
# on the release 1.2 RTL while the ring host writes a register of that domain in every frame, and checks the
# frames from the first accepted ring cycle after the last rise against the interface, and the links' word
# order and handshake inside. Six monitor sweeps: three pulses on a quiet link, and a power-up whose rst_mon_n
# pulses twice more, each with clk_mon at exactly twice clk_ring with its edges between clk_ring's, at exactly
# twice with every other edge on a clk_ring edge, and 0.4% fast. Four core sweeps of the same two kinds, with
# clk_core at its own rate and locked at seven cycles to a ring cycle. Each run must end with BENCH PASS.
LINK_BOUNCE_SRC = $(ECO2_SRC)
LINK_BOUNCE_DIR := build/link_reset/bounce
LINK_BOUNCE_RUNS := quiet quiet_coincident quiet_drift power_up power_up_coincident power_up_drift \
	core_quiet core_quiet_locked core_power_up core_power_up_locked
link_bounce_args_quiet :=
link_bounce_args_quiet_coincident := +mon_offset=2.32
link_bounce_args_quiet_drift := +mon_half=1.245
link_bounce_args_power_up := +power_up
link_bounce_args_power_up_coincident := +power_up +mon_offset=2.32
link_bounce_args_power_up_drift := +power_up +mon_half=1.245
link_bounce_args_core_quiet := +core
link_bounce_args_core_quiet_locked := +core +core_locked
link_bounce_args_core_power_up := +core +power_up
link_bounce_args_core_power_up_locked := +core +power_up +core_locked
LINK_BOUNCE_RTL_FILES = $(addprefix $(LINK_BOUNCE_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
LINK_BOUNCE_BENCH = $(BENCH_MODELS) $(addprefix $(LINK_BOUNCE_SRC)/tb/,lancelet_tb_pkg.sv lancelet_tb_ring.sv) \
	tests/link_reset/lancelet_tb_fifo_order.sv tests/link_reset/lancelet_bounce_tb.sv
# $(1) RTL files, $(2) log, $(3) plusargs
LINK_BOUNCE_SIM = $(SIM_RUN) --timescale 1ns/1ps --top lancelet_bounce_tb --seed 1 $(BENCH_SIM_START) $(1) \
	$(LINK_BOUNCE_BENCH) $(3) > $(2) 2>&1

.PHONY: link-bounce link-bounce-case
link-bounce: $(LINK_BOUNCE_SRC)/design.json ## far resets that bounce, at the pins of the release 1.2 RTL, ten sweeps
	$(call require_tool,$(SIM_TOOL))
	@mkdir -p $(LINK_BOUNCE_DIR); \
	for run in $(LINK_BOUNCE_RUNS); do \
		case $$run in \
			quiet) args="$(link_bounce_args_quiet)";; \
			quiet_coincident) args="$(link_bounce_args_quiet_coincident)";; \
			quiet_drift) args="$(link_bounce_args_quiet_drift)";; \
			power_up) args="$(link_bounce_args_power_up)";; \
			power_up_coincident) args="$(link_bounce_args_power_up_coincident)";; \
			power_up_drift) args="$(link_bounce_args_power_up_drift)";; \
			core_quiet) args="$(link_bounce_args_core_quiet)";; \
			core_quiet_locked) args="$(link_bounce_args_core_quiet_locked)";; \
			core_power_up) args="$(link_bounce_args_core_power_up)";; \
			core_power_up_locked) args="$(link_bounce_args_core_power_up_locked)";; \
		esac; \
		{ start=$$(date +%s); $(call LINK_BOUNCE_SIM,$(LINK_BOUNCE_RTL_FILES),$(LINK_BOUNCE_DIR)/$$run.log,$$args); \
		echo $$(( $$(date +%s) - start )) > $(LINK_BOUNCE_DIR)/$$run.seconds; } & \
	done; \
	wait; failed=0; \
	for run in $(LINK_BOUNCE_RUNS); do \
		log=$(LINK_BOUNCE_DIR)/$$run.log; seconds=$$(cat $(LINK_BOUNCE_DIR)/$$run.seconds); \
		if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "PASS  $$run: $$(grep '^bounce: offset' $$log | sed 's/^bounce: //'), $$seconds s"; \
		else \
			echo "FAIL  $$run: $$(grep -E '^bounce: offset|^BENCH FAIL \(' $$log | tr '\n' ' ')$$seconds s, log $$log"; failed=1; \
		fi; \
		grep '^bounce: links' $$log | sed 's/^bounce: /      /'; \
	done; \
	exit $$failed

# The bounce bench must refuse the link of release 1.1, whose monitor half can finish a link reset on the
# acknowledge of an earlier request. One gap pair of the coincident quiet sweep, 20 trials, reaches a word
# never pushed.
LINK_BOUNCE_CASE_DIR := build/link_reset/bounce_case

link-bounce-case: $(LINK_BOUNCE_SRC)/design.json $(ECO1_SRC)/design.json ## the bounce bench on the release 1.1 link, which it must refuse
	$(call require_tool,$(SIM_TOOL))
	@rm -rf $(LINK_BOUNCE_CASE_DIR) && mkdir -p $(LINK_BOUNCE_CASE_DIR)
	cp -r $(LINK_BOUNCE_SRC)/rtl $(LINK_BOUNCE_CASE_DIR)/rtl
	cp $(ECO1_SRC)/rtl/lancelet_link.sv $(LINK_BOUNCE_CASE_DIR)/rtl/lancelet_link.sv
	@! cmp -s $(LINK_BOUNCE_SRC)/rtl/lancelet_link.sv $(LINK_BOUNCE_CASE_DIR)/rtl/lancelet_link.sv \
		|| { echo "FAIL  the bad case changed nothing"; exit 1; }
	@$(call LINK_BOUNCE_SIM,$(subst $(LINK_BOUNCE_SRC)/rtl/,$(LINK_BOUNCE_CASE_DIR)/rtl/,$(LINK_BOUNCE_RTL_FILES)),$(LINK_BOUNCE_CASE_DIR)/bounce.log,+mon_offset=2.32 +g1=4 +g2=7 +w_last=1); \
	if grep -q '^BENCH FAIL (' $(LINK_BOUNCE_CASE_DIR)/bounce.log; then \
		echo "PASS  the bounce bench refuses the release 1.1 link: $$(grep -m 1 '^BENCH FAIL bounce' $(LINK_BOUNCE_CASE_DIR)/bounce.log | cut -c 12-)"; \
		grep -m 1 '^BENCH FAIL link order' $(LINK_BOUNCE_CASE_DIR)/bounce.log | cut -c 12- | sed 's/^/      /'; \
		grep '^bounce: links' $(LINK_BOUNCE_CASE_DIR)/bounce.log | sed 's/^bounce: /      /'; \
	else \
		echo "FAIL  the bounce bench passed the release 1.1 link, log $(LINK_BOUNCE_CASE_DIR)/bounce.log"; exit 1; \
	fi

# Word order on both links in every run of the testbench: the shipped bench (release 1.3) under a top that
# reads the ends of the four link FIFOs by hierarchy (tests/link_reset/lancelet_tb_order.sv), and with it the
# arm scale of each lane, held from a valid sample's products to its correction (tests/lane). The sign-off
# command's bench must keep to the pins, so these checkers run here and not in its runs. Each run must end
# with BENCH PASS.
LINK_ORDER_BENCH_DIR := build/link_reset/bench_order
LINK_ORDER_BENCH_FILES = tests/link_reset/lancelet_tb_fifo_order.sv tests/lane/lancelet_tb_scale_hold.sv \
	tests/link_reset/lancelet_tb_order.sv
LINK_ORDER_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("$(ECO3_SRC)/design.json"))["bench"]["plusargs"]))')
# $(1) RTL files, $(2) folder
define link_order_bench_run
	@mkdir -p $(2)
	@failed=0; \
	for run in $(LINK_ORDER_BENCH_RUNS); do \
		$(SIM_RUN) --timescale 1ns/1ps --top lancelet_tb_order --seed 1 $(BENCH_SIM_START) $(1) $(BENCH_MODELS) \
			$(addprefix $(ECO3_SRC)/,$(BENCH_FILES)) $(LINK_ORDER_BENCH_FILES) +test=$$run > $(2)/$$run.log 2>&1 & \
	done; \
	wait; \
	for run in $(LINK_ORDER_BENCH_RUNS); do \
		log=$(2)/$$run.log; \
		if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] && grep -q '^link order: ' $$log; then \
			echo "PASS  $$run: $$(grep '^link order: ' $$log | sed 's/^link order: //')"; \
		else \
			echo "FAIL  $$run: $$(grep -m 1 -E '^BENCH FAIL' $$log || echo 'no verdict'), log $$log"; failed=1; \
		fi; \
	done; \
	exit $$failed
endef

.PHONY: link-order-bench link-order-bench-case scale-hold-case
link-order-bench: $(ECO3_SRC)/design.json ## every run of the shipped bench with the word order of both links and the arm scales checked inside
	$(call require_tool,$(SIM_TOOL))
	$(call link_order_bench_run,$(addprefix $(ECO3_SRC)/,$(RTL_FILES)),$(LINK_ORDER_BENCH_DIR))

# The order checkers must refuse a link whose FIFO read end keeps its pointers through a clear.
LINK_ORDER_BENCH_CASE_DIR := build/link_reset/bench_order_case

link-order-bench-case: $(ECO3_SRC)/design.json ## the reset runs with the order checkers on a link whose read end keeps its pointers, which they must refuse
	$(call require_tool,$(SIM_TOOL))
	@rm -rf $(LINK_ORDER_BENCH_CASE_DIR) && mkdir -p $(LINK_ORDER_BENCH_CASE_DIR)
	cp -r $(ECO3_SRC)/rtl $(LINK_ORDER_BENCH_CASE_DIR)/rtl
	sed -i -f tests/cases/link_reset/read_keeps_pointers.sed $(LINK_ORDER_BENCH_CASE_DIR)/rtl/lancelet_async_fifo.sv
	@! cmp -s $(ECO3_SRC)/rtl/lancelet_async_fifo.sv $(LINK_ORDER_BENCH_CASE_DIR)/rtl/lancelet_async_fifo.sv \
		|| { echo "FAIL  the bad case changed nothing"; exit 1; }
	@$(SIM_RUN) --timescale 1ns/1ps --top lancelet_tb_order --seed 1 $(BENCH_SIM_START) \
		$(addprefix $(LINK_ORDER_BENCH_CASE_DIR)/,$(RTL_FILES)) $(BENCH_MODELS) $(addprefix $(ECO3_SRC)/,$(BENCH_FILES)) \
		$(LINK_ORDER_BENCH_FILES) +test=reset_ring > $(LINK_ORDER_BENCH_CASE_DIR)/reset_ring.log 2>&1; \
	if grep -q '^BENCH FAIL link order' $(LINK_ORDER_BENCH_CASE_DIR)/reset_ring.log; then \
		echo "PASS  the order checkers refuse the bad link: $$(grep -m 1 '^BENCH FAIL link order' $(LINK_ORDER_BENCH_CASE_DIR)/reset_ring.log | cut -c 12-)"; \
	else \
		echo "FAIL  the order checkers did not refuse the bad link, log $(LINK_ORDER_BENCH_CASE_DIR)/reset_ring.log"; exit 1; \
	fi

# The scale checkers must refuse a lane whose arm scale steps under valid samples.
SCALE_HOLD_CASE_DIR := build/link_reset/scale_hold_case

scale-hold-case: $(ECO3_SRC)/design.json ## the latency run with the scale checkers on a lane whose K steps mid-chirp, which they must refuse
	$(call require_tool,$(SIM_TOOL))
	@rm -rf $(SCALE_HOLD_CASE_DIR) && mkdir -p $(SCALE_HOLD_CASE_DIR)
	cp -r $(ECO3_SRC)/rtl $(SCALE_HOLD_CASE_DIR)/rtl
	sed -i -f tests/cases/lanes/scale_steps.sed $(SCALE_HOLD_CASE_DIR)/rtl/lancelet_lane.sv
	@! cmp -s $(ECO3_SRC)/rtl/lancelet_lane.sv $(SCALE_HOLD_CASE_DIR)/rtl/lancelet_lane.sv \
		|| { echo "FAIL  the bad case changed nothing"; exit 1; }
	@$(SIM_RUN) --timescale 1ns/1ps --top lancelet_tb_order --seed 1 $(BENCH_SIM_START) \
		$(addprefix $(SCALE_HOLD_CASE_DIR)/,$(RTL_FILES)) $(BENCH_MODELS) $(addprefix $(ECO3_SRC)/,$(BENCH_FILES)) \
		$(LINK_ORDER_BENCH_FILES) +test=latency > $(SCALE_HOLD_CASE_DIR)/latency.log 2>&1; \
	if grep -q '^BENCH FAIL scale hold' $(SCALE_HOLD_CASE_DIR)/latency.log; then \
		echo "PASS  the scale checkers refuse the bad lane: $$(grep -m 1 '^BENCH FAIL scale hold' $(SCALE_HOLD_CASE_DIR)/latency.log | cut -c 12-)"; \
	else \
		echo "FAIL  the scale checkers did not refuse the bad lane, log $(SCALE_HOLD_CASE_DIR)/latency.log"; exit 1; \
	fi
