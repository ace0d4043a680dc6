#!/usr/bin/env python3
"""Reads the hand-off views back with the open tools and holds them to the floorplan and the netlist."""
import argparse
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from check_floorplan import PIN_SIDES, SIGNAL_LAYERS
from views import routing_blockages

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
OPEN_LAYERS = ["M8", "M9"]
CLOCK_TREE_ROLES = {"min clock tree path", "max clock tree path"}
CLOCKED_ROLES = {"setup", "hold", "Reg Clk to Q", "recovery", "removal"}
DELAY_ROLES = {"Reg Clk to Q", "combinational"}
SESSION_MINUTES = 20
LAYOUT_READER = ["openroad", "-no_init", "-no_splash", "-exit"]
TIMER = ["sta", "-no_init", "-no_splash", "-exit"]

# OpenSTA on its own prints "Warning 349: ...", and inside OpenROAD "[WARNING STA-0349] ...".
TOOL_MESSAGE = re.compile(r"^(Warning|Error) \d+:|\[(WARNING|ERROR)\b")

MODULE_LINE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+?);")
INSTANCE_START = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
CASE_LINE = re.compile(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+?)\}?\s*\]")

# What the flattening changes in the signed-off files
# The source of the sign-off procedures becomes a block of reference registers, one for each clock, each
# call of at_mean_arrival becomes a look-up in that block, and the file begins by saying the clock trees
# are built. Nothing else may differ.
SIGNOFF_PROCEDURES = "source /opt/signoff/sdc.tcl"
REFERENCE_START = "set reference_edge [dict create]"
REFERENCE_ENTRY = re.compile(r"dict set reference_edge (\S+) \[list -clock \1 -reference_pin \[get_pins \{[^{}]+\}\]\]")
SIGNOFF_CALL = re.compile(r"\[at_mean_arrival ([^\s\]]+)\]")
SIGNOFF_CALL_FLATTENED = r"[dict get $reference_edge \1]"
TREES_BUILT = "set ::clock_tree_built 1"
SOURCE_COMMAND = re.compile(r"source\s+(\S+)")


class Failures:
    def __init__(self):
        self.messages = []

    def __call__(self, message):
        self.messages.append(message)
        print(f"FAIL  {message}")


def expected_side(port):
    for side, pattern in PIN_SIDES:
        if re.fullmatch(pattern, port):
            return side
    return None


# Netlists
def netlist_ports(path, top):
    """Every bit of the top module's ports, in the order declared."""
    inside, ports = False, []
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                match = MODULE_LINE.match(line)
                inside = bool(match and match.group(1) == top)
                continue
            if line.strip().startswith("endmodule"):
                return ports
            match = PORT_LINE.match(line)
            if not match:
                continue
            for name in match.group(4).split(","):
                name = name.strip()
                if match.group(2) is None:
                    ports.append(name)
                    continue
                high, low = int(match.group(2)), int(match.group(3))
                step = 1 if high >= low else -1
                ports += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
    return None


def netlist_cells(path):
    counts = defaultdict(int)
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE_START.match(line)
            if match and match.group(1) not in NOT_CELLS:
                counts[match.group(1)] += 1
    return counts


def is_fill(cell, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), cell) for pattern in patterns)


# Sessions of the open tools
def run_session(name, script, work, command):
    work.mkdir(parents=True, exist_ok=True)
    script_path = work / f"{name}.tcl"
    script_path.write_text(script)
    log_path = work / f"{name}.log"
    try:
        result = subprocess.run(command + [str(script_path.resolve())], cwd=work, capture_output=True, text=True,
                                timeout=SESSION_MINUTES * 60)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        output, status = f"timed out after {SESSION_MINUTES} minutes\n", -1
    except FileNotFoundError as error:
        output, status = f"{error}\n", -1
    log_path.write_text(output)
    lines = output.splitlines()
    if status != 0 or "end" not in lines:
        tail = " | ".join(lines[-3:])
        raise RuntimeError(f"session {name} ended without its dump (exit {status}, {log_path}): {tail}")
    return lines


