"""Bias loops against the modulator's monitor: lock, rails and reference delay."""

import numpy as np

import bias

MODULATOR = bias.Modulator()
LATENCY = MODULATOR.latency
TOLERANCE = 0.5


def locked_settings(start, reference_delay=LATENCY):
    return bias.LoopSettings(
        invert=(True, True, False), dither=(1024, 1024, 256), period_log2=(4, 5, 6), window_log2=8,
        reference_delay=reference_delay, proportional_shift=6, integral_shift=0, start=start)


def start_words(arm_i, arm_q, phi):
    """Bias words for given arm phases from their nulls and an IQ phase, in degrees."""
    per_degree = MODULATOR.words_per_pi / 180
    return tuple(round(null + per_degree * angle)
                 for null, angle in zip(MODULATOR.nulls, (arm_i, arm_q, phi)))


def errors_in_degrees(words, modulator=MODULATOR):
    """Arm phases from the nearest null, and the IQ phase."""
    arm_i, arm_q, phi = (np.degrees(angle) for angle in modulator.angles(words))
    return (arm_i + 90) % 180 - 90, (arm_q + 90) % 180 - 90, (phi + 180) % 360 - 180


def settling_window(history, loop, target):
    """First window after which the loop stays within one degree of its target."""
    errors = [abs(errors_in_degrees(words)[loop] - target) for _, _, words in history]
    inside = [n for n in range(len(errors)) if max(errors[n:]) < 1.0]
    return inside[0] if inside else None


def check_lock(results):
    for arm_i, arm_q, phi in ((25, -30, 60), (-50, 45, 130)):
        start = start_words(arm_i, arm_q, phi)
        state = bias.run(locked_settings(start), MODULATOR, 800)
        final = errors_in_degrees(state.words)
        settled = [settling_window(state.history, loop, target) for loop, target in enumerate((0, 0, 90))]
        locked = (abs(final[0]) < TOLERANCE and abs(final[1]) < TOLERANCE and abs(final[2] - 90) < TOLERANCE)
        results.check(f"lock from arms {arm_i}/{arm_q} deg, phi {phi} deg", locked,
                      f"final {final[0]:+.2f}/{final[1]:+.2f} deg, phi {final[2]:.2f} deg; "
                      f"within 1 deg after windows {settled} of 256 cycles")


def check_reference_delay(results):
    start = start_words(25, -30, 60)
    wrong = LATENCY + 8
    state = bias.run(locked_settings(start, reference_delay=wrong), MODULATOR, 800)
    final = errors_in_degrees(state.words)
    results.check(f"reference delay {wrong} against latency {LATENCY} does not lock (DR-16)",
                  abs(final[0]) > 45 and abs(final[2] - 90) > 10,
                  f"final arms {final[0]:+.1f}/{final[1]:+.1f} deg, phi {final[2]:.1f} deg: "
                  "loop 0 runs to the power peak, loops 1 and 2 see no correlation")

    # latency of half the first dither period, with and without the matching delay
    half_period = bias.Modulator(latency=8)
    for delay, should_lock in ((0, False), (8, True)):
        settings = locked_settings(start, reference_delay=delay)
        state = bias.run(settings, half_period, 800)
        arm = errors_in_degrees(state.words, half_period)[0]
        results.check(f"latency 8, reference delay {delay}: loop 0 {'locks' if should_lock else 'runs away'}",
                      (abs(arm) < TOLERANCE) == should_lock, f"final arm 0 at {arm:+.2f} deg")


def check_rails(results):
    for loop in range(3):
        for invert, rail in ((False, "upper"), (True, "lower")):
            dither = (64, 100, 4095)[loop]
            flags = [False, False, False]
            flags[loop] = invert
            enable = tuple(i == loop for i in range(3))
            settings = bias.LoopSettings(enable=enable, invert=tuple(flags), dither=(64, 100, 4095),
                                         reference_delay=LATENCY, proportional_shift=10,
                                         integral_shift=0)
            state = bias.run(settings, bias.ConstantPush(loop, latency=LATENCY), 40)
            target = bias.WORD_MAX - dither if rail == "upper" else dither
            words = [words[loop] for _, _, words in state.history]
            reached = words.index(target) if target in words else None
            held = reached is not None and all(word == target for word in words[reached:])
            low, high = state.dithered_min[loop], state.dithered_max[loop]
            in_range = 0 <= low and high <= bias.WORD_MAX
            results.check(f"loop {loop} driven to the {rail} rail without wrap (DR-15)",
                          held and in_range and state.integrators[loop] == 256 * target,
                          f"d={dither}, W={state.words[loop]} from window {reached}, "
                          f"dithered word {low}..{high}")
