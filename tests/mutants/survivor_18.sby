[tasks]
search
prove
exact

[options]
search: mode bmc
search: depth 100
prove: mode prove
exact: mode prove
multiclock on
timeout 1200

[engines]
search: abc bmc3
prove: abc pdr
exact: abc pdr

[script]
~exact: read_slang --top lancelet_link_mon_check ICGx1_ASAP7_75t_R.sv lancelet_sync.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_clock_gate.sv lancelet_mon_regs.sv lancelet_link_mon.sv lancelet_power_up_reset.sv lancelet_first_stage_check.sv lancelet_clock_ratio.sv lancelet_two_to_one.sv lancelet_link_mon_check.sv
exact: read_slang --top lancelet_link_mon_check -G FAR_EDGES=2 ICGx1_ASAP7_75t_R.sv lancelet_sync.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_clock_gate.sv lancelet_mon_regs.sv lancelet_link_mon.sv lancelet_power_up_reset.sv lancelet_first_stage_check.sv lancelet_clock_ratio.sv lancelet_two_to_one.sv lancelet_link_mon_check.sv
# The FIFOs' pointer spacing assertions stay with the bench, because the ring's pushes here keep no frame spacing.
chformal -remove c:*_spacing*
prep -flatten

[files]
tests/lane/ICGx1_ASAP7_75t_R.sv
build/eco1/src/rtl/lancelet_sync.sv
build/eco1/src/rtl/lancelet_async_fifo.sv
build/eco1/src/rtl/lancelet_link.sv
build/eco1/src/rtl/lancelet_clock_gate.sv
build/eco1/src/rtl/lancelet_mon_regs.sv
tests/mutants/lancelet_link_mon.sv
tests/mutants/lancelet_power_up_reset.sv
tests/mutants/lancelet_first_stage_check.sv
tests/mutants/lancelet_clock_ratio.sv
tests/mutants/lancelet_two_to_one.sv
tests/mutants/lancelet_link_mon_check.sv
