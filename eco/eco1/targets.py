"""Signals of the release RTL that the first ECO rewires or reads, as functions of its registers.

Each entry gives the pattern, whether the change rewires the net ("one": exactly one net may carry it) or
only reads it ("any"), and the patterns that count (all, unless the change masks the rest itself).
"""


def stimulus(patterns, generator):
    """Register values that make the rare decodes below true in a good share of the patterns."""
    values = {}

    def field(name, low, high, choices, share):
        words = [generator.choice(choices) if generator.random() < share else generator.getrandbits(high - low + 1)
                 for _ in range(patterns)]
        for bit in range(low, high + 1):
            values[f"{name}[{bit}]"] = sum(1 << index for index, word in enumerate(words) if (word >> (bit - low)) & 1)

    def flag(name, share):
        values[name] = sum(1 << index for index in range(patterns) if generator.random() < share)

    # monitor requests: writes to the bias and trace registers
    field("u_mon_regs.command_addr", 0, 15, [0x2008, 0x2009, 0x200A, 0x200C, 0x200D, 0x2000], 0.8)
    field("u_mon_regs.command_kind", 0, 2, [0], 0.8)
    flag("u_mon_regs.command_valid", 0.8)
    flag("u_rst_mon.stage_q[1]", 0.7)

    # trace: idle half the time, and buffers at their last word
    idle = sum(1 << index for index in range(patterns) if generator.random() < 0.5)
    for buffer in range(4):
        flag(f"u_trace.active[{buffer}]", 0.7)
        values[f"u_trace.active[{buffer}]"] &= ~idle
        field("u_trace.write_address", 8 * buffer, 8 * buffer + 7, [0xFF], 0.8)
    for name in ("u_trace.write_raw", "u_trace.loop_valid_q"):
        flag(name, 0.9)
    flag("u_trace.read_pending", 0.2)
    for name in ("u_mon_regs.trace_armed", "u_mon_regs.trace_start_on_chirp", "u_chirp_sync.dst_pulse",
                 "u_mon_regs.command_data[0]"):
        flag(name, 0.8)
    flag("u_trace.done_q", 0.3)

    # ring: register reads at address 0 in the decode cycle
    field("u_ring.address_q", 0, 15, [0, 1, 2, 3], 0.6)
    field("u_ring.command_q", 0, 3, [2], 0.6)
    field("u_ring.forward_index_q", 0, 3, [2], 0.6)
    for name in ("u_ring.ring_in_frame_q", "u_ring.armed_q", "u_ring.for_us_q", "u_ring.forward_frame_q"):
        flag(name, 0.8)
    flag("u_rst_ring.stage_q[1]", 0.7)
    return values


def targets(value, mask):
    def bit(name):
        return value(name)

    def inverse(pattern):
        return ~pattern & mask

    def equals(name, low, high, number):
        pattern = mask
        for index in range(low, high + 1):
            level = bit(f"{name}[{index}]")
            pattern &= level if (number >> (index - low)) & 1 else inverse(level)
        return pattern

    found = {}

    # monitor command decode
    reset_mon = inverse(bit("u_rst_mon.stage_q[1]"))
    write_command = (bit("u_mon_regs.command_valid") & equals("u_mon_regs.command_kind", 0, 2, 0)
                     & equals("u_mon_regs.command_addr", 4, 15, 0x200))
    control_write = write_command & equals("u_mon_regs.command_addr", 0, 3, 0xC)
    found["control_write"] = (control_write, "any", mask)

    # trace start and end, as release 1.0 has them
    active = [bit(f"u_trace.active[{buffer}]") for buffer in range(4)]
    running = active[0] | active[1] | active[2] | active[3]
    chirp = bit("u_mon_regs.trace_armed") & bit("u_mon_regs.trace_start_on_chirp") & bit("u_chirp_sync.dst_pulse")
    start = inverse(running) & ((control_write & bit("u_mon_regs.command_data[0]") & bit("u_mon_regs.command_data[1]"))
                                | (inverse(control_write) & chirp & inverse(bit("u_trace.done_q"))))
    read_slot = [bit("u_trace.read_pending") & equals("u_trace.read_buffer", 0, 1, buffer) for buffer in range(4)]
    write_request = [bit("u_trace.write_raw") & active[0]]
    write_request += [bit("u_trace.loop_valid_q") & active[buffer] & inverse(read_slot[buffer]) for buffer in (1, 2, 3)]
    capture_end = running
    for buffer in range(4):
        last_write = write_request[buffer] & equals("u_trace.write_address", 8 * buffer, 8 * buffer + 7, 0xFF)
        capture_end &= inverse(active[buffer]) | last_write
    found["start"] = (start, "one", mask)
    found["running"] = (running, "any", mask)
    found["capture_end"] = (capture_end, "any", mask)

    # bias word selects of each loop
    for loop in range(3):
        bias_write = write_command & equals("u_mon_regs.command_addr", 0, 3, 8 + loop)
        select = bit("u_bias.update2") & bit(f"u_mon_regs.loop_enable[{loop}]")
        live = inverse(reset_mon) & inverse(bias_write)
        found[f"bias_write{loop}"] = (bias_write, "any", inverse(reset_mon))
        found[f"word_update{loop}"] = (live & select, "one", mask)
        found[f"word_hold{loop}"] = (live & inverse(select), "one", mask)

    # ring reply of the ID register
    pin_valid = bit("u_ring.ring_in_frame_q") & bit("u_ring.armed_q")
    decode = pin_valid & bit("u_ring.for_us_q") & bit("u_ring.forward_frame_q") & equals("u_ring.forward_index_q", 0, 3, 2)
    found["ring_decode"] = (decode, "any", mask)
    found["ring_register_read"] = (equals("u_ring.command_q", 0, 3, 2) & equals("u_ring.address_q", 2, 15, 0), "any", mask)
    return found
