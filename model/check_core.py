"""Checks of the tables, the recursion, the datapath and the trigger timing."""

import math
import random

import numpy as np

import core
import spurs
import tables
import timing

MASK40 = core.MASK40
LANE_COUNTS = (4, 8, 10)


def random_profile(rng, count, lengths=None, amplitude=0x8000):
    lengths = lengths or [rng.randint(16, 120) for _ in range(count)]
    return core.Profile(
        f0=rng.getrandbits(40), p0=rng.getrandbits(40), amplitude=amplitude,
        slopes=[core.to_signed(rng.getrandbits(40), 40) for _ in range(count)],
        lengths=lengths)


def check_tables(results):
    sine_values, sine_slopes = tables.unpack(tables.quarter_sine())
    results.check("quarter-sine table ends",
                  sine_values[0] == 0 and sine_values[255] + sine_slopes[255] == 32767
                  and len(sine_values) == 256,
                  f"V[0]={sine_values[0]} V[255]={sine_values[255]} S[255]={sine_slopes[255]}")

    # every phase word against the exact sine of the word itself
    x = np.arange(1 << 18)
    error = core.sine(x, tables.quarter_sine()) - 32767 * np.sin(2 * np.pi * x / (1 << 18))
    worst = float(np.max(np.abs(error)))
    results.check("quarter-sine lookup over all 2^18 words", worst < 2.5,
                  f"worst error {worst:.2f} LSB, includes the one-LSB fold shift")

    # codes within one of the exact arcsine below the last entry, where the
    # linear step cannot follow the square-root edge of the arcsine; there the
    # field error is compared instead
    for full_code in (511, 480, 400):
        words = tables.arcsine(full_code)
        values, slopes = tables.unpack(words)
        u = np.arange(32768)
        codes = core.arcsine(u, words)
        ideal = np.rint(full_code * 2 / math.pi * np.arcsin(u / 32768))
        below = int(np.max(np.abs(codes - ideal)[:255 << 7]))
        last = int(np.max(np.abs(codes - ideal)[255 << 7:]))
        field_error = np.max(np.abs(np.sin(np.pi / 2 * codes / full_code) - u / 32768)) * 32768
        rounding_error = np.max(np.abs(np.sin(np.pi / 2 * ideal / full_code) - u / 32768)) * 32768
        results.check(f"arcsine table C={full_code}",
                      codes[-1] == full_code and codes[0] == 0 and np.all(np.diff(codes) >= 0)
                      and values[255] + slopes[255] == 32 * full_code and below <= 1
                      and field_error <= 1.05 * rounding_error,
                      f"full field gives {codes[-1]}, code error {below} below the last entry and "
                      f"{last} in it, field error {field_error:.1f} against {rounding_error:.1f} "
                      "for exact rounding (units of 2^-15)")

    values, slopes = tables.unpack(tables.pack([-5, 32767, -32768], [-1, 7, 0]))
    results.check("table word packing", list(values) == [-5, 32767, -32768] and list(slopes) == [-1, 7, 0])


def check_recursion(results):
    rng = random.Random(20240601)

    # boundary at T = 19 at eight lanes
    steps = [core.boundary_step(19, k, 8) for k in range(8)]
    expected = [(2, 3), (2, 2), (2, 1), (2, 0), (1, 7), (1, 6), (1, 5), (1, 4)]
    results.check("boundary at T=19, 8 lanes: lanes 4-7 mix in cycle 1, 0-2 in cycle 2, lane 3 clean",
                  steps == expected, str(steps))

    for lanes in LANE_COUNTS:
        check_lane_count(results, rng, lanes)

    # A 16-sample first segment at ten lanes: lanes 7 to 9 mix in their first step, and
    # lane 9 holds sample 19 in cycle 1.
    profile = core.Profile(f0=0, p0=0, amplitude=0x8000, slopes=[1, 3], lengths=[16, 24])
    first = [k for k in range(10) if core.boundary_step(16, k, 10)[0] == 0]
    frequency, phase = core.lane_recursion(profile, 10)
    results.check("10 lanes, 16-sample first segment: lane 9 starts cycle 1 at f=25, p=177",
                  first == [7, 8, 9] and (int(frequency[19]), int(phase[19])) == (25, 177),
                  f"lanes mixing in cycle 0 {first}, f={int(frequency[19])} p={int(phase[19])}")

    wrong = core.lane_recursion(profile, 10, plain_first_step=True)
    results.check("comparison catches in-segment start values at a first-step mix",
                  (int(wrong[0][19]), int(wrong[1][19])) == (19, 171)
                  and not np.array_equal(core.sequential_recursion(profile)[1], wrong[1]),
                  f"f={int(wrong[0][19])} p={int(wrong[1][19])}")