def tcl_list(paths):
    return " ".join("{" + str(Path(path).resolve()) + "}" for path in paths)


LEF_SESSION = """\
read_lef {tech}
read_lef {view}
set db [ord::get_db]
puts "dbu\\t[[$db getTech] getDbUnitsPerMicron]"
set master [$db findMaster {top}]
if {{$master ne "NULL"}} {{
  puts "size\\t[$master getWidth]\\t[$master getHeight]"
  foreach mterm [$master getMTerms] {{
    set name [$mterm getName]
    puts "pin\\t$name\\t[$mterm getSigType]\\t[$mterm getIoType]"
    foreach mpin [$mterm getMPins] {{
      foreach box [$mpin getGeometry] {{
        set layer [$box getTechLayer]
        set layer_name [expr {{$layer eq "NULL" ? "via" : [$layer getName]}}]
        puts "shape\\t$name\\t$layer_name\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
      }}
    }}
  }}
  foreach box [$master getObstructions] {{
    set layer [$box getTechLayer]
    set layer_name [expr {{$layer eq "NULL" ? "via" : [$layer getName]}}]
    puts "obs\\t$layer_name\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
  }}
}}
puts "end"
"""

LIBERTY_SESSION = """\
foreach {{key library file}} {{{models}}} {{
  if {{[catch {{read_liberty $file}} message]}} {{
    puts "error\\t$key\\t[string map {{"\\n" " "}} $message]"
    continue
  }}
  set cell [get_lib_cells -quiet $library/{top}]
  if {{$cell eq ""}} {{
    puts "nocell\\t$key"
    continue
  }}
  puts "cell\\t$key"
  foreach port [get_lib_pins $library/{top}/*] {{
    if {{[$port is_bus] || [$port is_bundle] || [$port is_pwr_gnd]}} {{
      continue
    }}
    puts "port\\t$key\\t[get_full_name $port]\\t[get_property $port direction]\\t[get_property $port is_clock]\\t[get_property $port capacitance]"
  }}
  foreach arc_set [$cell timing_arc_sets] {{
    set ends {{}}
    foreach end [list [$arc_set from] [$arc_set to]] {{
      lappend ends [expr {{$end eq "NULL" ? "-" : [get_full_name $end]}}]
    }}
    puts "arc\\t$key\\t[join $ends "\\t"]\\t[$arc_set role]"
  }}
}}
puts "end"
"""

SDC_SESSION = """\
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {top}
{spef}
puts "sdc-begin"
flush stdout
if {{[catch {{read_sdc {sdc}}} message]}} {{
  puts "error\\t[string map {{"\\n" " "}} $message]"
}}
flush stdout
puts "sdc-end"
foreach clock [all_clocks] {{
  set sources {{}}
  foreach source [get_property $clock sources] {{
    lappend sources [get_full_name $source]
  }}
  puts "clock\\t[get_name $clock]\\t[join $sources " "]"
}}
foreach port [get_ports *] {{
  puts "port\\t[get_full_name $port]\\t[get_property $port direction]"
}}
puts "end"
"""

# A driver whose net has no load has nothing to annotate. An ECO that keeps every cell leaves such gates
# where it rewires their loads, so each unannotated driver is printed with the loads of its net.
SPEF_STEP = """\
puts "spef-begin"
flush stdout
read_spef {spef}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation "\\n"] {{
  if {{[regexp {{^ +(\\S+)$}} $line -> name]}} {{
    set net [get_nets -of_objects [get_pins $name]]
    puts "unannotated\\t$name\\t[llength [get_pins -of_objects $net -filter {{direction == input}}]]"
  }} elseif {{$line ne ""}} {{
    puts $line
  }}
}}
flush stdout
puts "spef-end"
"""


def fields(line, count):
    parts = line.split("\t")
    if len(parts) != count:
        raise ValueError(f"unparsed line: {line!r}")
    return parts


