# Deliberate test bug, not a design change: the ring half keeps its FIFO ends through a monitor reset, so the
# monitor end takes again the requests that the ring pushed before the reset
s/^  assign ring_clear          = ((ring_state_q == REQUEST) & far_ack_seen) | far_request_seen;$/  assign ring_clear          = (ring_state_q == REQUEST) \& far_ack_seen;/
