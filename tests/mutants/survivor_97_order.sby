# The link order proofs of the core link, on the link with survivor 97
[tasks]
core_halves
core_order
core_trace

[options]
core_halves: mode prove
core_order: mode prove
core_trace: mode bmc
core_trace: depth 80
multiclock on
timeout 1500

[engines]
core_halves: abc pdr
core_order: abc pdr
core_trace: abc bmc3

[script]
read_verilog -formal formal_step.v
core_halves: read_slang --top lancelet_link_proof -G FAR_STAGES=3 -G TRACKED=1 -G HALVES_ONLY=1 lancelet_sync_free.sv lancelet_pointer_sync_free.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_link_proof.sv
core_trace: read_slang --top lancelet_link_proof -G FAR_STAGES=3 -G TRACKED=1 -G HALVES_ONLY=1 lancelet_sync_free.sv lancelet_pointer_sync_free.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_link_proof.sv
core_order: read_slang --top lancelet_link_proof -G FAR_STAGES=3 -G TRACKED=1 -G HALVES_PROVED=1 lancelet_sync_free.sv lancelet_pointer_sync_free.sv lancelet_async_fifo.sv lancelet_link.sv lancelet_link_proof.sv
chformal -remove c:*_spacing*
prep -top lancelet_link_proof
flatten

[files]
tests/link_reset/formal_step.v
tests/link_reset/lancelet_sync_free.sv
tests/link_reset/lancelet_pointer_sync_free.sv
tests/link_reset/lancelet_link_proof.sv
build/mutants/97/src/lancelet_async_fifo.sv
build/mutants/97/src/lancelet_link.sv
