"""Signals of the release 1.1 RTL that the second ECO rewires, as functions of its registers.

The new handshake reads only register outputs, which the ECO script takes by register name. The one
combinational output that it must rewire is each link's ring_link_was_reset, which loses its restart term.
"""

LINKS = ("u_link_core", "u_link_mon")


def stimulus(patterns, generator):
    """Handshake levels high in a good share of the patterns, so that the three-input terms occur."""
    values = {}

    def flag(name, share):
        values[name] = sum(1 << index for index in range(patterns) if generator.random() < share)

    for link in LINKS:
        for bit in range(4):
            flag(f"{link}.u_ring_side_sync.stage_q[1][{bit}]", 0.5)
        for name in ("ring_ack_q", "ring_restart_q", "ring_request_q"):
            flag(f"{link}.{name}", 0.5)
    return values


def targets(value, mask):
    def inverse(pattern):
        return ~pattern & mask

    found = {}
    for link in LINKS:
        far_request_seen = value(f"{link}.u_ring_side_sync.stage_q[1][2]")
        was_reset = far_request_seen & inverse(value(f"{link}.ring_ack_q")) & inverse(value(f"{link}.ring_restart_q"))
        found[f"{link}.was_reset"] = (was_reset, "one", mask)
    return found
