#!/usr/bin/env python3
"""Flatten a mode's SDC, and check the hand-off views of the routed block."""
import argparse
import re
import struct
import sys
from pathlib import Path

SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)\s*$")
MODULE_LINE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+?);")
# First record of every GDSII stream: HEADER, six bytes long
GDS_HEADER = struct.pack(">HH", 6, 0x0002)


def flatten(path, project, drop, seen):
    """The lines of an SDC with every project file that it sources put in its place."""
    if path in seen:
        raise ValueError(f"{path} sources itself")
    lines = [f"# {path.relative_to(project)}\n"]
    for line in path.read_text().splitlines(keepends=True):
        if any(line.lstrip().startswith(command) for command in drop):
            if line.rstrip().endswith("\\"):
                raise ValueError(f"{path} continues a dropped command on the next line: {line.strip()}")
            continue
        match = SOURCE_LINE.match(line)
        if match and not Path(match.group(1)).is_absolute():
            sourced = (project / match.group(1)).resolve()
            if not sourced.is_file():
                raise ValueError(f"{path} sources {match.group(1)}, which does not exist")
            lines += flatten(sourced, project, drop, seen | {path})
            continue
        lines.append(line)
    return lines


def flatten_command(args):
    project = Path(args.project).resolve()
    try:
        lines = flatten((project / args.sdc).resolve(), project, args.drop, frozenset())
    except ValueError as error:
        print(f"FAIL  {error}")
        return 1
    Path(args.output).write_text("".join(lines))
    return 0


def netlist_ports(path, top):
    """Every bit of the top module's ports, the header's names that were never declared, and whether
    the module ends."""
    header, ports, declared = None, [], set()
    with open(path) as netlist:
        for line in netlist:
            if header is None:
                match = MODULE_LINE.match(line)
                if match and match.group(1) == top:
                    header = line[match.end() - 1:]
                continue
            if "(" in header and ");" not in header:
                header += line
                continue
            if line.strip().startswith("endmodule"):
                names = header[header.find("(") + 1:header.find(");")].split(",") if "(" in header else []
                undeclared = [name.strip() for name in names if name.strip() and name.strip() not in declared]
                return ports, undeclared, True
            match = PORT_LINE.match(line)
            if not match:
                continue
            for name in match.group(4).split(","):
                name = name.strip()
                declared.add(name)
                if match.group(2) is None:
                    ports.append(name)
                    continue
                high, low = int(match.group(2)), int(match.group(3))
                step = 1 if high >= low else -1
                ports += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
    return ports, [], False


def lef_names(path, top):
    """The pins of the top's macro, whether it has a size and obstructions, and whether the file ends."""
    pins, size, obstructions, ended = set(), False, False, False
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = len(words) > 1 and words[1] == top
            elif words[:2] == ["END", "LIBRARY"]:
                ended = True
            elif inside and words[0] == "END" and len(words) > 1 and words[1] == top:
                inside = False
            elif inside and words[0] == "PIN" and len(words) > 1:
                pins.add(words[1])
            elif inside and words[0] == "SIZE":
                size = True
            elif inside and words[0] == "OBS":
                obstructions = True
    return pins, size, obstructions, ended


