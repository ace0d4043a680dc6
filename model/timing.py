"""Trigger acceptance and the DAC bus, edge by edge from the trigger's capture."""

from dataclasses import dataclass, field

import core

TRANSPORT = 2
FIRST_SAMPLE_EDGE = 19
BUSY_AFTER_ACCEPT = 12


@dataclass
class EngineTrace:
    accepted: list = field(default_factory=list)
    ignored_busy: list = field(default_factory=list)
    ignored_invalid: list = field(default_factory=list)
    dac_i: dict = field(default_factory=dict)
    dac_q: dict = field(default_factory=dict)
    mark: set = field(default_factory=set)


def run_engine(triggers, profiles, settings=None, lanes=core.LANES):
    """triggers maps a capture edge to a profile number.

    A trigger on an invalid profile that also meets a busy engine sets both flags.
    """
    trace = EngineTrace()
    busy_through = None

    for edge in sorted(triggers):
        profile = profiles[triggers[edge]]
        arrival = edge + TRANSPORT
        busy = busy_through is not None and arrival <= busy_through
        valid = core.profile_valid(profile.count, profile.lengths)
        if busy:
            trace.ignored_busy.append(edge)
        if not valid:
            trace.ignored_invalid.append(edge)
        if busy or not valid:
            continue

        trace.accepted.append(edge)
        busy_through = arrival + profile.cycles(lanes) + BUSY_AFTER_ACCEPT
        codes_i, codes_q = core.dac_words(profile, settings)

        for n in range(profile.cycles(lanes)):
            launch = edge + FIRST_SAMPLE_EDGE + n
            samples = range(lanes * n, lanes * n + lanes)
            trace.dac_i[launch] = [int(codes_i[t]) if t < profile.length else 0 for t in samples]
            trace.dac_q[launch] = [int(codes_q[t]) if t < profile.length else 0 for t in samples]
        trace.mark.add(edge + FIRST_SAMPLE_EDGE)

    return trace


def bus_value(codes):
    """Pack the lane codes into the DAC bus, lane k in bits [10k+9:10k]."""
    return sum((code & 0x3FF) << (10 * k) for k, code in enumerate(codes))
