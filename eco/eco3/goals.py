#!/usr/bin/env python3
"""Bounds on the cells added and nets rerouted by the third ECO, derived before it runs.

The comparison of the two syntheses gives the arms and their new registers, and the arm's synthesized
netlist gives the gates that each arm gains. Each arm also gets two reset cells, one for the sine's
registers and one for the scale's, and the ID version one gate. The setup repair after placement may then
buffer every release net that an arm's gates read and every new register's output once, so the bound on
cells allows one buffer for each. Nets count once each: every new cell's output and input, which the ECO
connects, and one more for each new cell that the router may move aside.
"""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

# New registers of one arm, by the patched RTL's names
ARM_REGISTERS = {
    "sine": ["value_negative_p", "product_negative_p", "magnitude[16]", "sine[16]"],
    "scale": ["wrap_p[0]", "wrap_p[1]", "wrap_s[0]", "wrap_s[1]"],
}

# Ports of the arm's netlist that the ECO script ties to its own nets rather than to release nets
RESET_PORTS = re.compile(r"^(sine_rst_n|scale_rst_n|field_rst_n\[\d+\])$")
REGISTER_PORTS = re.compile(r"^(value_negative_p_n|product_negative_p_n|magnitude_n\[16\]|sine_n\[16\]|wrap_[ps]_n\[\d\])$")

RESET_CELLS_PER_ARM = 2
VERSION_CELLS = 1

# Release nets that the ID version touches: the D nets of reply bits 8, 9 and 10, the first ECO's decode and
# reset nets that the new gate reads, and the nets that bits 8 and 9 take again
VERSION_NETS = 7

ROUTER_NETS_PER_CELL = 1


def arm_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:text.index("endmodule")]
    inputs = []
    for high, low, names in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if high:
                step = -1 if int(high) >= int(low) else 1
                inputs += [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            else:
                inputs.append(name)
    cells = [master for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", body, re.M)]
    return inputs, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("compare", help="the comparison's list (make eco3-compare)")
    parser.add_argument("--arm", required=True, help="the arm's synthesized netlist")
    parser.add_argument("--config", help="sign-off configuration whose goals must equal the bounds")
    args = parser.parse_args()

    registers = defaultdict(list)
    for line in open(args.compare):
        match = re.match(r"^new (gen_lane\[\d+\]\.u_lane)\.u_(sine|scale)_([iq])\.(\S+?)\$", line)
        if line.startswith("new ") and not match:
            print(f"goals: no rule for the new register {line.split()[1]}", file=sys.stderr)
            return 1
        if match:
            lane, group, arm, register = match.groups()
            if register not in ARM_REGISTERS[group]:
                print(f"goals: no rule for the new register {line.split()[1]}", file=sys.stderr)
                return 1
            registers[(lane, arm)].append(register)
    if not registers:
        print(f"goals: {args.compare} names no new register", file=sys.stderr)
        return 1
    expected = sorted(ARM_REGISTERS["sine"] + ARM_REGISTERS["scale"])
    for arm, found in registers.items():
        if sorted(found) != expected:
            print(f"goals: {arm[0]} arm {arm[1]} has the new registers {sorted(found)}, the ECO builds {expected}",
                  file=sys.stderr)
            return 1

    inputs, cells = arm_netlist(args.arm)
    release_inputs = [port for port in inputs if not RESET_PORTS.match(port) and not REGISTER_PORTS.match(port)]
    arms = len(registers)
    per_arm_registers = len(expected)

    built = arms * (len(cells) + per_arm_registers + RESET_CELLS_PER_ARM) + VERSION_CELLS
    repair = arms * (len(release_inputs) + per_arm_registers)
    cells_bound = built + repair

    # Nets: each built cell's output, each release net that an arm reads, the old D nets of the field
    # registers and the tree nets that the reset cells tap, each new register's clock leaf, scan enable and
    # both scan hops, the version's nets, and for each cell of the bound one net that the repair or the router
    # may add or move aside.
    field_bits = sum(1 for port in inputs if port.startswith("release_field_d["))
    touched = (built + arms * (len(release_inputs) + RESET_CELLS_PER_ARM + 4 * per_arm_registers)
               + VERSION_NETS)
    nets_bound = touched + cells_bound * ROUTER_NETS_PER_CELL

    rows = [
        ("arms", arms, "lanes times two, from the comparison's new registers"),
        ("registers per arm", per_arm_registers, ", ".join(expected)),
        ("gates per arm", len(cells), f"the arm's netlist, {args.arm}"),
        ("reset cells per arm", RESET_CELLS_PER_ARM, "the sine's and the scale's"),
        ("version gate", VERSION_CELLS, "AO21 on reply bit 10"),
        ("cells built", built, ""),
        ("repair allowance", repair, f"one buffer for each of the {len(release_inputs)} release nets an arm reads "
                                     f"({field_bits} of them the old field D nets) and each new register"),
        ("cells added", cells_bound, "bound"),
        ("nets touched", touched, "outputs of the built cells, release nets read, reset taps, four nets a new register"),
        ("nets rerouted", nets_bound, f"the nets touched and {ROUTER_NETS_PER_CELL} for each cell of the bound"),
    ]
    width = max(len(row[0]) for row in rows)
    for label, count, detail in rows:
        print(f"{label:{width}s} {count:5d}  {detail}")

    if args.config:
        with open(args.config, "rb") as stream:
            goals = {goal["figure"]: goal.get("max") for goal in tomllib.load(stream).get("goal", [])}
        for figure, count in (("cells_added", cells_bound), ("nets_rerouted", nets_bound)):
            if goals.get(figure) != count:
                print(f"FAIL  {args.config} bounds {figure} by {goals.get(figure)}, the derivation gives {count}")
                return 1
        print(f"PASS  {args.config} bounds cells_added and nets_rerouted by these counts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
