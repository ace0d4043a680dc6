#!/usr/bin/env python3
"""Find the nets of a flat gate-level netlist that carry given functions of its registers.

The netlist is simulated on random register values, inputs and macro outputs, bit-parallel over a few
hundred patterns, with each cell's function taken from its Liberty view. A target is a function of the
same values, written in Python by the change that needs it, and the nets whose patterns equal the
target's, or its complement, carry it. The result is a Tcl file of anchors for the layout's ECO script.
"""

import argparse
import gzip
import importlib.util
import random
import re
import sys
from collections import defaultdict

PATTERNS = 512
MASK = (1 << PATTERNS) - 1
FULL = (1 << 2 * PATTERNS) - 1
REGISTER = re.compile(r"^(SDFH|DFFH)")
MACRO = re.compile(r"^fakeram")
CLOCK_CELL = re.compile(r"^(ICG|DLL|DHL)")
BUFFERS = re.compile(r"^(BUF|INV|HB\d)")


class FindError(Exception):
    pass


# Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            block = text[match.end():end]
            pins = re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output\"?\s*;"
                               r"[^{}]*?function\s*:\s*\"([^\"]+)\"", block, re.S)
            for pin in pins:
                functions.setdefault(match.group(1), {})[pin.group(1)] = compile_function(pin.group(2))
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|").strip()
    if expression in ("0", "1"):
        constant = MASK if expression == "1" else 0
        return lambda values: constant
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'values["\1"]', expression)
    code = compile(expression, "<liberty>", "eval")
    return lambda values: eval(code, {}, {"values": values}) & MASK


# Netlist
class Netlist:
    def __init__(self, path, functions):
        with open(path) as stream:
            text = stream.read()
        self.functions = functions
        self.inputs = []
        for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?\\?(\S+)\s*;", text, re.M):
            if match.group(1) is None:
                self.inputs.append(match.group(3))
            else:
                low, high = sorted((int(match.group(1)), int(match.group(2))))
                self.inputs += [f"{match.group(3)}[{bit}]" for bit in range(low, high + 1)]
        self.cells = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S | re.M):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?=,\s*\.|$)", body.strip(), re.S):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    pins[pin.group(1)] = [net.strip().lstrip("\\").strip() for net in value[1:-1].split(",")]
                else:
                    pins[pin.group(1)] = value.lstrip("\\").strip()
            self.cells[name.lstrip("\\")] = (master, pins)
        self.driver = {}
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or pin in ("QN", "Q", "GCLK", "rd_out"):
                    for each in net if isinstance(net, list) else [net]:
                        self.driver[each] = (name, pin)
            if REGISTER.match(master):
                self.registers[name.split("$")[0]] = name

    def simulate(self, values, seed):
        generator = random.Random(seed)
        level = {"1'b0": 0, "1'b1": MASK}
        for port in self.inputs:
            level[port] = values.setdefault(port, generator.getrandbits(PATTERNS))
        for name, (master, pins) in self.cells.items():
            if REGISTER.match(master):
                value = values.setdefault(name.split("$")[0], generator.getrandbits(PATTERNS))
                if "QN" in pins:
                    level[pins["QN"]] = ~value & MASK
                if "Q" in pins:
                    level[pins["Q"]] = value
            elif MACRO.match(master):
                for bit, net in enumerate(reversed(pins["rd_out"])):
                    level[net] = generator.getrandbits(PATTERNS)
            elif CLOCK_CELL.match(master):
                for pin in ("GCLK", "Q"):
                    if pin in pins:
                        level[pins[pin]] = generator.getrandbits(PATTERNS)
        for net in list(self.driver):
            self._evaluate(net, level)
        return level

    def _evaluate(self, net, level):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in level:
                stack.pop()
                continue
            if current not in self.driver:
                raise FindError(f"net {current} has no driver")
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = {key: net for key, net in pins.items()
                      if key not in self.functions[master] and isinstance(net, str)}
            waiting = [net for net in inputs.values() if net not in level]
            if waiting:
                stack.extend(waiting)
                continue
            level[current] = self.functions[master][pin]({key: level[net] for key, net in inputs.items()})
            stack.pop()


# Search
def roots(netlist, nets, related):
    """The nets of a set that no buffer or inverter of a related net drives, a register's own output first."""
    found = []
    for net in nets:
        name, _ = netlist.driver.get(net, (None, None))
        rank = 1
        if name is not None:
            master, pins = netlist.cells[name]
            if BUFFERS.match(master) and pins.get("A") in related:
                continue
            if REGISTER.match(master):
                rank = 0
        found.append((rank, net))
    return [net for _, net in sorted(found)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--targets", required=True, help="Python file with stimulus(values, generator) and targets(value)")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    spec = importlib.util.spec_from_file_location("targets", args.targets)
    targets = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(targets)

    netlist = Netlist(args.netlist, read_functions(args.liberty))
    known = set(netlist.registers) | set(netlist.inputs)

    # Two sets of patterns: one from the change's stimulus, which reaches its rare decodes, and one fully
    # random, so that a net equal to a target only under the stimulus's bias is not taken for it.
    generator = random.Random(args.seed)
    biased = targets.stimulus(PATTERNS, generator)
    unknown = sorted(set(biased) - known)
    if unknown:
        raise FindError(f"the stimulus sets {', '.join(unknown[:5])}, which {args.netlist} lacks")
    uniform = {}
    level = {}
    first = netlist.simulate(biased, args.seed)
    second = netlist.simulate(uniform, args.seed + 1)
    for net, pattern in first.items():
        level[net] = pattern | (second[net] << PATTERNS)

    def value(name):
        if name not in known:
            raise FindError(f"no register or input {name} in {args.netlist}")
        return biased[name] | (uniform[name] << PATTERNS)

    by_pattern = defaultdict(list)
    for net, pattern in level.items():
        by_pattern[pattern].append(net)

    lines = [f"# Generated by eco/find_nets.py from {args.netlist} and {args.targets}; do not edit."]
    failures = []
    for name, (pattern, need, care) in targets.targets(value, FULL).items():
        ones = bin(pattern & care).count("1")
        zeros = bin(~pattern & care).count("1")
        if min(ones, zeros) < 8:
            failures.append(f"{name}: the stimulus sets it in {ones} and clears it in {zeros} patterns, too few to tell")
            continue
        if care == FULL:
            same = by_pattern.get(pattern, [])
            opposite = by_pattern.get(~pattern & FULL, [])
        else:
            same = [net for net, level_ in level.items() if not (level_ ^ pattern) & care]
            opposite = [net for net, level_ in level.items() if not (level_ ^ ~pattern) & care]
        related = set(same) | set(opposite)
        plain = roots(netlist, same, related)
        inverted = roots(netlist, opposite, related)
        found = [(net, 0) for net in plain] + [(net, 1) for net in inverted]
        print(f"{name:24s} {ones:4d} of {ones + zeros}  plain {' '.join(plain) or '-'}  inverted {' '.join(inverted) or '-'}")
        if not found:
            failures.append(f"{name}: no net carries it or its complement")
            continue
        if need == "one" and len(found) != 1:
            failures.append(f"{name}: {len(found)} nets carry it, and the change rewires one")
            continue
        lines.append(f"set anchor({name}) [list {{{plain[0] if plain else ''}}} {{{inverted[0] if inverted else ''}}}]")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}", file=sys.stderr)
        return 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except FindError as error:
        print(f"find_nets: {error}", file=sys.stderr)
        sys.exit(2)
