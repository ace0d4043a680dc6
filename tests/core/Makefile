# Unit testbench of the sequencer and the core registers: make -C tests/core LANES=4
ROOT  := $(abspath ../..)
LANES ?= 4
BUILD ?= $(ROOT)/build/core/lanes_$(LANES)
RTL_DIR ?= $(ROOT)/rtl
RTL   := $(addprefix $(RTL_DIR)/,lancelet_core_regs.sv lancelet_sequencer.sv lancelet_reset_sync.sv \
         lancelet_clock_gate.sv)
MODELS := ICGx1_ASAP7_75t_R.v

run: $(BUILD)/obj/Vtb_core
	$(BUILD)/obj/Vtb_core | tee $(BUILD)/run.log
	@grep -q "CORE UNIT PASS" $(BUILD)/run.log

$(BUILD)/obj/Vtb_core: tb_core.sv $(RTL) $(MODELS)
	@mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-UNUSEDSIGNAL \
	  -GLANES=$(LANES) --top tb_core -Mdir $(BUILD)/obj $(RTL) $(MODELS) tb_core.sv

.PHONY: run
