#!/usr/bin/env python3
"""Run every model check. Exits non-zero on any unexpected result."""

import os
import sys
import time

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")
sys.dont_write_bytecode = True

import check_bias
import check_core
import check_spurs
from report import Results

STEPS = [
    ("Tables", check_core.check_tables),
    ("Recursion", check_core.check_recursion),
    ("Profile validity", check_core.check_validity),
    ("Datapath", check_core.check_datapath),
    ("Trigger timing", check_core.check_timing),
    ("Spurs on the optical field", check_spurs.check_tones),
    ("Short-period tone", check_spurs.check_short_period_tone),
    ("Whole-period tones", check_spurs.check_whole_period_tones),
    ("DAC words", check_spurs.check_dac_word_harmonic),
    ("Chirp", check_spurs.check_chirp),
    ("Bias lock", check_bias.check_lock),
    ("Reference delay", check_bias.check_reference_delay),
    ("Bias rails", check_bias.check_rails),
]


def main():
    results = Results()
    started = time.monotonic()
    for title, step in STEPS:
        print(f"-- {title}", flush=True)
        try:
            step(results)
        except Exception as error:
            results.check(f"{title} ran to completion", False, f"{type(error).__name__}: {error}")
    elapsed = time.monotonic() - started

    print(f"-- {results.count} checks in {elapsed:.1f} s, {len(results.failures)} unexpected")
    for name in results.failures:
        print(f"   {name}")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
