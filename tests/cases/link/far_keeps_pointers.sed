# Link whose far half keeps its FIFO ends through a ring reset, so old responses reach the restarted ring
s/^  assign far_clear      = ((far_state_q == REQUEST) & ring_ack_seen) | ring_request_seen;$/  assign far_clear      = (far_state_q == REQUEST) \& ring_ack_seen;/