# LEF
def check_lef(args, views, ports, fail):
    import klayout.db as db

    lines = run_session("lef", LEF_SESSION.format(tech=Path(args.tech_lef).resolve(), view=views["lef"].resolve(),
                                                  top=args.top), args.work, LAYOUT_READER)
    dbu, size, pins, shapes, obstructions = None, None, {}, defaultdict(list), defaultdict(db.Region)
    for line in lines:
        kind = line.split("\t", 1)[0]
        if kind == "dbu":
            dbu = int(fields(line, 2)[1])
        elif kind == "size":
            size = tuple(int(value) for value in fields(line, 3)[1:])
        elif kind == "pin":
            _, name, signal, direction = fields(line, 4)
            pins[name] = (signal, direction)
        elif kind == "shape":
            _, name, layer, *box = fields(line, 7)
            shapes[name].append((layer, *(int(value) for value in box)))
        elif kind == "obs":
            _, layer, *box = fields(line, 6)
            obstructions[layer].insert(db.Box(*(int(value) for value in box)))
    if size is None:
        fail(f"lef: no macro {args.top} in {views['lef']}")
        return None
    width, height = size
    die = db.Region(db.Box(0, 0, width, height))

    # Signal pins on their layer and edge
    for port in ports:
        if port not in pins:
            fail(f"lef: port {port} has no pin")
            continue
        if not shapes[port]:
            fail(f"lef: pin {port} has no shape")
            continue
        side = expected_side(port)
        if side is None:
            fail(f"lef: port {port} has no side in the floorplan")
            continue
        for layer, x1, y1, x2, y2 in shapes[port]:
            if layer not in SIGNAL_LAYERS:
                fail(f"lef: pin {port} is on {layer}, not on a signal layer")
            on_edge = {"west": x1 == 0, "east": x2 == width, "south": y1 == 0, "north": y2 == height}[side]
            if not on_edge:
                fail(f"lef: pin {port} is not on the {side} edge")
                break
    for name in sorted(set(pins) - set(ports) - set(SUPPLY_PINS)):
        fail(f"lef: pin {name} is not a port of the netlist")

    # Supply pins on M9
    supply = defaultdict(db.Region)
    for name, use in SUPPLY_PINS.items():
        if name not in pins:
            fail(f"lef: supply pin {name} is missing")
            continue
        if pins[name][0] != use:
            fail(f"lef: supply pin {name} is {pins[name][0]}, not {use}")
        layers = {shape[0] for shape in shapes[name]}
        if layers != {SUPPLY_LAYER}:
            fail(f"lef: supply pin {name} is on {' '.join(sorted(layers)) or 'no layer'}, not on {SUPPLY_LAYER} alone")
        for layer, *box in shapes[name]:
            supply[layer].insert(db.Box(*box))

    # Obstructions
    # The layout's own routing blockages (the keep-out) are left open to the top, and nothing else is.
    keepout = defaultdict(db.Region)
    if args.keepout_from:
        for layer, region in routing_blockages(args.keepout_from).items():
            keepout[layer] = region
    for layer in SIGNAL_LAYERS:
        if not (die - obstructions[layer] - keepout[layer]).is_empty():
            fail(f"lef: {layer} is not obstructed over the whole block outside the keep-out")
        if not (obstructions[layer] & keepout[layer]).is_empty():
            fail(f"lef: {layer} is obstructed in the keep-out, which the block leaves free")
    for layer in OPEN_LAYERS:
        if not (die - obstructions[layer] - supply[layer]).is_empty():
            fail(f"lef: {layer} is open outside the supply pins")
        if not (obstructions[layer] & supply[layer]).is_empty():
            fail(f"lef: the obstruction on {layer} covers a supply pin")
    return size, dbu


