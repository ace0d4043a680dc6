#!/usr/bin/env python3
"""Copy a flat gate-level netlist with outputs dropped, clock gate copies folded, flip-flops renamed or one
flip-flop's D inverted."""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def fail(message):
    print(f"edit_netlist: {message}", file=sys.stderr)
    return 1


def drop_outputs(lines, ports):
    """Take the ports off the module header and declare them as plain wires."""
    module = next((index for index, line in enumerate(lines) if line.lstrip().startswith("module ")), None)
    header_end = next((index for index in range(module or 0, len(lines)) if ");" in lines[index]), None)
    if module is None or header_end is None:
        raise ValueError("no module header")
    header = "".join(lines[:header_end + 1])
    opening = header.index("(", header.index("module"))
    closing = header.rindex(");")
    names = [name.strip() for name in header[opening + 1:closing].split(",")]

    for port in ports:
        if names.count(port) != 1:
            raise ValueError(f"port {port} appears {names.count(port)} times in the module header")
        names.remove(port)

        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?){re.escape(port)}\s*;")
        matches = [index for index, line in enumerate(lines) if declaration.match(line)]
        if len(matches) != 1:
            raise ValueError(f"output {port} is declared {len(matches)} times")
        index = matches[0]
        lines[index] = declaration.sub(rf"\1wire\2{port};", lines[index])

    header = header[:opening + 1] + ",\n    ".join(names) + header[closing:]
    return header.splitlines(keepends=True) + lines[header_end + 1:]


def read_instance(lines, start):
    end = start
    while ";" not in lines[end]:
        end += 1
    return end, "".join(lines[start:end + 1])


def fold_gate_copies(lines, output):
    """Drive the net of every clock gate copy (name_copy_N) from its original gate, and drop the copy."""
    gates = {}
    copies = []
    for start, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "wire", "input", "output", "assign"):
            continue
        end, text = read_instance(lines, start)
        pin = re.search(rf"\.{output}\(([^()]+)\)", text)
        if not pin:
            continue
        name = match.group(2).lstrip("\\")
        gates[name] = (match.group(1), pin.group(1).strip())
        if re.search(r"_copy_\d+$", name):
            copies.append((start, end, name))
    if not copies:
        raise ValueError(f"no gate copy with pin {output}")

    assigns = []
    for start, end, name in reversed(copies):
        original = re.sub(r"_copy_\d+$", "", name)
        if original not in gates:
            raise ValueError(f"{name} has no original {original}")
        assigns.append(f" assign {gates[name][1]} = {gates[original][1]} ;\n")
        del lines[start:end + 1]
    closing = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
    lines[closing:closing] = assigns[::-1]
    print(f"edit_netlist: {len(copies)} gate copies folded into their originals")
    return lines


def flop_names(lines):
    """Every flip-flop instance, by its name up to the first $, with its whole name and first line."""
    flops = {}
    for start, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match or "$" not in match.group(2):
            continue
        _, text = read_instance(lines, start)
        if ".CLK(" in text:
            name = match.group(2).lstrip("\\")
            flops[name.split("$")[0]] = (name, start)
    return flops


def rename_flops(lines, golden):
    """Give each flip-flop the name that the golden's flip-flop of the same RTL register has."""
    wanted = flop_names(golden)
    renamed = 0
    for base, (name, start) in flop_names(lines).items():
        if base in wanted and wanted[base][0] != name:
            lines[start] = lines[start].replace(f"\\{name} ", f"\\{wanted[base][0]} ", 1)
            renamed += 1
    print(f"edit_netlist: {renamed} flip-flops renamed as in the golden")
    return lines


def invert_d(lines, flop, inverter):
    """Put an inverter in front of the D pin of the first flip-flop whose name starts with flop."""
    for start, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match or not match.group(2).lstrip("\\").startswith(flop):
            continue
        end, text = read_instance(lines, start)
        pin = re.search(r"\.D\(([^()]+)\)", text)
        if not pin or ".CLK(" not in text:
            continue
        net = pin.group(1).strip()
        changed = text[:pin.start()] + ".D(equiv_case_d)" + text[pin.end():]
        lines[start:end + 1] = [
            " wire equiv_case_d;\n",
            f" {inverter} equiv_case_inv (.A({net}),\n    .Y(equiv_case_d));\n",
            changed,
        ]
        print(f"edit_netlist: D of {match.group(2)} ({match.group(1)}) inverted, was {net}")
        return lines
    raise ValueError(f"no flip-flop with D and CLK pins is named {flop}*")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--fold-copies", metavar="PIN", help="output pin of the gates whose copies are folded")
    parser.add_argument("--names-from", metavar="GOLDEN", help="netlist whose flip-flop names are taken")
    parser.add_argument("--invert-d", metavar="NAME", help="start of the flip-flop's instance name")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    args = parser.parse_args()

    source = pathlib.Path(args.netlist)
    lines = source.read_text().splitlines(keepends=True)
    try:
        if args.drop_output:
            lines = drop_outputs(lines, args.drop_output)
        if args.fold_copies:
            lines = fold_gate_copies(lines, args.fold_copies)
        if args.names_from:
            lines = rename_flops(lines, pathlib.Path(args.names_from).read_text().splitlines(keepends=True))
        if args.invert_d:
            lines = invert_d(lines, args.invert_d, args.inverter)
    except ValueError as error:
        return fail(f"{source}: {error}")

    pathlib.Path(args.copy).write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
