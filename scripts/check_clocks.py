#!/usr/bin/env python3
"""Clock tree and SRAM clock schedule of the routed layout, from the clock pin arrivals of flow/measure.tcl."""

import argparse
import math
import sys
from collections import defaultdict

CLOCK = "clk_core"
HEADER = "corner,clock,kind,pin,early_ps,late_ps"
KINDS = ("register", "port", "macro")
SCHEDULE_HEADER = "instance,ss_offset_ps,reason"
SCHEDULE_CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF", "typical": "TT"}


class CheckError(Exception):
    pass


class Sink:
    def __init__(self, clock, kind, pin, early, late):
        self.clock = clock
        self.kind = kind
        self.pin = pin
        self.instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
        self.early = early
        self.late = late

    @property
    def arrival(self):
        return (self.early + self.late) / 2


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise CheckError(f"{where}: '{text}' is not a finite number")
    return value


def read_arrivals(corner, path):
    sinks = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != HEADER:
            raise CheckError(f"{path} starts with '{header}', expected '{HEADER}'")
        for line_number, line in enumerate(stream, start=2):
            where = f"{path} line {line_number}"
            if not line.endswith("\n"):
                raise CheckError(f"{where} ends without a line end, so the file is cut short")
            fields = line.rstrip("\n").split(",")
            if len(fields) < 6:
                raise CheckError(f"{where} has {len(fields)} fields, expected 6")
            row_corner, clock, kind = fields[:3]
            pin = ",".join(fields[3:-2]).replace("\\", "")
            if row_corner != corner:
                raise CheckError(f"{where} is of corner '{row_corner}', expected {corner}")
            if kind not in KINDS or not pin:
                raise CheckError(f"{where} has kind '{kind}' and pin '{pin}'")
            if not clock and kind == "macro" and fields[-2:] == ["", ""]:
                sinks.append(Sink("", kind, pin, None, None))
                continue
            if not clock:
                raise CheckError(f"{where} names no clock")
            early, late = (number(text, where) for text in fields[-2:])
            if early > late:
                raise CheckError(f"{where} has its early arrival after its late one")
            sinks.append(Sink(clock, kind, pin, early, late))
    if not sinks:
        raise CheckError(f"{path} holds no clock pin")
    return sinks


def read_corners(pairs, needed):
    corners = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if corner not in CORNER_NAMES or not path:
            raise CheckError(f"--arrivals takes CORNER=FILE with CORNER one of {', '.join(CORNER_NAMES)}, not '{pair}'")
        if corner in corners:
            raise CheckError(f"corner {corner} is given twice")
        corners[corner] = read_arrivals(corner, path)
    missing = [corner for corner in needed if corner not in corners]
    if missing:
        raise CheckError(f"no arrivals for corner {', '.join(missing)}")
    return corners


def tree_mean(sinks, clock):
    registers = [sink.arrival for sink in sinks if sink.clock == clock and sink.kind != "macro"]
    if not registers:
        raise CheckError(f"no register of {clock} in the arrivals")
    return sum(registers) / len(registers)


class Results:
    def __init__(self):
        self.failures = 0

    def warn(self, name, notes):
        for note in notes:
            print(f"WARN {name}: {note}")

    def rule(self, name, faults, detail=""):
        if faults:
            self.failures += 1
            print(f"FAIL {name}: {len(faults)} fault(s)")
            for fault in faults[:20]:
                print(f"     {fault}")
            if len(faults) > 20:
                print(f"     and {len(faults) - 20} more")
        else:
            print(f"PASS {name}{': ' + detail if detail else ''}")


def span(values):
    return f"{min(values):6.1f} to {max(values):6.1f} ps, mean {sum(values) / len(values):6.1f} ps, " \
           f"spread {max(values) - min(values):5.1f} ps"


