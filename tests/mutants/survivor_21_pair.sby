# Survivor 21 against the release lane at the lane's own outputs, tables abstracted
[tasks]
prove
case

[options]
prove: mode prove
case: mode bmc
case: depth 60
multiclock on
timeout 900

[engines]
prove: abc pdr
case: abc bmc3

[script]
prove: read_slang --top lancelet_lane_pair ICGx1_ASAP7_75t_R.sv fakeram7_256x32_free.sv lancelet_clock_gate.sv lancelet_sram_256x32.sv lancelet_csa_tree.sv lancelet_phase_gen.sv lancelet_sine_lookup.sv lancelet_arm_scale.sv lancelet_arcsine.sv lancelet_lane.sv lancelet_lane_mutant.sv lancelet_lane_pair.sv
case: read_slang --top lancelet_lane_pair ICGx1_ASAP7_75t_R.sv fakeram7_256x32_free.sv lancelet_clock_gate.sv lancelet_sram_256x32.sv lancelet_csa_tree.sv lancelet_phase_gen.sv lancelet_sine_lookup.sv lancelet_arm_scale.sv lancelet_arcsine.sv lancelet_lane.sv lancelet_lane_case.sv lancelet_lane_pair.sv
prep -flatten -top lancelet_lane_pair

[files]
tests/lane/ICGx1_ASAP7_75t_R.sv
tests/mutants/fakeram7_256x32_free.sv
build/eco2/src/rtl/lancelet_clock_gate.sv
build/eco2/src/rtl/lancelet_sram_256x32.sv
build/eco2/src/rtl/lancelet_csa_tree.sv
build/eco2/src/rtl/lancelet_phase_gen.sv
build/eco2/src/rtl/lancelet_sine_lookup.sv
build/eco2/src/rtl/lancelet_arm_scale.sv
build/eco2/src/rtl/lancelet_arcsine.sv
build/eco2/src/rtl/lancelet_lane.sv
build/mutants/21_pair/lancelet_lane_mutant.sv
build/mutants/21_pair/lancelet_lane_case.sv
tests/mutants/lancelet_lane_pair.sv