# Liberty
def check_liberty(args, views, ports, held, fail):
    models = []
    for mode in args.modes:
        for corner in args.corners:
            models.append((f"{mode}_{corner}", f"{args.top}_{mode}_{corner}", views[f"liberty {mode} {corner}"]))
    script = LIBERTY_SESSION.format(top=args.top, models=" ".join(
        f"{key} {library} {{{path.resolve()}}}" for key, library, path in models))
    lines = run_session("liberty", script, args.work, TIMER)

    found, lib_ports, arcs = set(), defaultdict(dict), defaultdict(list)
    for line in lines:
        kind = line.split("\t", 1)[0]
        if kind == "error":
            _, key, message = fields(line, 3)
            fail(f"liberty {key}: not read: {message}")
        elif kind == "nocell":
            fail(f"liberty {fields(line, 2)[1]}: no cell {args.top}")
        elif kind == "cell":
            found.add(fields(line, 2)[1])
        elif kind == "port":
            _, key, name, direction, clock, capacitance = fields(line, 6)
            lib_ports[key][name] = (direction, clock == "1", float(capacitance))
        elif kind == "arc":
            _, key, source, target, role = fields(line, 5)
            arcs[key].append((source, target, role))

    clock_ports = defaultdict(set)
    for key, _, _ in models:
        if key not in found:
            continue
        mode = key.rsplit("_", 1)[0]
        model = lib_ports[key]
        clocks = {name for name, (_, is_clock, _) in model.items() if is_clock}
        clock_ports[mode] |= clocks
        touched = defaultdict(set)
        for source, target, role in arcs[key]:
            touched[source].add(role)
            touched[target].add(role)
            if role in CLOCKED_ROLES and source not in clocks:
                fail(f"liberty {key}: {role} arc of {target} is against {source}, which is not a clock")

        for port in ports:
            if port not in model:
                fail(f"liberty {key}: port {port} has no pin")
                continue
            direction, is_clock, capacitance = model[port]
            if direction == "input" and capacitance <= 0:
                fail(f"liberty {key}: input {port} has no capacitance")
            if is_clock:
                if not CLOCK_TREE_ROLES <= touched[port]:
                    fail(f"liberty {key}: clock {port} has no clock insertion arcs")
                continue
            if port in held[mode]:
                continue
            if not touched[port]:
                fail(f"liberty {key}: port {port} has no arc")
            elif direction == "output" and not touched[port] & DELAY_ROLES:
                fail(f"liberty {key}: output {port} has no delay arc")
        for name in sorted(set(model) - set(ports)):
            fail(f"liberty {key}: pin {name} is not a port of the netlist")
    return clock_ports


# Signed-off SDC files
class SdcError(Exception):
    pass


def signed_off_modes(path, parents=()):
    """The SDC files of each mode, from the sign-off configuration and the files that it includes."""
    if path.resolve() in parents:
        raise SdcError(f"{path} includes itself")
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SdcError(f"{path} not read: {error}") from None
    modes = {}
    included = config.get("include", [])
    entries = []
    for other in [included] if isinstance(included, str) else included:
        entries += signed_off_modes(Path(other), (*parents, path.resolve())).items()
    for entry in config.get("mode", []):
        name, files = (entry.get("name"), entry.get("sdc")) if isinstance(entry, dict) else (None, None)
        files = [files] if isinstance(files, str) else files
        if not isinstance(name, str) or not files or not all(isinstance(file, str) for file in files):
            raise SdcError(f"{path}: a mode without a name or SDC files: {entry}")
        if any("$" in file for file in files):
            raise SdcError(f"{path}: mode {name} names its SDC files through variables: {' '.join(files)}")
        entries.append((name, files))
    modes = dict(entries)
    if len(modes) != len(entries):
        raise SdcError(f"{path}: a mode is given twice")
    return modes


def is_open(text):
    """Whether a Tcl command goes on past the end of the text, in a brace, bracket, quote or line continuation."""
    braces, brackets, quoted, escaped = 0, 0, False, False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif braces:
            braces += {"{": 1, "}": -1}.get(char, 0)
        elif char == '"':
            quoted = not quoted
        elif char == "{" and not quoted:
            braces = 1
        elif char == "[":
            brackets += 1
        elif char == "]" and brackets:
            brackets -= 1
    return escaped or braces > 0 or brackets > 0 or quoted


