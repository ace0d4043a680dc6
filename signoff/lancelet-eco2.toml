# Release 1.2: the second ECO on the release 1.1 layout, which is what ships
include = "signoff/lancelet.limits.toml"
design = "build/eco2/design.json"

# Synthesis gives about 83,400 cells at four lanes, within the command's reach; twice its time-outs leave
# room for other runs sharing the machine.
patience = 2

[vars]
synthesis = "build/eco2/synth"
layout = "build/eco2/layout/results"

[files]
synth = "$synthesis/lancelet.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The link pointers that step faster than a ring period are bounded by their launching period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/eco1/link_pointers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# Resets
# The shift mode only shifts the chains, so crossings are searched in the functional mode alone.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mon_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by its own domain's synchronizer"


# Synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_chirp_sync.toggle_q", "u_chirp_sync.quiet_q",
        "u_link_*.ring_request_q", "u_link_*.ring_restart_q", "u_link_*.ring_ack_q",
        "u_link_*.far_request_q", "u_link_*.far_restart_q", "u_link_*.far_ack_q",
        "u_rst_core.stage_q[2]", "u_rst_mon.stage_q[1]"]
reason = "levels into flop chains: the chirp-start toggle and its quiet window, the link-reset request, restart and acknowledge, and each far domain's synchronized reset seen from the ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_ring.stage_q[1]"]
reason = "the ring's synchronized reset, a level taken by bit 3 of each far side's flop chain (three core stages, two monitor stages), so that a far half sees both resets overlap before it raises its request at once"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_*.u_req_fifo.wr_gray_q", "u_link_*.u_req_fifo.rd_gray_q",
        "u_link_*.u_rsp_fifo.wr_gray_q", "u_link_*.u_rsp_fifo.rd_gray_q"]
gated_by = ["u_link_*.ring_state_q", "u_link_*.far_state_q",
            "u_link_*.u_ring_side_sync.stage_q", "u_link_*.u_far_side_sync.stage_q",
            "u_rst_core.stage_q", "u_rst_mon.stage_q", "u_rst_ring.stage_q"]
reason = "Gray pointers of the link FIFOs; the link-reset handshake clears and holds each pointer synchronizer from the half's state, its own reset and the levels seen from the other half"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_link_*.u_req_fifo.mem_q", "u_link_*.u_rsp_fifo.mem_q"]
reason = "FIFO words, loaded into the head register only when the synchronized write pointer shows the entry"

# Scan enable
[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan_en is held low in functional use and is set only by the tester, between shift and capture"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties the scan outputs low until then"

# The ECO changes release 1.1's routed database before fill. Ports, pins, outline, clock tree and the
# place of every cell of release 1.1 stay as they were.
[frozen]
start = "build/eco1/layout/results/14_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_link_*.ring_joint_q*", "u_link_*.far_joint_q*", "u_link_*.u_far_side_sync.stage_q*"]
reason = "the 21 new registers of the two links (the joint windows of each half and bit 3 of each far synchronizer stage) are new sinks of their own domain's tree, on the leaf of the scan register before them"

# Goals of the ECO on the frozen figures: no release cell moves or goes, and the additions are those that
# make eco2-goals derives from the comparison of the two syntheses
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 107

[[goal]]
figure = "nets_rerouted"
max = 277

# Power from the workload run's chirps, without the table loading before them
[power]
workload = "test=workload"
from_ns = "chirps_start_ns"
to_ns = "chirps_end_ns"

# Coverage
[[coverage.exclude]]
module = "lancelet_mon_regs"
text = ["default: read_value = '0;", "response_data <= read_command ? read_value : '0;"]
reason = "the ring sends the monitor link only writes, register reads of the twelve mapped addresses and trace reads, so every read that arrives has its own case item and the zero arm of the response is never taken"

[[coverage.exclude]]
module = "lancelet_mon_regs"
text = ["default: ;"]
reason = "monitor writes arrive only for the eleven writable addresses, each with its own item in the write decoder, and the settings bank takes only the eight settings addresses that its case lists"

[[coverage.exclude]]
module = "lancelet_core_regs"
text = ["far_rsp_data <= dec_read ? read_word : 32'd0;"]
reason = "the ring sends the core link only writes, register reads and table accesses from 0x4000 up to 0x4000 + 1024 LANES, so a response that is neither a write nor a table access is always a register read and never takes the zero arm"

# Hand-off views, each proved equal to the one that make views rebuilds from the layout
[[rebuilt]]
committed = "views/1.2/lancelet.lef"
built = "build/eco2/views/lancelet.lef"

[[rebuilt]]
committed = "views/1.2/lancelet_func_ss.lib"
built = "build/eco2/views/lancelet_func_ss.lib"

[[rebuilt]]
committed = "views/1.2/lancelet_func_tt.lib"
built = "build/eco2/views/lancelet_func_tt.lib"

[[rebuilt]]
committed = "views/1.2/lancelet_func_ff.lib"
built = "build/eco2/views/lancelet_func_ff.lib"

# Faults planted in the patched sources, each of which the bench must refuse
# The second ECO's faults are the patches tests/faults/eco2/*.patch, each on the copy in build/eco2/src
# and each with an entry of its own below. Release 1.1's faults in tests/faults/eco1 patch the first
# ECO's copy, so they are planted by signoff/lancelet-eco1.toml alone.

[[fault]]
patch = "tests/faults/eco2/busy_hides_invalid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2/chirp_keeps_done.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2/core_push_interval.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2/end_on_buffer0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2/release_1_1_link.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2/ring_push_interval.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2/shared_cancel.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2/start_reads_written_bit.patch"
fails = "bench"
