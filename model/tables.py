"""Quarter-sine and arcsine table contents, as loaded through the ring."""

import math

import numpy as np

ENTRIES = 256
FULL_CODE = 511


def round_half_up(value):
    return math.floor(value + 0.5)


def quarter_sine():
    values = [round_half_up(32767 * math.sin(math.pi * i / 512)) for i in range(ENTRIES + 1)]
    slopes = [values[i + 1] - values[i] for i in range(ENTRIES)]
    return pack(values[:ENTRIES], slopes)


def arcsine(full_code=FULL_CODE):
    scale = 32 * full_code * 2 / math.pi
    values = [round_half_up(scale * math.asin(i / ENTRIES)) for i in range(ENTRIES + 1)]
    slopes = [values[i + 1] - values[i] for i in range(ENTRIES)]
    return pack(values[:ENTRIES], slopes)


def pack(values, slopes):
    words = []
    for value, slope in zip(values, slopes):
        if not (-32768 <= value <= 32767 and -32768 <= slope <= 32767):
            raise ValueError(f"table entry out of range: value {value}, slope {slope}")
        words.append(((slope & 0xFFFF) << 16) | (value & 0xFFFF))
    return np.array(words, dtype=np.uint32)


def unpack(words):
    words = np.asarray(words, dtype=np.int64)
    values = words & 0xFFFF
    slopes = (words >> 16) & 0xFFFF
    values = np.where(values >= 0x8000, values - 0x10000, values)
    slopes = np.where(slopes >= 0x8000, slopes - 0x10000, slopes)
    return values, slopes
