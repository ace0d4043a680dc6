# Request order across link resets on the monitor link (finding R5-6 of the design review)
#
# sby checks the release 1.1 monitor link with the monitor registers as its far end, the ring's rules at its
# other end (a push only while the link is ready and not full, at most one a frame of nine ring cycles), the
# power-up reset of both domains and the clocks of the survivor 18 model. Every push carries its own number,
# and the monitor end must take only pushed numbers, each once and in order. Seven searches of 80 steps each
# look for a run that breaks this under a stated pattern of resets and clocks; the last has no reset after
# power-up, which a sound link must pass. A counterexample is a FAIL, a search that ends with none is
# reported as bounded and not proved, and anything else (a time-out, an error, a missing tool) fails the
# target.
LINK_ORDER_DIR := build/link_reset
LINK_ORDER_SEARCHES := strict_two strict_one strict_wide drift_two drift_wide ring_only
LINK_ORDER_TASKS := $(LINK_ORDER_SEARCHES) none

link_order_what_strict_two := 2:1 clocks at a fixed phase, two monitor resets of one edge or more
link_order_what_strict_one := 2:1 clocks at a fixed phase, one monitor reset of one edge or more
link_order_what_strict_wide := 2:1 clocks at a fixed phase, two monitor resets of four edges or more
link_order_what_drift_two := monitor clock drifting about twice the ring clock, two monitor resets of one edge or more
link_order_what_drift_wide := monitor clock drifting about twice the ring clock, two monitor resets of four edges or more
link_order_what_ring_only := monitor clock drifting about twice the ring clock, ring resets only
link_order_what_none := 2:1 clocks at a fixed phase, no reset after power-up

.PHONY: link-order
link-order: $(ECO1_SRC)/design.json ## search the monitor link for requests taken out of order across link resets (finding R5-6; fails while it is open)
	@command -v sby > /dev/null || { echo "sby is not installed" >&2; exit 1; }
	@mkdir -p $(LINK_ORDER_DIR); \
	for task in $(LINK_ORDER_TASKS); do \
		rm -rf $(LINK_ORDER_DIR)/$$task; \
		sby -f -d $(LINK_ORDER_DIR)/$$task tests/link_reset/link_order.sby $$task > $(LINK_ORDER_DIR)/$$task.log 2>&1 & \
	done; \
	wait; failed=0; \
	for task in $(LINK_ORDER_TASKS); do \
		log=$(LINK_ORDER_DIR)/$$task.log; \
		case $$task in \
			strict_two) what="$(link_order_what_strict_two)";; \
			strict_one) what="$(link_order_what_strict_one)";; \
			strict_wide) what="$(link_order_what_strict_wide)";; \
			drift_two) what="$(link_order_what_drift_two)";; \
			drift_wide) what="$(link_order_what_drift_wide)";; \
			ring_only) what="$(link_order_what_ring_only)";; \
			none) what="$(link_order_what_none)";; \
		esac; \
		seconds=$$(grep -o 'Elapsed clock time \[H:MM:SS (secs)\]: [0-9:]* ([0-9]*)' $$log | grep -o '([0-9]*)' | tr -d '()'); \
		if grep -q 'DONE (FAIL' $$log; then \
			step=$$(grep -m 1 -o 'failed assertion [^ ]* at [^ ]* step [0-9]*' $$log | sed 's/.*step /step /'); \
			echo "FAIL  $$task ($$what): a word taken out of order at $$step, trace $(LINK_ORDER_DIR)/$$task/engine_0/trace.vcd, $$seconds s"; \
			failed=1; \
		elif grep -q 'DONE (PASS' $$log; then \
			echo "NONE  $$task ($$what): no counterexample within 80 steps, a bounded search and not a proof, $$seconds s"; \
		else \
			echo "FAIL  $$task ($$what): no verdict, $$(grep -m 1 -o 'DONE.*' $$log || echo 'sby did not finish'), log $$log"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# The same finding at the block's pins: tests/link_reset/lancelet_bounce_tb.sv bounces rst_mon_n on the release