def check_tree(arguments, results):
    corners = read_corners(arguments.arrivals, [arguments.insertion_corner])
    for corner, sinks in corners.items():
        label = f"{corner} ({CORNER_NAMES[corner]})"
        core = [sink for sink in sinks if sink.clock == CLOCK]
        ports = [sink for sink in core if sink.kind == "port"]
        others = [sink for sink in core if sink.kind == "register"]
        macros = [sink for sink in core if sink.kind == "macro"]
        if not ports or not others:
            raise CheckError(f"{CLOCK} has {len(others)} registers and {len(ports)} port registers at {corner}")
        mean = tree_mean(sinks, CLOCK)

        print(f"{CLOCK} at {label}, insertion as the mean of early and late arrival")
        print(f"  {'registers':14} {len(others):6d}  {span([sink.arrival for sink in others])}")
        print(f"  {'port registers':14} {len(ports):6d}  {span([sink.arrival for sink in ports])}")
        if macros:
            print(f"  {'macros':14} {len(macros):6d}  {span([sink.arrival for sink in macros])}")
        print(f"  {'all pins':14} {len(core):6d}  {span([sink.arrival for sink in core])}")
        print(f"  tree mean {mean:.1f} ps over all registers; earliest early arrival "
              f"{min(sink.early for sink in core):.1f} ps, "
              f"latest late arrival {max(sink.late for sink in core):.1f} ps")

        unclocked = [sink.instance for sink in sinks if sink.kind == "macro" and not sink.clock]
        results.rule(f"macro-clocks at {corner}", [f"{name} has no clock arrival" for name in unclocked],
                     f"{len([sink for sink in sinks if sink.kind == 'macro'])} macros clocked")

        if corner == arguments.insertion_corner:
            latest = max(core, key=lambda sink: sink.late)
            faults = [f"{sink.pin} arrives at {sink.late:.1f} ps" for sink in
                      sorted(core, key=lambda sink: -sink.late) if sink.late > arguments.insertion_limit]
            results.rule(f"insertion at {corner}", faults,
                         f"latest late arrival {latest.late:.1f} ps at {latest.pin}, "
                         f"limit {arguments.insertion_limit:g} ps")

        offsets = sorted(((sink.arrival - mean, sink) for sink in ports), key=lambda item: -abs(item[0]))
        faults = [f"{sink.pin} is {offset:+.1f} ps from the tree mean" for offset, sink in offsets
                  if abs(offset) > arguments.port_window]
        results.rule(f"port-registers at {corner}", faults,
                     f"{len(ports)} within {abs(offsets[0][0]):.1f} ps of the tree mean, "
                     f"limit {arguments.port_window:g} ps")

        early = min(others, key=lambda sink: sink.arrival)
        late = max(others, key=lambda sink: sink.arrival)
        spread = late.arrival - early.arrival
        faults = []
        if spread > arguments.register_window:
            faults.append(f"{early.pin} at {early.arrival:.1f} ps and {late.pin} at {late.arrival:.1f} ps "
                          f"are {spread:.1f} ps apart")
            outside = [sink for sink in others if sink.arrival > early.arrival + arguments.register_window]
            faults.append(f"{len(outside)} registers lie more than {arguments.register_window:g} ps "
                          f"after the earliest")
        results.rule(f"register-spread at {corner}", faults,
                     f"{len(others)} registers within {spread:.1f} ps, limit {arguments.register_window:g} ps")


def read_schedule(path):
    rows = {}
    faults = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != SCHEDULE_HEADER:
            raise CheckError(f"{path} starts with '{header}', expected '{SCHEDULE_HEADER}'")
        for line_number, line in enumerate(stream, start=2):
            where = f"{path} line {line_number}"
            fields = [field.strip() for field in line.rstrip("\n").split(",", 2)]
            if len(fields) != 3 or not fields[0]:
                raise CheckError(f"{where} is not '{SCHEDULE_HEADER}': {line.strip()}")
            name = fields[0].replace("\\", "")
            if name in rows:
                faults.append(f"{name} has a second row at line {line_number}")
            rows[name] = number(fields[1], where)
    if not rows:
        raise CheckError(f"{path} has no rows")
    return rows, faults


def routed_offsets(corners):
    """Each macro's clock, and its arrival, tree mean and offset at each corner that clocks it."""
    macros = {}
    routed = defaultdict(dict)
    means = {}
    for corner, sinks in corners.items():
        for sink in sinks:
            if sink.kind != "macro":
                continue
            macros[sink.instance] = sink.clock or macros.get(sink.instance, "")
            if not sink.clock:
                continue
            key = (sink.clock, corner)
            if key not in means:
                means[key] = tree_mean(sinks, sink.clock)
            routed[sink.instance][corner] = (sink.arrival, means[key], sink.arrival - means[key])
    if not macros:
        raise CheckError("the arrivals hold no macro")
    return macros, routed, means