def tcl_commands(path, shown):
    """Each complete command of a Tcl file with its first and last line. Comments between commands are left
    out, and those inside a command's braces are kept."""
    commands, lines, first = [], [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        if not lines and (not line or line.lstrip().startswith("#")):
            continue
        if not lines:
            first = number
        lines.append(line)
        text = "\n".join(lines)
        if not is_open(text):
            commands.append((first, number, text))
            lines = []
    if lines:
        raise SdcError(f"{shown} ends inside the command of line {first}")
    return commands


def shown_command(text):
    return " ".join(line.strip() for line in text.splitlines() if not line.lstrip().startswith("#"))


def signed_off_commands(shown, parents=frozenset()):
    """The commands that a signed-off file gives, with the project files that it sources in their place,
    as the flattened SDC must hold them."""
    path = Path(shown)
    if not path.is_file():
        raise SdcError(f"{shown} does not exist")
    if path.resolve() in parents:
        raise SdcError(f"{shown} sources itself")
    items = []
    for first, last, text in tcl_commands(path, shown):
        where = f"{shown}:{first}" if first == last else f"{shown}:{first}-{last}"
        if text.strip() == SIGNOFF_PROCEDURES:
            items.append(("reference", text.strip(), where, 0))
            continue
        match = SOURCE_COMMAND.fullmatch(text.strip())
        if match and Path(match.group(1)).is_absolute():
            raise SdcError(f"{where} sources {match.group(1)}, which the flattened SDC cannot hold")
        if match:
            items += signed_off_commands(match.group(1), parents | {path.resolve()})
            continue
        calls = len(SIGNOFF_CALL.findall(text))
        items.append(("command", SIGNOFF_CALL.sub(SIGNOFF_CALL_FLATTENED, text), where, calls))
    return items


def check_signed_off(mode, files, path, fail):
    """Holds the flattened SDC to the signed-off files, command by command and in their order."""
    expected = []
    for shown in files:
        expected += signed_off_commands(shown)
    if not any(kind == "command" for kind, _, _, _ in expected):
        raise SdcError(f"the SDC files {' '.join(files)} hold no command")
    flattened = tcl_commands(path, path.name)

    # The clock trees line may only open the file.
    position = 1 if flattened and flattened[0][2] == TREES_BUILT else 0
    used = set(range(position))
    found, references = 0, 0
    for kind, text, where, _ in expected:
        if kind == "reference":
            start = next((index for index in range(position, len(flattened))
                          if flattened[index][2] == REFERENCE_START), None)
            if start is None:
                fail(f"sdc {mode}: lacks the reference registers that stand for {where} {text}")
                continue
            end, clocks = start + 1, []
            while end < len(flattened) and REFERENCE_ENTRY.fullmatch(flattened[end][2]):
                clocks.append(REFERENCE_ENTRY.fullmatch(flattened[end][2]).group(1))
                end += 1
            if not clocks or len(set(clocks)) != len(clocks):
                fail(f"sdc {mode}: line {flattened[start][0]} opens a block of reference registers without one "
                     f"register for each of its clocks")
            used.update(range(start, end))
            position, references = end, references + 1
            continue
        index = next((index for index in range(position, len(flattened)) if flattened[index][2] == text), None)
        if index is not None:
            used.add(index)
            position, found = index + 1, found + 1
            continue
        earlier = next((index for index in range(position) if index not in used and flattened[index][2] == text), None)
        if earlier is None:
            fail(f"sdc {mode}: lacks {where} {shown_command(text)}")
        else:
            fail(f"sdc {mode}: holds {where} out of order, at line {flattened[earlier][0]}")
            used.add(earlier)
    for index, (first, _, text) in enumerate(flattened):
        if index not in used:
            fail(f"sdc {mode}: line {first} is in none of the signed-off files: {shown_command(text)}")
    calls = sum(count for _, _, _, count in expected)
    print(f"note  sdc {mode}: {found} commands of {' '.join(files)} found in their order (reference blocks "
          f"{references}, at_mean_arrival calls {calls})")


# SDC
def check_sdc(args, views, ports, clock_ports, signed_off, fail):
    for index, mode in enumerate(args.modes):
        path = views[f"sdc {mode}"]
        text = path.read_text()
        for number, line in enumerate(text.splitlines(), 1):
            if re.match(r"^\s*source\s", line):
                fail(f"sdc {mode}: line {number} sources another file")
            if "/opt/signoff" in line or "at_mean_arrival" in line or "mean_clock_arrival" in line:
                fail(f"sdc {mode}: line {number} still needs the sign-off procedures")
        if signed_off is not None and mode not in signed_off:
            fail(f"sdc {mode}: the sign-off configuration has no mode {mode}")
        elif signed_off is not None:
            try:
                check_signed_off(mode, signed_off[mode], path, fail)
            except SdcError as error:
                fail(f"sdc {mode}: {error}")

        spef = SPEF_STEP.format(spef=views["spef"].resolve()) if index == 0 else ""
        script = SDC_SESSION.format(libs=tcl_list(args.lib), netlist=views["netlist nofill"].resolve(), top=args.top,
                                    spef=spef, sdc=path.resolve())
        lines = run_session(f"sdc_{mode}", script, args.work, TIMER)

        section, clocks, session_ports, unloaded = None, {}, set(), 0
        for line in lines:
            if line in ("sdc-begin", "spef-begin"):
                section = line[:-6]
                continue
            if line in ("sdc-end", "spef-end"):
                section = None
                continue
            if section == "sdc" and (TOOL_MESSAGE.search(line) or line.startswith("error\t")):
                fail(f"sdc {mode}: {line.strip()}")
            if section == "spef":
                if TOOL_MESSAGE.search(line):
                    fail(f"spef: {line.strip()}")
                if line.startswith("unannotated\t"):
                    _, pin, loads = fields(line, 3)
                    if int(loads):
                        fail(f"spef: driver {pin} of a net with {loads} loads has no parasitics")
                    else:
                        unloaded += 1
            kind = line.split("\t", 1)[0]
            if kind == "clock":
                _, name, sources = fields(line, 3)
                clocks[name] = sources.split()
            elif kind == "port":
                session_ports.add(fields(line, 3)[1])
        if index == 0 and not any(re.search(r"Found \d+ unannotated drivers", line) for line in lines):
            fail("spef: the annotation report was not found")
        if unloaded:
            print(f"note  spef: {unloaded} drivers of nets without loads have no parasitics")

        missing = [port for port in ports if port not in session_ports]
        if missing:
            fail(f"sdc {mode}: the netlist read by the timer lacks {len(missing)} ports, first {missing[0]}")
        sources = {source for names in clocks.values() for source in names}
        for name, names in clocks.items():
            if not names:
                fail(f"sdc {mode}: clock {name} has no source")
        for port in sorted(clock_ports[mode]):
            if port not in sources:
                fail(f"sdc {mode}: clock pin {port} of the timing models has no clock")


# GDS
def check_gds(args, views, ports, size, cells_full, fail):
    import klayout.db as db

    for kind in ("gds", "gds nofill"):
        layout = db.Layout()
        try:
            layout.read(str(views[kind]))
        except RuntimeError as error:
            fail(f"{kind}: not read: {error}")
            continue
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [args.top]:
            fail(f"{kind}: top cells are {' '.join(tops)}, not {args.top} alone")
            continue
        top = layout.cell(args.top)
        box = top.dbbox()
        if size is not None:
            lef_size, dbu = size
            width, height = lef_size[0] / dbu, lef_size[1] / dbu
            if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 \
                    or abs(box.top - height) > 1e-3:
                fail(f"{kind}: outline {box} differs from the abstract's {width:g} by {height:g}")

        labels = {}
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each(db.Shapes.STexts):
                labels[shape.text_string] = shape.text.to_dtype(layout.dbu)
        for port in ports:
            if port not in labels:
                fail(f"{kind}: port {port} has no label")
        for name in SUPPLY_PINS:
            if name not in labels:
                fail(f"{kind}: supply {name} has no label")

        fill = sum(instance.cell_inst.size() for instance in top.each_inst()
                   if is_fill(instance.cell.name, args.fill_cells))
        if kind == "gds" and fill == 0:
            fail("gds: no fill cell is placed")
        if kind == "gds nofill" and fill:
            fail(f"gds nofill: {fill} fill cells are still placed")
        if kind == "gds nofill":
            placed = defaultdict(int)
            for instance in top.each_inst():
                placed[instance.cell.name] += instance.cell_inst.size()
            differ = [cell for cell, count in cells_full.items()
                      if not is_fill(cell, args.fill_cells) and placed[cell] != count]
            if differ:
                fail(f"gds nofill: {len(differ)} cells of the netlist are placed another number of times, "
                     f"first {differ[0]}")


def check_command(args):
    folder = Path(args.views)
    top = args.top
    args.work = Path(args.work)
    fail = Failures()

    views = {
        "gds": folder / f"{top}.gds",
        "gds nofill": folder / f"{top}_nofill.gds",
        "netlist": folder / f"{top}.v",
        "netlist nofill": folder / f"{top}_nofill.v",
        "spef": folder / f"{top}.spef",
        "lef": folder / f"{top}.lef",
    }
    views.update({f"sdc {mode}": folder / f"{top}_{mode}.sdc" for mode in args.modes})
    views.update({f"liberty {mode} {corner}": folder / f"{top}_{mode}_{corner}.lib"
                  for mode in args.modes for corner in args.corners})
    for kind, path in views.items():
        if not path.is_file():
            fail(f"{kind}: {path} does not exist")
        elif path.stat().st_size == 0:
            fail(f"{kind}: {path} is empty")
    if fail.messages:
        return 1

    # Modes of the sign-off configuration
    signed_off = None
    if args.signoff_config:
        try:
            signed_off = signed_off_modes(Path(args.signoff_config))
        except SdcError as error:
            fail(f"signoff config: {error}")
            return 1
        if sorted(signed_off) != sorted(args.modes):
            fail(f"signoff config: {args.signoff_config} signs off the modes {' '.join(sorted(signed_off)) or 'none'}, "
                 f"the views have {' '.join(args.modes)}")

    # Netlists
    ports = netlist_ports(views["netlist nofill"], top)
    if not ports:
        fail(f"netlist nofill: no module {top} with ports")
        return 1
    if netlist_ports(views["netlist"], top) != ports:
        fail("netlist: its ports differ from the netlist without fill")
    cells_full = netlist_cells(views["netlist"])
    cells_bare = netlist_cells(views["netlist nofill"])
    fill_full = sum(count for cell, count in cells_full.items() if is_fill(cell, args.fill_cells))
    fill_bare = sum(count for cell, count in cells_bare.items() if is_fill(cell, args.fill_cells))
    if fill_full == 0:
        fail("netlist: no fill cell")
    if fill_bare:
        fail(f"netlist nofill: {fill_bare} fill cells")
    if sum(cells_full.values()) - fill_full != sum(cells_bare.values()):
        fail("netlist nofill: other cells than fill were left out")

    # Ports that a mode holds constant have no arcs in its models
    held = {}
    for mode in args.modes:
        held[mode] = set()
        for line in views[f"sdc {mode}"].read_text().splitlines():
            match = CASE_LINE.match(line)
            if match:
                held[mode].update(match.group(1).split())

    try:
        size = check_lef(args, views, ports, fail)
        clock_ports = check_liberty(args, views, ports, held, fail)
        check_sdc(args, views, ports, clock_ports, signed_off, fail)
    except (RuntimeError, ValueError) as error:
        fail(str(error))
        return 1
    check_gds(args, views, ports, size, cells_full, fail)

    if fail.messages:
        return 1
    models = len(args.modes) * len(args.corners)
    held_commands = ", each with every command of its signed-off files" if signed_off is not None else ""
    print(f"PASS  {top}: {len(ports)} ports on their edges in the LEF and GDS, with arcs in {models} models, "
          f"{len(args.modes)} SDCs read on the netlist with SPEF{held_commands}, {fill_full} fill cells left out of "
          f"the copies")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files that link the netlist")
    parser.add_argument("--fill-cells", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder for the tools' scripts and logs")
    parser.add_argument("--keepout-from", help="routed DEF whose routing blockages the abstract must leave open")
    parser.add_argument("--signoff-config", help="sign-off configuration whose SDC files each mode's flattened SDC "
                        "must hold, command by command")
    args = parser.parse_args()
    return check_command(args)


if __name__ == "__main__":
    sys.exit(main())
