#!/usr/bin/env python3
"""Hold the routed layout to the rules that CI applies before sign-off."""
import argparse
import re
import sys

SLACK_LINE = re.compile(r"^final\s+(setup|hold)\s+(slow|fast)\s+WNS\s+(-?\d+(?:\.\d+)?) ps\s+TNS\s+(-?\d+(?:\.\d+)?) ps$")
UNROUTED_LINE = re.compile(r"^unrouted signal nets (\d+)$")

# The flow's corners and the sign-off slack items that carry the same check
SIGNOFF_ITEMS = {
    ("setup", "slow"): "setup/func/SS",
    ("hold", "slow"): "hold/func/SS",
    ("hold", "fast"): "hold/func/FF",
}


OVERFLOW_KEY = "global_route_overflow"


def pending_items(path, design):
    items = set()
    with open(path) as pending:
        for line in pending:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            parts = fields[0].split(":")
            if len(parts) == 3 and parts[0] == design and parts[1] == "slack":
                items.add(parts[2])
            elif fields[0] == OVERFLOW_KEY:
                items.add(OVERFLOW_KEY)
    return items


def drc_count(path):
    count = 0
    with open(path) as report:
        for line in report:
            if line.strip().startswith("violation type:"):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slack", required=True, help="final_slack.rpt of the final stage")
    parser.add_argument("--drc", required=True, help="the detailed router's violation report")
    parser.add_argument("--nets", required=True, help="final_nets.rpt of the final stage")
    parser.add_argument("--congestion", required=True,
                        help="the global router's congestion report, empty when no gcell edge is over capacity")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--design", default="lancelet")
    args = parser.parse_args()

    failures = 0
    listed = pending_items(args.pending, args.design)

    found = {}
    with open(args.slack) as report:
        for line in report:
            line = line.strip()
            if not line:
                continue
            match = SLACK_LINE.match(line)
            if not match:
                print(f"FAIL  unparsed line in {args.slack}: {line}")
                failures += 1
                continue
            found[(match.group(1), match.group(2))] = float(match.group(3))
    for key, item in SIGNOFF_ITEMS.items():
        if key not in found:
            print(f"FAIL  {item}: no {key[0]} line for the {key[1]} corner in {args.slack}")
            failures += 1
            continue
        slack = found[key]
        if slack >= 0:
            print(f"PASS  {item}: worst slack {slack:.1f} ps")
        elif item in listed:
            print(f"OPEN  {item}: worst slack {slack:.1f} ps, listed in {args.pending}")
        else:
            print(f"FAIL  {item}: worst slack {slack:.1f} ps, not listed in {args.pending}")
            failures += 1

    overflow = drc_count(args.congestion)
    if overflow == 0:
        print("PASS  global route: no gcell edge over the adjusted capacity")
    elif OVERFLOW_KEY in listed:
        print(f"OPEN  global route: {overflow} gcell edges over the adjusted capacity, listed in {args.pending}")
    else:
        print(f"FAIL  global route: {overflow} gcell edges over the adjusted capacity, not listed in {args.pending}")
        failures += 1

    violations = drc_count(args.drc)
    verdict = "PASS" if violations == 0 else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  router violations: {violations}")

    unrouted = None
    with open(args.nets) as report:
        for line in report:
            match = UNROUTED_LINE.match(line.strip())
            if match:
                unrouted = int(match.group(1))
                break
    if unrouted is None:
        print(f"FAIL  no unrouted-net count in {args.nets}")
        failures += 1
    else:
        verdict = "PASS" if unrouted == 0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  unrouted signal nets: {unrouted}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