def check_schedule(arguments, results):
    corners = read_corners(arguments.arrivals, list(SCHEDULE_CORNERS))
    extra = [corner for corner in corners if corner not in SCHEDULE_CORNERS]
    if extra:
        raise CheckError(f"the schedule is checked at SS and FF only, not at {', '.join(extra)}")
    schedule, faults = read_schedule(arguments.schedule)
    macros, routed, means = routed_offsets(corners)

    print(f"{len(macros)} macros; offsets from the mean arrival of their own clock's registers")
    for clock, corner in sorted(means):
        print(f"  {clock} tree mean at {corner} ({CORNER_NAMES[corner]}) {means[(clock, corner)]:.1f} ps")
    print(f"  {'instance':45} {'clock':9} {'written':>8} {'SS':>8} {'error':>8} {'FF':>8}")
    for name in sorted(macros):
        cells = [f"{schedule[name]:+8.1f}" if name in schedule else f"{'-':>8}"]
        slow = routed[name].get("slow")
        cells.append(f"{slow[2]:+8.1f}" if slow else f"{'-':>8}")
        cells.append(f"{slow[2] - schedule[name]:+8.1f}" if slow and name in schedule else f"{'-':>8}")
        fast = routed[name].get("fast")
        cells.append(f"{fast[2]:+8.1f}" if fast else f"{'-':>8}")
        print(f"  {name:45} {macros[name] or 'none':9} {' '.join(cells)}")

    faults += [f"{name} has no row" for name in sorted(macros) if name not in schedule]
    faults += [f"{name} is a row but no macro of the layout" for name in sorted(schedule) if name not in macros]
    results.rule("schedule-rows", faults, f"one row for each of the {len(macros)} macros")

    faults = [f"{name} is written {offset:+.1f} ps from the tree mean" for name, offset in sorted(schedule.items())
              if abs(offset) > arguments.offset_limit]
    largest = max(abs(offset) for offset in schedule.values())
    results.rule("schedule-offsets", faults,
                 f"written offsets within {largest:.1f} ps of the tree mean, limit {arguments.offset_limit:g} ps")

    # Tracking is held at SS only: one tree cannot take independent offsets at two corners.
    faults = []
    notes = []
    worst = 0.0
    for name in sorted(macros):
        if name not in schedule:
            continue
        if "slow" not in routed[name]:
            faults.append(f"{name} has no clock arrival at SS")
            continue
        offset = routed[name]["slow"][2]
        error = offset - schedule[name]
        worst = max(worst, abs(error))
        text = f"{name} arrives {offset:+.1f} ps from the tree mean at SS, {error:+.1f} ps off its written " \
               f"{schedule[name]:+.1f} ps"
        if abs(error) > arguments.tolerance:
            faults.append(text)
        elif abs(error) > arguments.warn_above:
            notes.append(f"{text}, beyond the {arguments.warn_above:g} ps margin")
    results.warn("schedule-tracking", notes)
    results.rule("schedule-tracking", faults,
                 f"routed offsets within {worst:.1f} ps of the written ones at SS, limit {arguments.tolerance:g} ps")

    faults = []
    worst = 0.0
    for name in sorted(macros):
        for corner in SCHEDULE_CORNERS:
            if corner not in routed[name]:
                faults.append(f"{name} has no clock arrival at {CORNER_NAMES[corner]}")
                continue
            offset = routed[name][corner][2]
            worst = max(worst, abs(offset))
            if abs(offset) > arguments.offset_limit:
                faults.append(f"{name} arrives {offset:+.1f} ps from the tree mean at {CORNER_NAMES[corner]}")
    results.rule("schedule-bound", faults,
                 f"routed offsets within {worst:.1f} ps of the tree mean at SS and FF, "
                 f"limit {arguments.offset_limit:g} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tree = commands.add_parser("tree", help="insertion and skew of clk_core at each corner")
    tree.add_argument("--arrivals", action="append", required=True, metavar="CORNER=FILE",
                      help="clock pin arrivals of one corner (slow, fast, typical; repeat)")
    tree.add_argument("--insertion-corner", default="slow")
    tree.add_argument("--insertion-limit", type=float, default=380.0)
    tree.add_argument("--port-window", type=float, default=30.0)
    tree.add_argument("--register-window", type=float, default=60.0)
    schedule = commands.add_parser("schedule", help="SRAM clock arrivals against the written schedule")
    schedule.add_argument("--schedule", required=True, help=SCHEDULE_HEADER)
    schedule.add_argument("--arrivals", action="append", required=True, metavar="CORNER=FILE",
                          help="clock pin arrivals at slow and at fast")
    schedule.add_argument("--offset-limit", type=float, default=100.0)
    schedule.add_argument("--tolerance", type=float, default=15.0)
    schedule.add_argument("--warn-above", type=float, default=10.0)
    arguments = parser.parse_args()

    results = Results()
    try:
        if arguments.command == "tree":
            check_tree(arguments, results)
        else:
            check_schedule(arguments, results)
    except (OSError, CheckError) as error:
        print(f"ERROR {error}")
        return 2
    print(f"{'FAIL' if results.failures else 'PASS'} {arguments.command}: {results.failures} rule(s) failed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