def liberty_names(path, top):
    """The pin names of the top's cell, with each bus group taken apart by its bus type."""
    text = Path(path).read_text()
    if text.count("{") != text.count("}"):
        raise ValueError("its braces do not balance")
    widths = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        body = match.group(2)
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            widths[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    cell = re.search(r"\bcell\s*\(\s*\"?" + re.escape(top) + r"\"?\s*\)", text)
    if not cell:
        return None
    body = text[cell.end():]
    pins = set()
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
        kind, name = match.groups()
        if kind == "pin":
            pins.add(name.replace("\\", ""))
            continue
        bus_type = re.match(r"\s*bus_type\s*:\s*\"?(\w+)\"?", body[match.end():])
        if bus_type and bus_type.group(1) in widths:
            start, end = widths[bus_type.group(1)]
            step = 1 if end >= start else -1
            pins.update(f"{name}[{bit}]" for bit in range(start, end + step, step))
    return pins


def check_command(args):
    folder = Path(args.views)
    top = args.top
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL  {message}")

    views = {
        "gds": folder / f"{top}.gds",
        "netlist": folder / f"{top}.v",
        "spef": folder / f"{top}.spef",
        "lef": folder / f"{top}.lef",
    }
    views.update({f"sdc {mode}": folder / f"{top}_{mode}.sdc" for mode in args.modes})
    views.update({f"liberty {corner}": folder / f"{top}_{corner}.lib" for corner in args.corners})
    for kind, path in views.items():
        if not path.is_file():
            fail(f"{kind}: {path} does not exist")
        elif path.stat().st_size == 0:
            fail(f"{kind}: {path} is empty")
    if failures:
        return 1

    with open(views["gds"], "rb") as gds:
        if gds.read(4) != GDS_HEADER:
            fail(f"gds: {views['gds']} does not begin with a GDSII header")

    with open(views["spef"]) as spef:
        head = spef.read(4096)
    if not re.search(r'^\*DESIGN\s+"?' + re.escape(top) + r'"?\s*$', head, re.MULTILINE):
        fail(f"spef: {views['spef']} does not name design {top}")

    ports, undeclared, ended = netlist_ports(views["netlist"], top)
    if not ports:
        fail(f"netlist: no ports of module {top} in {views['netlist']}")
        return 1
    if not ended:
        fail(f"netlist: module {top} has no endmodule in {views['netlist']}")
    for name in undeclared:
        fail(f"netlist: port {name} of module {top} has no declaration that the check reads")

    pins, size, obstructions, ended = lef_names(views["lef"], top)
    if not ended:
        fail(f"lef: {views['lef']} has no END LIBRARY")
    if not pins:
        fail(f"lef: no macro {top} with pins in {views['lef']}")
    else:
        if not size:
            fail(f"lef: macro {top} has no SIZE")
        if not obstructions:
            fail(f"lef: macro {top} has no OBS")
        for port in ports:
            if port not in pins:
                fail(f"lef: port {port} has no pin")

    for corner in args.corners:
        path = views[f"liberty {corner}"]
        try:
            names = liberty_names(path, top)
        except ValueError as error:
            fail(f"liberty {corner}: {path}: {error}")
            continue
        if names is None:
            fail(f"liberty {corner}: no cell {top} in {path}")
            continue
        for port in ports:
            if port not in names:
                fail(f"liberty {corner}: port {port} has no pin")

    for mode in args.modes:
        path = views[f"sdc {mode}"]
        for line in path.read_text().splitlines():
            match = SOURCE_LINE.match(line)
            if match and not Path(match.group(1)).is_absolute():
                fail(f"sdc {mode}: still sources {match.group(1)}")

    if failures:
        return 1
    print(f"PASS  {len(views)} views of {top}, {len(ports)} port bits in the LEF and {len(args.corners)} Liberty files")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    flatten_parser = commands.add_parser("flatten", help="write an SDC with the project files that it sources put inline")
    flatten_parser.add_argument("sdc", help="the mode's SDC, relative to the project")
    flatten_parser.add_argument("output")
    flatten_parser.add_argument("--project", default=".", help="folder that the SDC's source paths count from")
    flatten_parser.add_argument("--drop", action="append", default=[], help="leave out lines that begin with this command")
    flatten_parser.set_defaults(run=flatten_command)

    check_parser = commands.add_parser("check", help="every view is there, and the LEF and Liberty name every port")
    check_parser.add_argument("views", help="folder of the views")
    check_parser.add_argument("--top", required=True)
    check_parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    check_parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    check_parser.set_defaults(run=check_command)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
