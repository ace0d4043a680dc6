#!/usr/bin/env python3
"""Hold the placed design's setup slack to the trial targets."""
import argparse
import re
import sys

# clk_core may miss by 5% of its period at placement; the others must meet
LIMITS_PS = {"clk_core": -0.05 * 677.966, "clk_mon": 0.0, "clk_ring": 0.0}

LINE = re.compile(r"^(clk_\w+)\s+setup worst slack\s+(-?\d+(?:\.\d+)?) ps\s+TNS\s+(-?\d+(?:\.\d+)?) ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="place_summary.rpt of the placement report stage")
    args = parser.parse_args()

    found = {}
    with open(args.summary) as summary:
        for line in summary:
            match = LINE.match(line)
            if match:
                found[match.group(1)] = float(match.group(2))

    failures = 0
    for clock, limit in LIMITS_PS.items():
        if clock not in found:
            print(f"FAIL  {clock}: no setup slack line in {args.summary}")
            failures += 1
            continue
        slack = found[clock]
        verdict = "PASS" if slack >= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {clock}: worst setup slack {slack:.1f} ps, limit {limit:.1f} ps")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
