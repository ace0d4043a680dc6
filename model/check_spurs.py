"""Spur budget on the optical field, tones and a chirp."""

import math

import numpy as np

import core
import spurs

LIMIT = -60.0
PHASE = 0x123456789


def tone_profile(cycles, record_log2, field):
    amplitude = min(0xFFFF, round(field * 65536))
    return core.Profile(f0=cycles << (40 - record_log2), p0=PHASE, amplitude=amplitude,
                        slopes=[0], lengths=[1 << record_log2])


def lane_phase(profile):
    """Phase as the built lane count steps it."""
    return core.lane_recursion(profile, core.LANES)[1]


def tone_spurs(profile, cycles):
    codes_i, codes_q = core.dac_words(profile, phase=lane_phase(profile))
    field_i, field_q = core.optical_field(codes_i), core.optical_field(codes_q)
    worst = [spurs.worst_tone_spur(field_i, cycles), spurs.worst_tone_spur(field_q, cycles),
             spurs.worst_tone_spur(field_i + 1j * field_q, cycles)]
    return max(worst), codes_i


def ideal_quantizer_spur(profile, cycles):
    """The same tone through an exact arcsine and a 10-bit rounding, for comparison."""
    t = np.arange(profile.length, dtype=np.uint64)
    turns = ((np.uint64(profile.p0) + t * np.uint64(profile.f0)) & np.uint64(core.MASK40)) / 2.0 ** 40
    codes = np.rint(511 * 2 / math.pi * np.arcsin(profile.amplitude / 65536 * np.cos(2 * np.pi * turns)))
    return spurs.worst_tone_spur(core.optical_field(codes), cycles)[0]


def check_tones(results):
    results.note(f"phases from the {core.LANES}-lane recursion")
    # cycles in the record, log2 record length, field amplitude
    cases = [
        (301, 16, 0.20),
        (4099, 16, 0.25),
        (20011, 16, 0.35),
        (21845, 16, 0.50),
        (0x5A5A5, 20, 0.70),
        (9901, 16, 0.95),
        (32749, 16, 1.00),
    ]
    for cycles, record_log2, field in cases:
        profile = tone_profile(cycles, record_log2, field)
        (level, spur_bin), _ = tone_spurs(profile, cycles)
        results.check(f"tone {cycles}/2^{record_log2} at field {field:.2f}", level < LIMIT,
                      f"worst spur {level:.1f} dBc at bin {spur_bin}, "
                      f"ideal 10-bit quantizer {ideal_quantizer_spur(profile, cycles):.1f} dBc")


def check_short_period_tone(results):
    profile = tone_profile(256, 12, 0.70)
    (level, spur_bin), _ = tone_spurs(profile, 256)
    results.expected_failure("tone of period 16 samples at field 0.70 misses -60 dBc", level >= LIMIT,
                             f"worst spur {level:.1f} dBc at bin {spur_bin}, "
                             f"ideal 10-bit quantizer {ideal_quantizer_spur(profile, 256):.1f} dBc")

    # the same period over the amplitude range, for information only
    levels = {field: tone_spurs(tone_profile(256, 12, field), 256)[0][0]
              for field in (0.20, 0.25, 0.30, 0.40, 0.50, 0.60, 0.70, 0.80, 0.95)}
    worst = max(levels, key=levels.get)
    best = min(levels, key=levels.get)
    results.note(f"period 16 from field 0.20 to 0.95: {levels[worst]:.1f} dBc at {worst:.2f} "
                 f"to {levels[best]:.1f} dBc at {best:.2f}")


# period in samples, P0, AMPLITUDE, listed miss
WHOLE_PERIOD_TONES = [
    (2048, 0x000FC00000, 13107, True),
    (2048, 0x962DB13031, 13107, False),
    (2048, PHASE, 13107, False),
    (2050, 0xE40741C7A8, 13107, True),
    (2050, PHASE, 13107, False),
    (2052, 0x529784CAA0, 13107, True),
    (2052, 0xE40741C7A8, 13107, False),
    (2080, 0x36B5DA1585, 13107, True),
    (2080, PHASE, 13107, False),
    (2200, 0x962DB13031, 13107, True),
    (2200, PHASE, 13107, False),
    (2576, 0xDA952E5BBB, 13107, True),
    (3000, 0x962DB13031, 13107, False),
    (3000, 0xE40741C7A8, 13107, False),
    (3000, PHASE, 13107, False),
    (4096, 0x0000000000, 13107, False),
    (4096, PHASE, 13107, False),
    (2068, 0xD1D3B4E804, 13427, True),
]
WHOLE_PERIODS = 8


