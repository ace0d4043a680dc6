# Link order across link resets (release 1.2; findings R5-6 and R6-2 to R6-4 of the design review)
#
# sby proves on the release 1.2 link alone, between free clocks and free resets, that neither half clears its
# FIFO ends while the other runs, and then, with that as a proved fact, that the far end takes only pushed
# words, each once and in order, and so does the ring (tests/link_reset/lancelet_link_proof.sv). The proofs
# run for the monitor link's synchronizer depth and the core link's. Three searches must fail: the release 1.1
# link under the same rules, the 1.2 link when resets of both domains may overlap briefly, and a search for
# traffic on both links after resets of both domains, which shows that the proofs' runs reach traffic. A proof
# that ends undecided within its budget fails the target, unless signoff/pending lists it as open.
LINK_ORDER_DIR := build/link_order
LINK_ORDER_PROOFS := monitor_halves core_halves monitor_order core_order
LINK_ORDER_REFUSED := release_1_1 joint_short monitor_reach
LINK_ORDER_BUDGET_S ?= 1800
LINK_ORDER_SOURCES := $(LINK_ORDER_DIR)/src/lancelet_async_fifo.sv $(LINK_ORDER_DIR)/src/lancelet_link.sv \
	$(LINK_ORDER_DIR)/src/release_1_1_link.sv

link_order_what_monitor_halves := monitor link, neither half clears while the other runs
link_order_what_core_halves := core link, neither half clears while the other runs
link_order_what_monitor_order := monitor link, words taken only if pushed, once and in order
link_order_what_core_order := core link, words taken only if pushed, once and in order
link_order_what_release_1_1 := release 1.1 link, which must be refused
link_order_what_joint_short := release 1.2 link with joint resets of any length, which must be refused
link_order_what_monitor_reach := traffic on both links after resets of both domains, which must be reached

# The proofs' copies: the FIFO with the pointer synchronizers that know their launching clock
$(LINK_ORDER_DIR)/src/lancelet_async_fifo.sv: $(ECO2_SRC)/design.json tests/link_reset/pointer_sync.sed
	@mkdir -p $(@D)
	sed -f tests/link_reset/pointer_sync.sed $(ECO2_SRC)/rtl/lancelet_async_fifo.sv > $@
	@test $$(grep -c 'lancelet_pointer_sync #' $@) -eq 2 || { echo "pointer synchronizers not found in the FIFO" >&2; rm -f $@; exit 1; }

$(LINK_ORDER_DIR)/src/lancelet_link.sv: $(ECO2_SRC)/design.json
	@mkdir -p $(@D)
	cp $(ECO2_SRC)/rtl/lancelet_link.sv $@

$(LINK_ORDER_DIR)/src/release_1_1_link.sv: $(ECO1_SRC)/design.json
	@mkdir -p $(@D)
	cp $(ECO1_SRC)/rtl/lancelet_link.sv $@

# $(1) tasks
define link_order_run
	@command -v sby > /dev/null || { echo "sby is not installed" >&2; exit 1; }
	@for task in $(1); do \
		rm -rf $(LINK_ORDER_DIR)/$$task; \
		timeout $(LINK_ORDER_BUDGET_S) sby -f -d $(LINK_ORDER_DIR)/$$task tests/link_reset/link_order.sby $$task \
			> $(LINK_ORDER_DIR)/$$task.log 2>&1 & \
	done; \
	wait; failed=0; \
	for task in $(1); do \
		log=$(LINK_ORDER_DIR)/$$task.log; \
		case $$task in \
			monitor_halves) what="$(link_order_what_monitor_halves)";; \
			core_halves) what="$(link_order_what_core_halves)";; \
			monitor_order) what="$(link_order_what_monitor_order)";; \
			core_order) what="$(link_order_what_core_order)";; \
			release_1_1) what="$(link_order_what_release_1_1)";; \
			joint_short) what="$(link_order_what_joint_short)";; \
			monitor_reach) what="$(link_order_what_monitor_reach)";; \
		esac; \
		seconds=$$(grep -o 'Elapsed clock time \[H:MM:SS (secs)\]: [0-9:]* ([0-9]*)' $$log | grep -o '([0-9]*)' | tr -d '()'); \
		step=$$(grep -m 1 -o 'failed assertion .* step [0-9]*' $$log | sed 's/.*step /step /'); \
		test -n "$$step" || step=$$(grep -m 1 -o 'asserted in frame [0-9]*' $$log | sed 's/.*frame /step /'); \
		case " $(LINK_ORDER_REFUSED) " in *" $$task "*) refuse=1;; *) refuse=0;; esac; \
		if [ $$refuse -eq 0 ] && grep -q 'DONE (PASS' $$log; then \
			echo "PASS  $$task ($$what): proved, $$seconds s"; \
		elif [ $$refuse -eq 1 ] && grep -q -e 'DONE (FAIL' -e 'returned FAIL' $$log; then \
			echo "PASS  $$task ($$what): counterexample at $$step, trace $(LINK_ORDER_DIR)/$$task/engine_0/trace.vcd, $$seconds s"; \
		elif grep -q 'DONE (FAIL' $$log; then \
			echo "FAIL  $$task ($$what): counterexample at $$step, trace $(LINK_ORDER_DIR)/$$task/engine_0/trace.vcd"; failed=1; \
		elif grep -q 'DONE (PASS' $$log; then \
			echo "FAIL  $$task ($$what): no counterexample where one must be found"; failed=1; \
		elif [ $$refuse -eq 0 ] && grep -q "^link_order_$$task " signoff/pending; then \
			echo "OPEN  $$task ($$what): undecided within $(LINK_ORDER_BUDGET_S) s, listed in signoff/pending"; \
		else \
			echo "FAIL  $$task ($$what): no verdict, $$(grep -m 1 -o 'DONE.*' $$log || echo 'sby did not finish'), log $$log"; failed=1; \
		fi; \
	done; \
	exit $$failed
endef

.PHONY: link-order link-order-case
link-order: $(LINK_ORDER_SOURCES) ## prove the link's order on the release 1.2 link, and see the 1.1 link and short joint resets refused
	$(call link_order_run,$(LINK_ORDER_PROOFS) $(LINK_ORDER_REFUSED))

link-order-case: $(LINK_ORDER_SOURCES) ## the link-order search on the release 1.1 link, which must be refused
	$(call link_order_run,release_1_1)
