# Unit testbench of the lane: make -C tests/lane LANES=4
ROOT  := $(abspath ../..)
FLOW_HOME ?= /opt/orfs/flow
LANES ?= 4
BUILD ?= $(ROOT)/build/lane/lanes_$(LANES)
RTL_DIR ?= $(ROOT)/rtl
RTL   := $(addprefix $(RTL_DIR)/,lancelet_lane.sv lancelet_phase_gen.sv lancelet_sine_lookup.sv \
         lancelet_arm_scale.sv lancelet_arcsine.sv lancelet_csa_tree.sv lancelet_sram_256x32.sv \
         lancelet_clock_gate.sv)
MODELS := $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v ICGx1_ASAP7_75t_R.sv

run: $(BUILD)/obj/Vlane_tb
	$(BUILD)/obj/Vlane_tb

# the kit's SRAM model carries a specify block and an unused notifier
$(BUILD)/obj/Vlane_tb: lane_tb.sv $(RTL) $(MODELS)
	@mkdir -p $(BUILD)/obj
	verilator --binary --timing --timescale 1ns/1ps -j 2 -CFLAGS -O0 -Wno-fatal -Wno-SPECIFYIGN -Wno-UNUSEDSIGNAL \
	  -GLANES=$(LANES) --top lane_tb -Mdir $(BUILD)/obj $(RTL) $(MODELS) lane_tb.sv

.PHONY: run
