"""Bias controller on clk_mon and a model of the modulator's monitor photodiode."""

from dataclasses import dataclass, field

import numpy as np

WORD_MAX = 65535


@dataclass
class LoopSettings:
    enable: tuple = (True, True, True)
    invert: tuple = (False, False, False)
    dither: tuple = (64, 64, 64)
    period_log2: tuple = (4, 5, 6)
    window_log2: int = 8
    reference_delay: int = 0
    proportional_shift: int = 31
    integral_shift: int = 31
    start: tuple = (0x8000, 0x8000, 0x8000)


@dataclass
class Modulator:
    """Arm fields sin(pi (word - null) / words_per_pi), IQ phase likewise from word 2."""
    nulls: tuple = (30000, 36000, 20000)
    words_per_pi: int = 16384
    adc_gain: float = 1000.0
    adc_dark: float = 40.0
    noise: float = 1.0
    latency: int = 12
    seed: int = 1

    def angles(self, words):
        return [np.pi * (words[i] - self.nulls[i]) / self.words_per_pi for i in range(3)]

    def samples(self, words, times, rng):
        theta_i, theta_q, phi = self.angles(words)
        a, b = np.sin(theta_i), np.sin(theta_q)
        power = a * a + b * b + 2 * a * b * np.cos(phi)
        x = self.adc_dark + self.adc_gain * power + self.noise * rng.standard_normal(power.shape)
        return np.clip(np.rint(x), 0, 4095).astype(np.int64)


@dataclass
class ConstantPush:
    """A monitor whose signal follows one loop's reference, so that loop walks to a rail."""
    loop: int
    period_log2: tuple = (4, 5, 6)
    swing: int = 2000
    latency: int = 12

    def samples(self, words, times, rng):
        return 2048 + self.swing * lock_in_reference(self.loop, times, self.period_log2)


def dither_sign(times, period_log2):
    return 1 - 2 * ((times >> (period_log2 - 1)) & 1)


def lock_in_reference(loop, times, period_log2):
    if loop < 2:
        return dither_sign(times, period_log2[loop])
    return dither_sign(times, period_log2[0]) * dither_sign(times, period_log2[1])


def clamp(value, low, high):
    return max(low, min(high, value))


@dataclass
class LoopState:
    words: list
    integrators: list
    history: list = field(default_factory=list)
    dithered_min: list = field(default_factory=lambda: [WORD_MAX] * 3)
    dithered_max: list = field(default_factory=lambda: [0] * 3)


def run(settings, monitor, windows):
    """Run whole windows of 2^w cycles from cycle 0 and return the loop state.

    The bias words of window m take the update made at the end of window m - 1.
    The monitor sees the dithered words monitor.latency cycles late.
    """
    for period in settings.period_log2:
        if not 1 <= period <= settings.window_log2:
            raise ValueError("window must hold a whole number of every dither period")

    rng = np.random.default_rng(getattr(monitor, "seed", 0))
    size = 1 << settings.window_log2
    latency = monitor.latency
    if not 0 <= latency < size:
        raise ValueError("monitor latency must be shorter than a window")
    state = LoopState(words=list(settings.start), integrators=[256 * w for w in settings.start])
    previous = np.array(settings.start, dtype=np.int64)

    for window in range(windows):
        times = np.arange(window * size - latency, (window + 1) * size, dtype=np.int64)

        # dithered bias words, the first samples still from the previous window
        current = np.array(state.words, dtype=np.int64)
        held = np.where((times < window * size)[None, :], previous[:, None], current[:, None])
        signs = np.array([dither_sign(times, p) for p in settings.period_log2])
        dithered = held + signs * np.array(settings.dither, dtype=np.int64)[:, None]
        fresh = dithered[:, latency:]
        for loop in range(3):
            state.dithered_min[loop] = min(state.dithered_min[loop], int(fresh[loop].min()))
            state.dithered_max[loop] = max(state.dithered_max[loop], int(fresh[loop].max()))

        # monitor samples and lock-in sums
        x = monitor.samples(dithered[:, :size], times[:size], rng)
        sample_times = times[latency:]
        errors = []
        for loop in range(3):
            reference = lock_in_reference(loop, sample_times - settings.reference_delay,
                                          settings.period_log2)
            total = int(np.dot(x, reference))
            errors.append(-total if settings.invert[loop] else total)

        # loop update at the end of the window
        previous = current
        for loop in range(3):
            if not settings.enable[loop]:
                continue
            d, e = settings.dither[loop], errors[loop]
            s = clamp(state.integrators[loop] + (e >> settings.integral_shift),
                      256 * d, 256 * (WORD_MAX - d))
            state.integrators[loop] = s
            state.words[loop] = clamp((s >> 8) + (e >> settings.proportional_shift), d, WORD_MAX - d)
        state.history.append((tuple(errors), tuple(state.integrators), tuple(state.words)))

    return state
