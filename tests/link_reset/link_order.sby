# The link's order across link resets: proofs on the release 1.2 link, and searches that must fail
[tasks]
monitor_halves
core_halves
monitor_order
core_order
release_1_1
joint_short
monitor_reach

[options]
monitor_halves: mode prove
core_halves: mode prove
monitor_order: mode prove
core_order: mode prove
release_1_1: mode bmc
release_1_1: depth 100
joint_short: mode bmc
joint_short: depth 100
monitor_reach: mode bmc
monitor_reach: depth 130
multiclock on
timeout 5400

[engines]
monitor_halves: abc pdr
core_halves: abc pdr
monitor_order: abc pdr
core_order: abc pdr
release_1_1: abc bmc3
joint_short: abc bmc3
monitor_reach: abc bmc3

[script]
read_verilog -formal formal_step.v
monitor_halves: read_slang --top lancelet_link_proof -G FAR_STAGES=2 -G TRACKED=1 -G HALVES_ONLY=1 lancelet_sync_free.sv lancelet_pointer_sync_free.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_link_proof.sv
core_halves: read_slang --top lancelet_link_proof -G FAR_STAGES=3 -G TRACKED=1 -G HALVES_ONLY=1 lancelet_sync_free.sv lancelet_pointer_sync_free.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_link_proof.sv
monitor_order: read_slang --top lancelet_link_proof -G FAR_STAGES=2 -G TRACKED=1 -G HALVES_PROVED=1 lancelet_sync_free.sv lancelet_pointer_sync_free.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_link_proof.sv
core_order: read_slang --top lancelet_link_proof -G FAR_STAGES=3 -G TRACKED=1 -G HALVES_PROVED=1 lancelet_sync_free.sv lancelet_pointer_sync_free.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_link_proof.sv
release_1_1: read_slang --top lancelet_link_proof -G FAR_STAGES=2 lancelet_sync_free.sv lancelet_pointer_sync_free.sv lancelet_async_fifo.sv release_1_1_link.sv lancelet_link_proof.sv
joint_short: read_slang --top lancelet_link_proof -G FAR_STAGES=2 -G JOINT_RULE=0 lancelet_sync_free.sv lancelet_pointer_sync_free.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_link_proof.sv
monitor_reach: read_slang --top lancelet_link_proof -G FAR_STAGES=2 -G REACH=1 lancelet_sync_free.sv lancelet_pointer_sync_free.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_link_proof.sv
# The FIFOs' pointer spacing assertions belong to the bench; the ring's spacing is assumed here.
chformal -remove c:*_spacing*
prep -top lancelet_link_proof
flatten

[files]
tests/link_reset/formal_step.v
tests/link_reset/lancelet_sync_free.sv
tests/link_reset/lancelet_pointer_sync_free.sv
tests/link_reset/lancelet_link_proof.sv
build/link_order/src/lancelet_async_fifo.sv
build/link_order/src/lancelet_link.sv
build/link_order/src/release_1_1_link.sv