def whole_period_profile(period, p0, amplitude):
    return core.Profile(f0=round(2 ** 40 / period), p0=p0, amplitude=amplitude,
                        slopes=[0], lengths=[WHOLE_PERIODS * period])


def check_whole_period_tones(results):
    """Tones of 2048 samples and longer whose period is a whole number of samples."""
    # The listed tones miss -60 dBc because the 10-bit quantization error of a whole
    # period falls on a few harmonics near 2 pi times the crest code. They are kept as
    # expected failures, so a listed tone that meets the bar fails the run as well.
    worst = {}
    for period, p0, amplitude, listed in WHOLE_PERIOD_TONES:
        profile = whole_period_profile(period, p0, amplitude)
        (level, spur_bin), _ = tone_spurs(profile, WHOLE_PERIODS)
        name = f"tone of period {period} samples at field {amplitude / 65536:.3f}, P0 0x{p0:010X}"
        detail = (f"worst spur {level:.2f} dBc at bin {spur_bin} (harmonic {spur_bin / WHOLE_PERIODS:g}), "
                  f"ideal 10-bit quantizer {ideal_quantizer_spur(profile, WHOLE_PERIODS):.2f} dBc")
        if listed:
            results.expected_failure(f"{name} misses -60 dBc", level >= LIMIT, detail)
        else:
            results.check(name, level < LIMIT, detail)
        if amplitude not in worst or level > worst[amplitude][0]:
            worst[amplitude] = (level, period, p0, spur_bin)

    for amplitude, (level, period, p0, spur_bin) in sorted(worst.items()):
        results.note(f"worst at AMPLITUDE {amplitude}: {level:.2f} dBc, period {period}, "
                     f"P0 0x{p0:010X}, bin {spur_bin}")


def check_dac_word_harmonic(results):
    """The DAC words themselves carry the predistortion's third harmonic."""
    for field, expected in ((0.25, -51.0), (0.95, -22.5)):
        profile = tone_profile(4099, 16, field)
        _, codes = tone_spurs(profile, 4099)
        level, spur_bin = spurs.worst_tone_spur(codes.astype(float), 4099)
        results.check(f"third harmonic of the DAC words at field {field:.2f}",
                      abs(level - expected) < 1.5 and spur_bin == 3 * 4099,
                      f"{level:.1f} dBc at bin {spur_bin}, near {expected} dBc expected")


def check_chirp(results):
    # triangle chirp whose frequency and phase both return after one record
    half = 1 << 15
    slope = 3277 << 10
    profile = core.Profile(f0=3277 << 24, p0=PHASE, amplitude=round(0.5 * 65536),
                           slopes=[slope, -slope], lengths=[half, half])
    frequency, phase = core.sequential_recursion(profile)
    same_phase = np.array_equal(lane_phase(profile), phase)
    periodic = ((int(frequency[-1]) - slope) & core.MASK40 == profile.f0
                and (int(phase[-1]) + int(frequency[-1])) & core.MASK40 == profile.p0)

    ideal_phase = spurs.closed_form_phase(profile)
    codes_i, codes_q = core.dac_words(profile, phase=phase)
    field = core.optical_field(codes_i) + 1j * core.optical_field(codes_q)
    level, spur_bin = spurs.worst_tone_spur(spurs.dechirp(field, ideal_phase), 0)
    low, high = profile.f0 / 2 ** 40, (profile.f0 + slope * half) / 2 ** 40
    results.check(f"triangle chirp, dechirped complex field, {core.LANES} lanes", same_phase and periodic and level < LIMIT,
                  f"{low:.4f} to {high:.4f} of the sample rate, field 0.50, "
                  f"worst spur {level:.1f} dBc at bin {spur_bin}")
