# Survivor 18 on the release 1.2 monitor link: the first stage checked at every ring edge without reset
[tasks]
search
prove

[options]
search: mode bmc
search: depth 100
prove: mode prove
multiclock on
timeout 1800

[engines]
search: abc bmc3
prove: abc pdr

[script]
read_slang --top lancelet_link_mon_check -G FIRST_STAGE=1 ICGx1_ASAP7_75t_R.sv lancelet_sync.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_clock_gate.sv lancelet_mon_regs.sv lancelet_link_mon.sv lancelet_power_up_reset.sv lancelet_clock_ratio.sv lancelet_two_to_one.sv lancelet_first_stage_check.sv lancelet_link_mon_check.sv
# The FIFOs' pointer spacing assertions stay with the bench, because the ring's pushes here keep no frame spacing.
chformal -remove c:*_spacing*
prep -flatten

[files]
tests/lane/ICGx1_ASAP7_75t_R.sv
build/eco2/src/rtl/lancelet_sync.sv
build/eco2/src/rtl/lancelet_async_fifo.sv
build/eco2/src/rtl/lancelet_link.sv
build/eco2/src/rtl/lancelet_clock_gate.sv
build/eco2/src/rtl/lancelet_mon_regs.sv
tests/mutants/lancelet_link_mon.sv
tests/mutants/lancelet_power_up_reset.sv
tests/mutants/lancelet_clock_ratio.sv
tests/mutants/lancelet_two_to_one.sv
tests/mutants/lancelet_first_stage_check.sv
tests/mutants/lancelet_link_mon_check.sv
