# Deliberate test bug, not a design change: the ring half keeps its FIFO ends through a far reset, so the
# far end takes again the requests that the ring pushed before the reset
s/^  assign ring_clear          = ((ring_state_q == REQUEST) & far_ack_seen & ~ring_rst) | far_request_seen;$/  assign ring_clear          = (ring_state_q == REQUEST) \& far_ack_seen \& ~ring_rst;/