def check_lane_count(results, rng, lanes):
    # boundaries at every T mod L, then random profiles, then the shortest segments
    profiles = []
    for residue in range(lanes):
        for count in (2, 3, 4):
            lengths = [16 + residue + lanes * rng.randint(0, 4)] + [rng.randint(16, 60) for _ in range(count - 1)]
            profiles.append(random_profile(rng, count, lengths))
    profiles += [random_profile(rng, rng.randint(1, 4)) for _ in range(300)]
    profiles += [random_profile(rng, 4, [16 + r % 4, 16 + r % 3, 16 + r, 16]) for r in range(lanes)]
    profiles.append(random_profile(rng, 2, [16, 17]))

    mismatches, residues = 0, set()
    for profile in profiles:
        sequential = core.sequential_recursion(profile)
        lane_values = core.lane_recursion(profile, lanes)
        closed = spurs.closed_form_phase(profile)
        if not (np.array_equal(sequential[0], lane_values[0]) and np.array_equal(sequential[1], lane_values[1])
                and np.array_equal(sequential[1], closed)):
            mismatches += 1
        residues.update(t % lanes for t in profile.boundaries())
    results.check(f"{lanes} lanes: per-lane recursion equals the sequential one (DR-01)",
                  mismatches == 0 and residues == set(range(lanes)),
                  f"{len(profiles)} profiles, boundaries at every T mod {lanes}, {mismatches} mismatches")

    # mixing every lane in one cycle must be caught, except at T mod L = L - 1
    # where every lane does cross in the same cycle
    differs = []
    for residue in range(lanes):
        profile = random_profile(rng, 2, [16 + (residue - 16) % lanes, 40])
        wrong = core.lane_recursion(profile, lanes, shared_boundary_cycle=True)
        differs.append(not np.array_equal(core.sequential_recursion(profile)[0], wrong[0]))
    results.check(f"{lanes} lanes: comparison catches every lane mixing in one cycle",
                  differs == [True] * (lanes - 1) + [False],
                  f"differs at T mod {lanes} = {[r for r in range(lanes) if differs[r]]}")


def check_validity(results):
    cases = [
        (0, [16], False), (1, [16], True), (4, [16, 16, 16, 16], True), (5, [16] * 5, False),
        (7, [16] * 7, False), (2, [16, 15], False), (2, [15, 100], False),
        (2, [100, 16, 0, 0], True), (1, [(1 << 24) - 1], True),
    ]
    wrong = [(count, lengths) for count, lengths, valid in cases if core.profile_valid(count, lengths) != valid]
    results.check("profile validity rule", not wrong, f"{len(cases)} cases" + (f", wrong: {wrong}" if wrong else ""))


