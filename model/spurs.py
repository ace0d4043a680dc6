"""Spur measurement on the optical field of the DAC words."""

import numpy as np

CARRIER_HALF_WIDTH = 3
BLACKMAN_HARRIS = (0.35875, 0.48829, 0.14128, 0.01168)


def blackman_harris(size):
    """Periodic four-term window, so a coherent tone covers exactly seven bins."""
    angle = 2 * np.pi * np.arange(size) / size
    a0, a1, a2, a3 = BLACKMAN_HARRIS
    return a0 - a1 * np.cos(angle) + a2 * np.cos(2 * angle) - a3 * np.cos(3 * angle)


def power_spectrum(signal):
    signal = np.asarray(signal)
    spectrum = np.fft.fft(signal * blackman_harris(len(signal)))
    return np.abs(spectrum) ** 2


def decibels(ratio):
    return 10 * np.log10(max(ratio, 1e-30))


def fold_real(power):
    """Add negative frequencies onto positive ones for a real signal."""
    size = len(power)
    half = power[: size // 2 + 1].copy()
    half[1: (size + 1) // 2] += power[size - 1: size // 2: -1]
    return half


def worst_tone_spur(signal, carrier_bin):
    """Worst spur of a coherent tone in dBc, and its bin (negative bins for a complex field)."""
    power = power_spectrum(signal)
    size = len(power)
    bins = np.fft.fftfreq(size, 1 / size).astype(np.int64)
    if not np.iscomplexobj(signal):
        power, bins = fold_real(power), np.arange(size // 2 + 1)
    carrier = power[bins == carrier_bin][0]
    spurs = np.abs(bins - carrier_bin) > CARRIER_HALF_WIDTH
    worst = np.argmax(np.where(spurs, power, 0))
    return decibels(power[worst] / carrier), int(bins[worst])


def worst_chirp_spur(signal, band_low, band_high):
    """Worst spur of a periodic chirp in dBc, against the mean bin power inside the chirp's band."""
    power = power_spectrum(signal)
    size = len(power)
    bins = np.fft.fftfreq(size, 1 / size).astype(np.int64)
    if not np.iscomplexobj(signal):
        power, bins = fold_real(power), np.arange(size // 2 + 1)
    inside = (bins >= band_low) & (bins <= band_high)
    outside = (bins < band_low - CARRIER_HALF_WIDTH) | (bins > band_high + CARRIER_HALF_WIDTH)
    carrier = power[inside].mean()
    worst = np.argmax(np.where(outside, power, 0))
    return decibels(power[worst] / carrier), int(bins[worst])


def closed_form_phase(profile):
    """Phase of every sample from the per-segment closed form, independent of the recursion."""
    mask = np.uint64((1 << 40) - 1)
    phase = np.zeros(profile.length, dtype=np.uint64)
    f, p, start = profile.f0, profile.p0, 0
    for slope, length in zip(profile.slopes, profile.lengths):
        u = np.arange(length, dtype=np.uint64)
        triangle = u * (u - np.uint64(1)) // np.uint64(2)
        phase[start:start + length] = (np.uint64(p & int(mask)) + np.uint64(f & int(mask)) * u
                                       + np.uint64(slope & int(mask)) * triangle) & mask
        p = p + f * length + slope * length * (length - 1) // 2
        f = f + slope * length
        start += length
    return phase


def dechirp(field, phase):
    """Mix the complex field down by the ideal phase, so the carrier lands in bin 0."""
    turns = phase.astype(np.float64) / 2.0 ** 40
    return field * np.exp(-2j * np.pi * turns)
