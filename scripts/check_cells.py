#!/usr/bin/env python3
"""SLVT share, hold buffer area and utilization of the routed layout, from the cell counts and core of
flow/measure.tcl and the sizes of the LEF files."""

import argparse
import re
import sys
from collections import namedtuple

from check_floorplan import CheckError, overlap, read_lefs

CELLS_HEADER = "master,instances,hold_buffers"
CORE_HEADER = "shape,x0_um,y0_um,x1_um,y1_um"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
FILL_CLASS = "CORE SPACER"
TAP_CLASS = "CORE WELLTAP"

Cells = namedtuple("Cells", "master kind vt area instances hold_buffers")


def rows(path, header):
    with open(path) as stream:
        first = stream.readline().rstrip("\n")
        if first != header:
            raise CheckError(f"{path} starts with '{first}', expected '{header}'")
        for line_number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != len(header.split(",")):
                raise CheckError(f"{path} line {line_number} is not '{header}': {line.strip()}")
            yield f"{path} line {line_number}", fields


def read_cells(path, masters):
    """Yields the counts of each master, whose kind is cell, macro, fill or tap."""
    seen = set()
    for where, (master, instances, held) in rows(path, CELLS_HEADER):
        if master in seen:
            raise CheckError(f"{where} counts {master} a second time")
        seen.add(master)
        if master not in masters:
            raise CheckError(f"{where}: {master} is in no LEF file")
        if not instances.isdigit() or not held.isdigit() or int(held) > int(instances):
            raise CheckError(f"{where} has counts '{instances}' and '{held}'")
        width, height = masters[master]["size"]
        kind_of = masters[master]["class"]
        vt = None
        if kind_of.startswith("BLOCK"):
            kind = "macro"
        elif kind_of.startswith(FILL_CLASS):
            kind = "fill"
        elif kind_of.startswith(TAP_CLASS):
            kind = "tap"
        else:
            kind = "cell"
            suffix = VT_SUFFIX.search(master)
            if not suffix:
                raise CheckError(f"{where}: the Vt of {master} is not known from its name")
            vt = VT_NAMES[suffix.group(1)]
        yield Cells(master, kind, vt, width * height, int(instances), int(held))
    if not seen:
        raise CheckError(f"{path} counts no cells")


def read_core(path):
    core = None
    keepouts = []
    for where, (shape, *corners) in rows(path, CORE_HEADER):
        try:
            box = tuple(float(value) for value in corners)
        except ValueError:
            raise CheckError(f"{where} has a coordinate that is not a number") from None
        if box[0] >= box[2] or box[1] >= box[3]:
            raise CheckError(f"{where} is an empty box")
        if shape == "core":
            if core is not None:
                raise CheckError(f"{where} gives a second core")
            core = box
        elif shape == "blockage":
            keepouts.append(box)
        elif shape != "soft_blockage":
            raise CheckError(f"{where} has shape '{shape}'")
    if core is None:
        raise CheckError(f"{path} gives no core")
    return core, keepouts


class Results:
    def __init__(self):
        self.failures = 0

    def rule(self, name, faults, detail):
        if faults:
            self.failures += 1
            print(f"FAIL {name}: {detail}")
            for fault in faults:
                print(f"     {fault}")
        else:
            print(f"PASS {name}: {detail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="instances and hold buffers by master")
    parser.add_argument("--core", required=True, help="core and placement blockages in um")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF (repeat)")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="most SLVT instances in %%")
    parser.add_argument("--hold-limit", type=float, default=7.0, help="hold buffer area in %% stays under this")
    parser.add_argument("--min-utilization", type=float, default=62.5)
    parser.add_argument("--tolerance", type=float, default=0.5, help="keep-out distance from the east edge in um")
    arguments = parser.parse_args()

    results = Results()
    try:
        masters, _ = read_lefs(arguments.lef)
        cells = list(read_cells(arguments.cells, masters))
        core, blockages = read_core(arguments.core)
        if not any(cell.kind == "cell" for cell in cells):
            raise CheckError(f"{arguments.cells} counts no standard cell")
    except (OSError, CheckError) as error:
        print(f"ERROR {error}")
        return 2

    def count(kinds, vt=None):
        return sum(cell.instances for cell in cells if cell.kind in kinds and vt in (None, cell.vt))

    def area(kinds):
        return sum(cell.instances * cell.area for cell in cells if cell.kind in kinds)

    # SLVT share of the instances
    counted = count(("cell", "macro"))
    macros = count(("macro",))
    by_vt = {vt: count(("cell",), vt) for vt in VT_NAMES.values()}
    print(f"{counted:,} instances counted: {counted - macros:,} standard cells and {macros:,} macros; "
          f"{count(('fill',)):,} fill and decap cells and {count(('tap',)):,} tap cells left out")
    print("  " + ", ".join(f"{vt} {number:,} ({100.0 * number / counted:.1f}%)" for vt, number in by_vt.items()))
    share = 100.0 * by_vt["SLVT"] / counted
    faults = [f"{by_vt['SLVT']:,} SLVT instances"] if share > arguments.slvt_limit else []
    results.rule("slvt-share", faults, f"{share:.2f}% of {counted:,} instances, limit {arguments.slvt_limit:g}%")

    # Hold buffer area against the standard-cell area
    cell_area = area(("cell",))
    hold_area = sum(cell.hold_buffers * cell.area for cell in cells if cell.kind == "cell")
    buffers = sum(cell.hold_buffers for cell in cells if cell.kind == "cell")
    faults = [f"{cell.hold_buffers} instances named hold<N> are {cell.master}, a {cell.kind} cell"
              for cell in cells if cell.kind != "cell" and cell.hold_buffers]
    ratio = 100.0 * hold_area / cell_area
    if ratio >= arguments.hold_limit:
        faults.append(f"{buffers:,} hold buffers take {hold_area:.1f} of {cell_area:.1f} um2")
    results.rule("hold-buffers", faults,
                 f"{buffers:,} buffers, {hold_area:.1f} um2, {ratio:.2f}% of {cell_area:.1f} um2 of standard cells "
                 f"(macros, fill and taps left out), limit under {arguments.hold_limit:g}%")

    # Utilization with the keep-out outside the measure
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepouts = [box for box in blockages if abs(box[2] - core[2]) <= arguments.tolerance]
    faults = []
    if len(keepouts) != 1:
        faults.append(f"{len(keepouts)} hard placement blockages at the east edge, expected one keep-out")
    keepout_area = sum(overlap(core, box) for box in keepouts)
    placed = area(("cell", "tap", "macro"))
    macro_area = area(("macro",))
    utilization = 100.0 * placed / (core_area - keepout_area)
    if utilization < arguments.min_utilization:
        faults.append("the core is larger than the planned utilization gives")
    results.rule("utilization",
                 faults, f"{utilization:.1f}% of {core_area - keepout_area:,.0f} um2 (core less {keepout_area:.0f} um2 "
                 f"of keep-out), {placed - macro_area:,.0f} um2 of cells and taps and {macro_area:,.0f} um2 of macros, "
                 f"at least {arguments.min_utilization:g}%")

    print(f"{'FAIL' if results.failures else 'PASS'} {arguments.cells}: {results.failures} rule(s) failed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
