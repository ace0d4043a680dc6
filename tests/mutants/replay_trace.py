#!/usr/bin/env python3
"""Replay a formal trace on a module in the simulator, and compare two replays."""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[(\d+):0\])?\s*(\w+)\s*,?\s*$")


def read_ports(path, module):
    ports = []
    inside = False
    for line in open(path):
        if re.match(rf"^\s*module\s+{module}\b", line):
            inside = True
        elif inside and line.strip().startswith(");"):
            break
        elif inside:
            match = PORT.match(line)
            if match:
                width = int(match.group(3)) + 1 if match.group(3) else 1
                ports.append((match.group(1), match.group(4), width))
    if not ports:
        sys.exit(f"no ports of {module} in {path}")
    return ports


# Values of the top-level signals at each step of a trace written by sby (one step every 10 time units)
def read_steps(path):
    codes = {}
    depth = 0
    steps = []
    values = {}
    time = None
    for line in open(path):
        line = line.strip()
        if line.startswith("$scope"):
            depth += 1
        elif line.startswith("$upscope"):
            depth -= 1
        elif line.startswith("$var") and depth == 1:
            fields = line.split()
            codes.setdefault(fields[4], fields[3])
        elif line.startswith("#"):
            if time is not None and time % 10 == 0:
                steps.append(dict(values))
            time = int(line[1:])
        elif line[:1] in ("0", "1", "x", "z") and len(line) > 1:
            values[line[1:]] = line[0]
        elif line.startswith("b"):
            value, code = line[1:].split()
            values[code] = value
    if time is not None and time % 10 == 0:
        steps.append(dict(values))
    return codes, steps


def write_bench(args):
    ports = read_ports(args.ports, args.module)
    inputs = [(name, width) for kind, name, width in ports if kind == "input"]
    outputs = [(name, width) for kind, name, width in ports if kind == "output"]
    codes, steps = read_steps(args.trace)
    missing = [name for name, _ in inputs if name not in codes]
    if missing:
        sys.exit(f"the trace lacks the inputs {', '.join(missing)}")

    def declare(width):
        return f"logic [{width - 1}:0]" if width > 1 else "logic"

    display = "$display(\"step %0d " + " ".join(f"{name}=%h" for name, _ in outputs) + "\", step, " \
        + ", ".join(name for name, _ in outputs) + ");"
    lines = ["`timescale 1ns/1ps", "module lancelet_replay_tb;", ""]
    lines += [f"  {declare(width)} {name};" for name, width in inputs + outputs]
    lines += ["  int step;", ""]
    lines += [f"  {args.module} u_dut ("]
    lines += [",\n".join(f"    .{name} ({name})" for name, _ in inputs + outputs)]
    lines += ["  );", "", "  initial begin"]

    # Each step raises or lowers the clocks first and then sets the other inputs, so that an edge takes
    # the inputs of the step before, as the formal model does.
    for index, values in enumerate(steps):
        lines.append(f"    step = {index};")
        lines += [f"    {name} = 1'b{values[codes[name]]};" for name in args.clocks]
        lines.append("    #1;")
        lines += [f"    {name} = {width}'b{values[codes[name]]};" for name, width in inputs if name not in args.clocks]
        lines += ["    #8;", f"    {display}", "    #1;"]

    # past the trace the clocks run on together with the resets low and the other inputs held
    lines += [f"    for (step = {len(steps)}; step < {len(steps) + args.extra}; step++) begin"]
    lines += [f"      {name} = ~{name};" for name in args.clocks]
    lines.append("      #1;")
    lines += [f"      {name} = 1'b0;" for name in args.resets]
    lines += ["      #8;", f"      {display}", "      #1;", "    end", "    $finish;", "  end", "", "endmodule"]
    with open(args.out, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def compare(args):
    def steps(path):
        return [line.split() for line in open(path) if line.startswith("step ")]

    golden = steps(args.golden)
    mutant = steps(args.mutant)
    if not golden or len(golden) != len(mutant):
        print(f"the replays ran {len(golden)} and {len(mutant)} steps")
        return 2
    for golden_line, mutant_line in zip(golden, mutant):
        differ = [f"{old} against {new.split('=')[1]}" for old, new in zip(golden_line[2:], mutant_line[2:]) if old != new]
        if differ:
            print(f"outputs part at step {golden_line[1]} of {len(golden)}: {', '.join(differ)}")
            return 1
    print(f"outputs agree over {len(golden)} steps")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--trace", required=True)
    bench.add_argument("--ports", required=True)
    bench.add_argument("--module", required=True)
    bench.add_argument("--clocks", nargs="+", required=True)
    bench.add_argument("--resets", nargs="+", required=True)
    bench.add_argument("--extra", type=int, default=16)
    bench.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("golden")
    check.add_argument("mutant")
    args = parser.parse_args()
    if args.command == "bench":
        write_bench(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
