"""Bit-true model of the chirp engine, one sample at a time."""

from dataclasses import dataclass, field

import numpy as np

import tables

LANES = 4
MASK40 = (1 << 40) - 1
QUARTER_TURN = 0x10000
PHASE_WORD_MASK = 0x3FFFF


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Profile:
    f0: int
    p0: int
    amplitude: int
    slopes: list
    lengths: list

    @property
    def count(self):
        return len(self.slopes)

    @property
    def length(self):
        return sum(self.lengths)

    def cycles(self, lanes=LANES):
        return -(-self.length // lanes)

    def boundaries(self):
        """Samples T_1 .. T_(N-1) at which the slope changes."""
        edges, total = [], 0
        for length in self.lengths[:-1]:
            total += length
            edges.append(total)
        return edges


@dataclass
class Settings:
    gain_i: int = 0x8000
    gain_q: int = 0x8000
    offset_i: int = 0
    offset_q: int = 0
    iq_skew: int = 0
    sine_table: np.ndarray = field(default_factory=tables.quarter_sine)
    arcsine_i: np.ndarray = field(default_factory=tables.arcsine)
    arcsine_q: np.ndarray = field(default_factory=tables.arcsine)


def profile_valid(count, lengths):
    if not 1 <= count <= 4:
        return False
    return all(16 <= length < (1 << 24) for length in lengths[:count])


# sample recursion

def boundary_step(boundary, lane, lanes=LANES):
    """Cycle in which a lane crosses the boundary, and how many of its steps in that cycle use the old slope."""
    return (boundary - lane) // lanes, (boundary - lane) % lanes


def sequential_recursion(profile):
    frequency = np.zeros(profile.length, dtype=np.uint64)
    phase = np.zeros(profile.length, dtype=np.uint64)
    f, p, t = profile.f0 & MASK40, profile.p0 & MASK40, 0
    for slope, length in zip(profile.slopes, profile.lengths):
        for _ in range(length):
            frequency[t], phase[t] = f, p
            f, p = (f + slope) & MASK40, (p + f) & MASK40
            t += 1
    return frequency, phase


def lane_recursion(profile, lanes=LANES, shared_boundary_cycle=False, plain_first_step=False):
    """Per-lane registers as the lanes step them, gathered back into sample order.

    Two known-wrong schemes are kept only to show that the comparison catches them:
    shared_boundary_cycle makes every lane mix in cycle floor(T/L), and
    plain_first_step starts every lane with in-segment steps, as if no lane could
    mix in cycle 0.
    """
    length, s1, f0, p0 = profile.length, profile.slopes[0], profile.f0, profile.p0
    frequency = np.zeros(length, dtype=np.uint64)
    phase = np.zeros(length, dtype=np.uint64)
    boundaries = profile.boundaries()
    step_sum = lanes * (lanes - 1) // 2

    for k in range(lanes):
        f = (f0 + k * s1) & MASK40
        p = (p0 + k * f0 + k * (k - 1) // 2 * s1) & MASK40
        slope, next_boundary = s1, 0

        for n in range(profile.cycles(lanes)):
            t = lanes * n + k
            if t < length:
                frequency[t], phase[t] = f, p

            # step increments for this cycle
            step_f, step_p = lanes * slope, step_sum * slope
            if next_boundary < len(boundaries):
                boundary = boundaries[next_boundary]
                old, new = profile.slopes[next_boundary], profile.slopes[next_boundary + 1]
                if shared_boundary_cycle:
                    mix_cycle, c = boundary // lanes, max(0, boundary % lanes - k)
                else:
                    mix_cycle, c = boundary_step(boundary, k, lanes)
                if plain_first_step and mix_cycle == 0:
                    mix_cycle, c = 1, 0
                if n == mix_cycle:
                    mixed = c * (lanes - 1) - c * (c - 1) // 2
                    step_f = c * old + (lanes - c) * new
                    step_p = mixed * old + (step_sum - mixed) * new
                    slope = new
                    next_boundary += 1

            p = (p + lanes * f + step_p) & MASK40
            f = (f + step_f) & MASK40

    return frequency, phase


# lookup and output

def sine(x, sine_table):
    values, slopes = tables.unpack(sine_table)
    quadrant = x >> 16
    folded = np.where(quadrant & 1, (x & 0xFFFF) ^ 0xFFFF, x & 0xFFFF)
    address, fraction = folded >> 8, folded & 0xFF
    magnitude = values[address] + ((slopes[address] * fraction) >> 8)
    return np.where(quadrant & 2, -magnitude, magnitude)


def scale(y, amplitude, gain, offset):
    k = (amplitude * gain) >> 16
    w = ((y * k) >> 15) + to_signed(offset, 16)
    return np.clip(w, -32768, 32767)


def arcsine(w, arcsine_table):
    values, slopes = tables.unpack(arcsine_table)
    u = np.minimum(np.abs(w), 32767)
    address, fraction = u >> 7, u & 0x7F
    r = values[address] + ((slopes[address] * fraction) >> 7)
    code = (r + 16) >> 5
    code = np.where(w < 0, -code, code)
    return np.clip(code, -511, 511)


def phase_words(phase):
    return (phase >> np.uint64(22)).astype(np.int64)


def dac_words(profile, settings=None, phase=None):
    """DAC codes of the I and Q arms for every sample of the chirp."""
    settings = settings or Settings()
    if phase is None:
        phase = sequential_recursion(profile)[1]
    x = phase_words(phase)
    skew = to_signed(settings.iq_skew, 16)

    y_i = sine((x + QUARTER_TURN) & PHASE_WORD_MASK, settings.sine_table)
    y_q = sine((x + skew) & PHASE_WORD_MASK, settings.sine_table)

    w_i = scale(y_i, profile.amplitude, settings.gain_i, settings.offset_i)
    w_q = scale(y_q, profile.amplitude, settings.gain_q, settings.offset_q)

    return arcsine(w_i, settings.arcsine_i), arcsine(w_q, settings.arcsine_q)


def optical_field(codes):
    return np.sin(np.pi / 2 * np.asarray(codes, dtype=float) / 511)