def check_datapath(results):
    rng = random.Random(7)

    # codes against the ideal predistorted cosine and sine
    profile = core.Profile(f0=rng.getrandbits(40), p0=rng.getrandbits(40), amplitude=0x8000,
                           slopes=[12345], lengths=[4096])
    phase = core.sequential_recursion(profile)[1]
    codes_i, codes_q = core.dac_words(profile)
    turns = core.phase_words(phase) / float(1 << 18)
    field = profile.amplitude / 65536 * 32767 / 32768
    ideal_i = 511 * 2 / math.pi * np.arcsin(field * np.cos(2 * np.pi * turns))
    ideal_q = 511 * 2 / math.pi * np.arcsin(field * np.sin(2 * np.pi * turns))
    worst = max(np.max(np.abs(codes_i - ideal_i)), np.max(np.abs(codes_q - ideal_q)))
    results.check("DAC codes against ideal arcsine of cos and sin", worst <= 1.0,
                  f"worst {worst:.2f} code at A=0x8000")

    # skew moves Q only
    skewed = core.dac_words(profile, core.Settings(iq_skew=0xFFC0))
    shifted = core.sine((core.phase_words(phase) - 64) & core.PHASE_WORD_MASK, tables.quarter_sine())
    expected_q = core.arcsine(core.scale(shifted, 0x8000, 0x8000, 0), tables.arcsine())
    results.check("IQ skew of -64 shifts the Q phase word only",
                  np.array_equal(skewed[0], codes_i) and np.array_equal(skewed[1], expected_q))

    # saturation, offset and clip
    full = core.Profile(f0=1 << 36, p0=0, amplitude=0xFFFF, slopes=[0], lengths=[64])
    settings = core.Settings(gain_i=0xFFFF, gain_q=0xFFFF, offset_i=0x4000, offset_q=0xC000,
                             arcsine_i=tables.arcsine(520), arcsine_q=tables.arcsine(520))
    codes_i, codes_q = core.dac_words(full, settings)
    y = core.sine(np.array([0x10000, 0x30000]), tables.quarter_sine())
    w = core.scale(y, 0xFFFF, 0xFFFF, 0x4000)
    results.check("saturation to 16 bits", list(w) == [32767, -32768],
                  f"w at both crests with K=0xFFFE and offset 0x4000: {[int(v) for v in w]}")
    results.check("codes stay within -511..511 with C=520 and doubled gain",
                  codes_i.max() == 511 and codes_q.min() == -511 and np.abs(codes_i).max() <= 511,
                  f"I {codes_i.min()}..{codes_i.max()}, Q {codes_q.min()}..{codes_q.max()}")

    k = (0x8000 * 0x8000) >> 16
    results.check("K = (A G) >> 16", k == 0x4000 and ((0xFFFF * 0xFFFF) >> 16) == 0xFFFE)


def check_timing(results):
    profiles = {
        0: core.Profile(f0=1 << 35, p0=0, amplitude=0x8000, slopes=[1000, -1000], lengths=[50, 51]),
        1: core.Profile(f0=0, p0=0, amplitude=0x8000, slopes=[0], lengths=[15]),
        2: core.Profile(f0=1 << 34, p0=0, amplitude=0x4000, slopes=[0, 5, 6, 7, 8], lengths=[16] * 5),
    }
    chirp = profiles[0]
    lanes = core.LANES
    cycles = chirp.cycles(lanes)
    codes_i, codes_q = core.dac_words(chirp)

    # one chirp, then triggers around the earliest accepted one
    start = 100
    triggers = {start: 0, start + 1: 0, start + 2: 0, start + cycles + 12: 0, start + cycles + 13: 0,
                500: 1, 600: 2}
    trace = timing.run_engine(triggers, profiles)
    results.check("trigger acceptance",
                  trace.accepted == [start, start + cycles + 13]
                  and trace.ignored_busy == [start + 1, start + 2, start + cycles + 12]
                  and trace.ignored_invalid == [500, 600],
                  f"C={cycles}, accepted {trace.accepted}, busy {trace.ignored_busy}, invalid {trace.ignored_invalid}")

    launched_ok = all(trace.dac_i[start + 19 + t // lanes][t % lanes] == codes_i[t]
                      and trace.dac_q[start + 19 + t // lanes][t % lanes] == codes_q[t] for t in range(chirp.length))
    last = trace.dac_i[start + 19 + cycles - 1]
    idle = -chirp.length % lanes
    idle_ok = last[lanes - idle:] == [0] * idle
    quiet_ok = all(edge not in trace.dac_i for edge in range(start, start + 19))
    results.check(f"sample t launched at edge 19 + floor(t/{lanes}), idle lanes drive 0",
                  launched_ok and idle_ok and quiet_ok,
                  f"L={chirp.length}, last cycle lanes {last}")
    results.check("marker with sample 0 only",
                  sorted(trace.mark) == [start + 19, start + cycles + 13 + 19])

    bus = timing.bus_value([1, -1, 0, 0, 0, 0, 0, 511])
    results.check("DAC bus packing", bus == 1 | (0x3FF << 10) | (511 << 70))