# 1.1 RTL while the ring host writes a monitor register in every frame, and checks the frames after the last
# rise against the interface. Six sweeps: three monitor pulses on a quiet link, and a power-up whose rst_mon_n
# pulses twice more, each with clk_mon at exactly twice clk_ring with its edges between clk_ring's, at exactly
# twice with every other edge on a clk_ring edge, and 0.4% fast. Each run must end with BENCH PASS; its last
# lines give the trials and a diagnosis (not a check) of what the link did inside.
LINK_BOUNCE_DIR := $(LINK_ORDER_DIR)/bounce
LINK_BOUNCE_RUNS := quiet quiet_coincident quiet_drift power_up power_up_coincident power_up_drift
link_bounce_args_quiet :=
link_bounce_args_quiet_coincident := +mon_offset=2.32
link_bounce_args_quiet_drift := +mon_half=1.245
link_bounce_args_power_up := +power_up
link_bounce_args_power_up_coincident := +power_up +mon_offset=2.32
link_bounce_args_power_up_drift := +power_up +mon_half=1.245
LINK_BOUNCE_BENCH = $(BENCH_MODELS) $(ECO1_SRC)/tb/lancelet_tb_pkg.sv $(ECO1_SRC)/tb/lancelet_tb_ring.sv \
	tests/link_reset/lancelet_bounce_tb.sv
# $(1) RTL files, $(2) log, $(3) plusargs
LINK_BOUNCE_SIM = $(SIM_RUN) --timescale 1ns/1ps --top lancelet_bounce_tb --seed 1 $(BENCH_SIM_START) $(1) \
	$(LINK_BOUNCE_BENCH) $(3) > $(2) 2>&1

.PHONY: link-bounce link-bounce-case
link-bounce: $(ECO1_SRC)/design.json ## monitor resets that bounce, at the pins of the release 1.1 RTL, six sweeps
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
		esac; \
		$(call LINK_BOUNCE_SIM,$(ECO1_RTL_FILES),$(LINK_BOUNCE_DIR)/$$run.log,$$args) & \
	done; \
	wait; failed=0; \
	for run in $(LINK_BOUNCE_RUNS); do \
		log=$(LINK_BOUNCE_DIR)/$$run.log; \
		if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "PASS  $$run: $$(grep '^bounce: offset' $$log | sed 's/^bounce: //')"; \
		else \
			echo "FAIL  $$run: $$(grep -E '^bounce: offset|^BENCH FAIL \(' $$log | tr '\n' ' '), log $$log"; failed=1; \
		fi; \
		grep '^bounce: diagnosis' $$log | sed 's/^bounce: /      /'; \
	done; \
	exit $$failed

# The bounce bench must refuse a link whose ring half keeps its FIFO ends through a monitor reset.
LINK_BOUNCE_CASE_DIR := $(LINK_ORDER_DIR)/bounce_case

link-bounce-case: $(ECO1_SRC)/design.json ## the bounce bench on the bad link of tests/cases/link_reset, which it must fail
	$(call require_tool,$(SIM_TOOL))
	@rm -rf $(LINK_BOUNCE_CASE_DIR) && mkdir -p $(LINK_BOUNCE_CASE_DIR)
	cp -r $(ECO1_SRC)/rtl $(LINK_BOUNCE_CASE_DIR)/rtl
	sed -i -f tests/cases/link_reset/ring_keeps_pointers.sed $(LINK_BOUNCE_CASE_DIR)/rtl/lancelet_link.sv
	@! cmp -s $(ECO1_SRC)/rtl/lancelet_link.sv $(LINK_BOUNCE_CASE_DIR)/rtl/lancelet_link.sv \
		|| { echo "FAIL  the bad case changed nothing"; exit 1; }
	@$(call LINK_BOUNCE_SIM,$(subst $(ECO1_SRC)/rtl/,$(LINK_BOUNCE_CASE_DIR)/rtl/,$(ECO1_RTL_FILES)),$(LINK_BOUNCE_CASE_DIR)/bounce.log,+g_last=4); \
	if grep -q '^BENCH FAIL (' $(LINK_BOUNCE_CASE_DIR)/bounce.log; then \
		echo "PASS  the bounce bench refuses the bad link: $$(grep -m 1 '^BENCH FAIL bounce' $(LINK_BOUNCE_CASE_DIR)/bounce.log | cut -c 12-)"; \
	else \
		echo "FAIL  the bounce bench passed the bad link, log $(LINK_BOUNCE_CASE_DIR)/bounce.log"; exit 1; \
	fi
