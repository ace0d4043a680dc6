#!/usr/bin/env python3
"""Cells added and nets rerouted by the second ECO, counted from the comparison of the two syntheses.

The registers that only the patched RTL has set how many joint registers each half of a link gets and how
many stages the ring reset takes into each far domain. The gates follow from eco/eco2/eco.tcl, which
builds the same logic for every half. Nets count once each: every new cell's output, and every release
net that gains or loses a pin. Scan insertion is counted as if no two halves shared a clock leaf or a
scan enable net. The router may also move the wires of nets beside a new cell to reach its pins, and
the bound allows one such net for each new cell.
"""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

# Gates of one half, beside its joint window
HALF_GATES = [
    ("next state", "state0, state1 (INV), idle_side (XOR2), next0 (AOI211), ack_kept (XNOR2), stay (AO32), next1 (AO211)", 7),
    ("levels", "next0_n, ack (INV), request (AND2), to_idle (AO32), restart (NAND2)", 5),
    ("release decode", "old_state1_n (NAND2), old_state0_n (NOR3)", 2),
]

# Release nets that one half reads or rewires: the request and acknowledge seen, both state outputs, the
# D nets of state[1:0], request_q, restart_q and ack_q, and the acknowledge register's output, whose logic
# loads move. The ring half also reads the far reset seen, a release register; the far half reads the
# new synchronizer stage.
HALF_NETS = {"ring": 11, "far": 10}

# Release nets read by every link together: the ring, core and monitor resets and the first ECO's inverses
# of the ring and monitor resets
RESET_NETS = 5
CORE_RESET_INVERTER = 1

# Per link: the was_reset gate, and the net it takes the loads from
LINK_GATES = 1
LINK_NETS = 1

# Per group of new registers in a chain: the neighbour's scan output, clock leaf and scan enable
GROUP_NETS = 3

# ID version: bit 8's D leaves the first ECO's gate for the release logic that the gate reads.
VERSION_NETS = 2

# Release nets whose wires the router may move aside, for each new cell
ROUTER_NETS_PER_CELL = 1


def or_gates(inputs):
    """Gates of the OR tree of the window: one OR of up to five, and one more for each four beyond."""
    gates = 1
    while inputs > 5:
        inputs -= 4
        gates += 1
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("compare", help="the comparison's list (make eco2-compare)")
    parser.add_argument("--config", help="sign-off configuration whose goals must equal the counts")
    args = parser.parse_args()

    joint = defaultdict(int)
    stages = defaultdict(int)
    for line in open(args.compare):
        match = re.match(r"^new (\w+)\.(\w+)", line)
        if not match:
            continue
        link, register = match.groups()
        if register in ("ring_joint_q", "far_joint_q"):
            joint[(link, register.split("_")[0])] += 1
        elif register == "u_far_side_sync":
            stages[link] += 1
        else:
            print(f"goals: no rule for the new register {line.split()[1]}", file=sys.stderr)
            return 1
    links = sorted({link for link, _ in joint} | set(stages))
    if not links:
        print(f"goals: {args.compare} names no new register", file=sys.stderr)
        return 1

    rows = []
    cells = 0
    nets = RESET_NETS + VERSION_NETS
    for link in links:
        registers = stages[link] + sum(joint[(link, half)] for half in ("ring", "far"))
        rows.append((f"{link} registers", registers, f"{stages[link]} synchronizer stages, joint "
                     f"{joint[(link, 'ring')]} ring and {joint[(link, 'far')]} far"))
        rows.append((f"{link} synchronizer", stages[link] - 1, "an inverter ahead of each stage but the first"))
        cells += registers + stages[link] - 1
        for half in ("ring", "far"):
            window = joint[(link, half)]
            gates = 1 + (window - 1) + or_gates(window + 1) + 1
            rows.append((f"{link} {half} joint", gates, f"overlap (NOR2), {window - 1} shift (INV), "
                         f"window (OR of {window + 1}), joint (NOR2)"))
            cells += gates
            for label, cell_list, count in HALF_GATES:
                rows.append((f"{link} {half} {label}", count, cell_list))
                cells += count
            nets += HALF_NETS[half]
        rows.append((f"{link} was_reset", LINK_GATES, "AND2"))
        cells += LINK_GATES
        nets += LINK_NETS
    rows.append(("core reset inverse", CORE_RESET_INVERTER, "INV"))
    cells += CORE_RESET_INVERTER
    groups = sum(1 for link in links for half in ("ring", "far")
                 if joint[(link, half)] or (half == "far" and stages[link]))
    nets += GROUP_NETS * groups + cells
    touched = nets
    nets += ROUTER_NETS_PER_CELL * cells

    width = max(len(row[0]) for row in rows)
    for label, count, detail in rows:
        print(f"{label:{width}s} {count:4d}  {detail}")
    print(f"{'cells added':{width}s} {cells:4d}")
    print(f"{'nets touched':{width}s} {touched:4d}  {cells} new outputs and {touched - cells} release nets: "
          f"{RESET_NETS} resets, {HALF_NETS['ring']} a ring half, {HALF_NETS['far']} a far half, "
          f"{LINK_NETS} a link's was_reset, {GROUP_NETS} a scan group ({groups}), {VERSION_NETS} the ID version")
    print(f"{'nets rerouted':{width}s} {nets:4d}  the nets touched and {ROUTER_NETS_PER_CELL} moved by the router "
          f"for each new cell")

    if args.config:
        with open(args.config, "rb") as stream:
            goals = {goal["figure"]: goal.get("max") for goal in tomllib.load(stream).get("goal", [])}
        for figure, count in (("cells_added", cells), ("nets_rerouted", nets)):
            if goals.get(figure) != count:
                print(f"FAIL  {args.config} bounds {figure} by {goals.get(figure)}, the derivation gives {count}")
                return 1
        print(f"PASS  {args.config} bounds cells_added and nets_rerouted by these counts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
