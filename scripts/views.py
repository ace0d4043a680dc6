#!/usr/bin/env python3
"""Steps that turn the routed layout's raw views into the hand-off set."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)\s*$")
HELPER_CALL = re.compile(r"\bat_mean_arrival\s+(\S+?)\s*\]")
HELPER_NAMES = ("at_mean_arrival", "mean_clock_arrival")
RECT_LINE = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


class ViewError(Exception):
    pass


# Header line
# The tools stamp their own first line. It is replaced, so that a committed copy says how it is made.
def with_header(text, header, comment):
    opening, closing = {"#": ("# ", ""), "//": ("// ", ""), "/*": ("/* ", " */")}[comment]
    lines = text.split("\n", 1)
    if lines[0].lstrip().startswith(comment) and "generated-by" in lines[0]:
        text = lines[1] if len(lines) > 1 else ""
    return f"{opening}{header}{closing}\n{text}"


def header_command(args):
    text = Path(args.raw).read_text()
    Path(args.output).write_text(with_header(text, args.header, args.comment))
    return 0


# SDC
def read_edges(path):
    edges = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ViewError(f"{path}:{number}: expected clock, reference pin and mean arrival: {line!r}")
        clock, pin, mean = fields
        edges.append((clock, pin, float(mean)))
    if not edges:
        raise ViewError(f"{path} names no clock")
    return edges


def reference_block(edges, corner):
    lines = [
        f"# The registers below are those whose clock arrival is nearest the mean of each clock on the\n",
        f"# routed layout at {corner}. Every corner times the port budgets from the arrival at that pin.\n",
        "set reference_edge [dict create]\n",
    ]
    for clock, pin, mean in edges:
        lines.append(f"# {clock}: mean register arrival {mean:.1f} ps at {corner}\n")
        lines.append(f"dict set reference_edge {clock} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]\n")
    return lines + ["\n"]


def flatten(path, shown, project, drop, edges, seen):
    if path in seen:
        raise ViewError(f"{shown} sources itself")
    lines = [f"\n# {shown}\n"]
    for line in path.read_text().splitlines(keepends=True):
        if any(line.lstrip().startswith(command) for command in drop):
            if line.rstrip().endswith("\\"):
                raise ViewError(f"{shown} continues a dropped command on the next line: {line.strip()}")
            continue
        match = SOURCE_LINE.match(line)
        if match and Path(match.group(1)).is_absolute():
            if edges is None:
                raise ViewError(f"{shown} sources {match.group(1)}, which is outside the project")
            lines += edges
            edges = []
            continue
        if match:
            sourced = project / match.group(1)
            if not sourced.is_file():
                raise ViewError(f"{shown} sources {match.group(1)}, which does not exist")
            lines += flatten(sourced, match.group(1), project, drop, edges, seen | {path})
            continue
        lines.append(HELPER_CALL.sub(r"dict get $reference_edge \1]", line))
    return lines


def flatten_command(args):
    project = Path(args.project)
    edges = None
    if args.edges:
        edges = reference_block(read_edges(args.edges), args.corner)
    lines = []
    try:
        for sdc in args.sdc:
            lines += flatten(project / sdc, sdc, project, args.drop, edges, frozenset())
    except (ViewError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    text = "".join(lines)
    for name in HELPER_NAMES:
        if name in text:
            print(f"FAIL  {' '.join(args.sdc)} still calls {name}, which the flattened file cannot define")
            return 1

    prologue = ""
    if args.header:
        prologue = f"# {args.header}\n\n"
    if args.edges:
        prologue += "# The routed block has its clock trees built.\nset ::clock_tree_built 1\n\n"
    Path(args.output).write_text(prologue + text)
    return 0


# Abstract LEF
def routing_blockages(def_path):
    """The layout's routing blockages, by layer, in thousandths of a micron."""
    import klayout.db as db

    blockages = {}
    units = None
    in_blockages = False
    with open(def_path) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["BLOCKAGES"]:
                in_blockages = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif in_blockages and words[:2] == ["-", "LAYER"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4 or "RECT" not in words:
                    raise ViewError(f"unparsed routing blockage in {def_path}: {line.strip()}")
                if units is None:
                    raise ViewError(f"{def_path} gives no units before its blockages")
                x1, y1, x2, y2 = (round(number * 1000 / units) for number in numbers)
                blockages.setdefault(words[2], db.Region()).insert(db.Box(x1, y1, x2, y2))
    return blockages


def open_supply_pins(text, layers, blockages=None):
    """Cuts the supply pin shapes out of the die-wide obstruction on each of the given layers, and on
    the layers that the layout blocks for its own routing, the blocked areas, which hold no metal of it."""
    import klayout.db as db

    blockages = blockages or {}
    layers = list(layers) + [layer for layer in blockages if layer not in layers]

    lines = text.splitlines(keepends=True)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        raise ViewError("the abstract has no SIZE")
    scale = 1000
    width, height = (round(float(value) * scale) for value in size.groups())
    die = db.Region(db.Box(0, 0, width, height))

    # Supply pin shapes by layer
    pins = {layer: db.Region() for layer in layers}
    for layer, region in blockages.items():
        pins[layer] += region
    in_supply, layer = False, None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            in_supply, layer = False, None
        elif words[:2] == ["USE", "POWER"] or words[:2] == ["USE", "GROUND"]:
            in_supply = True
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_supply and layer in pins and RECT_LINE.match(line):
            x1, y1, x2, y2 = (round(float(value) * scale) for value in RECT_LINE.match(line).groups())
            pins[layer].insert(db.Box(x1, y1, x2, y2))
        elif words[:1] == ["OBS"]:
            break

    # Obstructions rewritten
    output, in_obstruction, current, replaced = [], False, None, set()
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            current = words[1]
            output.append(line)
            if current in layers:
                indent = line[:len(line) - len(line.lstrip())]
                open_area = (die - pins[current]).decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
                for polygon in open_area.each():
                    if not polygon.is_box():
                        raise ViewError(f"the open area on {current} is not made of rectangles")
                    box = polygon.bbox()
                    output.append(f"{indent} RECT  {box.left / scale:g} {box.bottom / scale:g} "
                                  f"{box.right / scale:g} {box.top / scale:g} ;\n")
                replaced.add(current)
            continue
        elif in_obstruction and current in layers and RECT_LINE.match(line):
            x1, y1, x2, y2 = (round(float(value) * scale) for value in RECT_LINE.match(line).groups())
            if (x1, y1, x2, y2) != (0, 0, width, height):
                raise ViewError(f"the obstruction on {current} is not the whole die: {line.strip()}")
            continue
        output.append(line)
    missing = [layer for layer in layers if layer not in replaced]
    if missing:
        raise ViewError(f"the abstract has no obstruction on {' '.join(missing)}")
    return "".join(output)


def abstract_command(args):
    text = Path(args.raw).read_text()
    try:
        blockages = routing_blockages(args.blockages_from) if args.blockages_from else {}
        text = open_supply_pins(text, args.open_layers, blockages)
    except ViewError as error:
        print(f"FAIL  {error}")
        return 1
    Path(args.output).write_text(with_header(text, args.header, "#"))
    return 0


# Netlist and GDS without fill
def is_fill(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def strip_netlist_command(args):
    removed = 0
    statement = []
    with open(args.netlist) as netlist, open(args.output, "w") as output:
        for line in netlist:
            if not statement:
                words = line.split()
                if not words or not is_fill(words[0], args.cells):
                    output.write(line)
                    continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                statement = []
                removed += 1
    if statement:
        print(f"FAIL  {args.netlist} ends inside a fill cell's instance")
        return 1
    if removed == 0:
        print(f"FAIL  {args.netlist} has no instance of {' '.join(args.cells)}")
        return 1
    print(f"{removed} fill instances left out of {args.output}")
    return 0


def strip_gds_command(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    fill = [cell.cell_index() for cell in layout.each_cell() if is_fill(cell.name, args.cells)]
    if not fill:
        print(f"FAIL  {args.gds} has no cell {' '.join(args.cells)}")
        return 1
    layout.delete_cells(fill)
    layout.write(args.output)
    print(f"{len(fill)} fill cells and their instances left out of {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sub = commands.add_parser("flatten", help="write one SDC of the mode's SDC files, with the project files that they "
                              "source put inline")
    sub.add_argument("sdc", nargs="+", help="the mode's SDC files in the order that sign-off reads them, relative to "
                     "the project")
    sub.add_argument("output")
    sub.add_argument("--project", default=".", help="folder that the SDC's source paths count from")
    sub.add_argument("--drop", action="append", default=[], help="leave out lines that begin with this command")
    sub.add_argument("--edges", help="reference registers of each clock, in place of the sign-off procedures")
    sub.add_argument("--corner", default="SS", help="corner at which the reference registers were found")
    sub.add_argument("--header", help="first line of the written file")
    sub.set_defaults(run=flatten_command)

    sub = commands.add_parser("abstract", help="open the supply pins in the obstructions of the abstract LEF")
    sub.add_argument("raw")
    sub.add_argument("output")
    sub.add_argument("--open-layers", nargs="+", default=["M8", "M9"])
    sub.add_argument("--blockages-from", help="routed DEF whose routing blockages are opened too (the keep-out)")
    sub.add_argument("--header", required=True)
    sub.set_defaults(run=abstract_command)

    sub = commands.add_parser("header", help="replace the tool's first line with the project's")
    sub.add_argument("raw")
    sub.add_argument("output")
    sub.add_argument("--header", required=True)
    sub.add_argument("--comment", choices=["#", "//", "/*"], required=True)
    sub.set_defaults(run=header_command)

    sub = commands.add_parser("strip-netlist", help="copy a netlist without the fill cells' instances")
    sub.add_argument("netlist")
    sub.add_argument("output")
    sub.add_argument("--cells", nargs="+", required=True)
    sub.set_defaults(run=strip_netlist_command)

    sub = commands.add_parser("strip-gds", help="copy a GDS without the fill cells")
    sub.add_argument("gds")
    sub.add_argument("output")
    sub.add_argument("--cells", nargs="+", required=True)
    sub.set_defaults(run=strip_gds_command)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
