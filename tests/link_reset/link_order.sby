# Request order across link resets on the monitor link (finding R5-6 of the design review)
# Each task searches for a run in which the monitor end takes a word that the ring never pushed, or takes one
# twice or out of turn; none has no reset after power-up, as a run that a sound link must pass.
[tasks]
strict_two
strict_one
strict_wide
drift_two
drift_wide
ring_only
none

[options]
mode bmc
depth 80
multiclock on
timeout 3600

[engines]
abc bmc3

[script]
strict_two: read_slang --top lancelet_link_order_check -G STRICT=1 -G RING_RESETS=0 -G MAX_FAR_RESETS=2 ICGx1_ASAP7_75t_R.sv lancelet_sync.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_clock_gate.sv lancelet_mon_regs.sv lancelet_link_mon.sv lancelet_power_up_reset.sv lancelet_clock_ratio.sv lancelet_two_to_one.sv lancelet_first_stage_check.sv lancelet_link_mon_check.sv lancelet_link_order_check.sv
strict_one: read_slang --top lancelet_link_order_check -G STRICT=1 -G RING_RESETS=0 -G MAX_FAR_RESETS=1 ICGx1_ASAP7_75t_R.sv lancelet_sync.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_clock_gate.sv lancelet_mon_regs.sv lancelet_link_mon.sv lancelet_power_up_reset.sv lancelet_clock_ratio.sv lancelet_two_to_one.sv lancelet_first_stage_check.sv lancelet_link_mon_check.sv lancelet_link_order_check.sv
strict_wide: read_slang --top lancelet_link_order_check -G STRICT=1 -G RING_RESETS=0 -G MAX_FAR_RESETS=2 -G MIN_FAR_RESET=4 ICGx1_ASAP7_75t_R.sv lancelet_sync.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_clock_gate.sv lancelet_mon_regs.sv lancelet_link_mon.sv lancelet_power_up_reset.sv lancelet_clock_ratio.sv lancelet_two_to_one.sv lancelet_first_stage_check.sv lancelet_link_mon_check.sv lancelet_link_order_check.sv
drift_two: read_slang --top lancelet_link_order_check -G FAR_EDGES=3 -G RING_RESETS=0 -G MAX_FAR_RESETS=2 ICGx1_ASAP7_75t_R.sv lancelet_sync.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_clock_gate.sv lancelet_mon_regs.sv lancelet_link_mon.sv lancelet_power_up_reset.sv lancelet_clock_ratio.sv lancelet_two_to_one.sv lancelet_first_stage_check.sv lancelet_link_mon_check.sv lancelet_link_order_check.sv
drift_wide: read_slang --top lancelet_link_order_check -G FAR_EDGES=3 -G RING_RESETS=0 -G MAX_FAR_RESETS=2 -G MIN_FAR_RESET=4 ICGx1_ASAP7_75t_R.sv lancelet_sync.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_clock_gate.sv lancelet_mon_regs.sv lancelet_link_mon.sv lancelet_power_up_reset.sv lancelet_clock_ratio.sv lancelet_two_to_one.sv lancelet_first_stage_check.sv lancelet_link_mon_check.sv lancelet_link_order_check.sv
ring_only: read_slang --top lancelet_link_order_check -G FAR_EDGES=3 -G RING_RESETS=1 -G MAX_FAR_RESETS=0 ICGx1_ASAP7_75t_R.sv lancelet_sync.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_clock_gate.sv lancelet_mon_regs.sv lancelet_link_mon.sv lancelet_power_up_reset.sv lancelet_clock_ratio.sv lancelet_two_to_one.sv lancelet_first_stage_check.sv lancelet_link_mon_check.sv lancelet_link_order_check.sv
none: read_slang --top lancelet_link_order_check -G STRICT=1 -G RING_RESETS=0 -G MAX_FAR_RESETS=0 ICGx1_ASAP7_75t_R.sv lancelet_sync.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_clock_gate.sv lancelet_mon_regs.sv lancelet_link_mon.sv lancelet_power_up_reset.sv lancelet_clock_ratio.sv lancelet_two_to_one.sv lancelet_first_stage_check.sv lancelet_link_mon_check.sv lancelet_link_order_check.sv
# The FIFOs' pointer spacing assertions stay with the bench; the ring's spacing is assumed in the check.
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
tests/mutants/lancelet_clock_ratio.sv
tests/mutants/lancelet_two_to_one.sv
tests/mutants/lancelet_first_stage_check.sv
tests/mutants/lancelet_link_mon_check.sv
tests/link_reset/lancelet_link_order_check.sv
