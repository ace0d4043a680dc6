#!/usr/bin/env python3
"""Floorplan and scan rules of the block, checked on a placed or routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ASYNC_PORTS = ["rst_core_n", "rst_mon_n", "rst_ring_n"]
CHAIN_DOMAINS = {chain: "clk_core" for chain in range(12)}
CHAIN_DOMAINS.update({12: "clk_mon", 13: "clk_mon", 14: "clk_ring", 15: "clk_ring"})
PIN_SIDES = [
    ("north", r"trig_start|trig_profile\[\d+\]|mark_start"),
    ("south", r"mon_adc\[\d+\]|bias_word[012]\[\d+\]|bias_strobe|clk_mon"),
    ("west", r"ring_\w+(\[\d+\])?|rst_\w+|scan_\w+(\[\d+\])?|clk_ring"),
    ("east", r"dac_[iq]\[\d+\]|clk_core"),
]
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^S?DF")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def statements(path):
    """Yields (section, tokens) for each statement of a DEF file."""
    section = None
    tokens = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens:
                if words[0] == "END":
                    if len(words) > 1 and words[1] == section:
                        section = None
                    continue
                if section is None and words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                    continue
            tokens.extend(words)
            if tokens[-1].endswith(";"):
                if tokens[-1] != ";":
                    tokens[-1] = tokens[-1][:-1]
                    tokens.append(";")
                yield section, tokens[:-1]
                tokens = []
    if tokens:
        raise CheckError(f"{path} ends inside a statement")


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        macro = None
        site = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    masters[words[1]] = macro
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and site is not None:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif masters.get(words[1]) is macro:
                        macro = None
    if not masters or not sites:
        raise CheckError("the LEF files hold no MACRO or no SITE")
    return masters, sites


class Layout:
    def __init__(self, path, masters, sites):
        self.masters = masters
        self.sites = sites
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_of = {}
        self.routed_layers = defaultdict(set)
        for section, tokens in statements(path):
            if section is None:
                self.header(tokens)
            elif section == "COMPONENTS":
                self.component(tokens)
            elif section == "PINS":
                self.pin(tokens)
            elif section == "BLOCKAGES":
                self.blockage(tokens)
            elif section == "NETS":
                self.net(tokens)
        if self.units is None or self.die is None or not self.rows:
            raise CheckError(f"{path} has no UNITS, DIEAREA or ROW")

    def um(self, value):
        return float(value) / self.units

    def header(self, tokens):
        if tokens[0] == "UNITS":
            self.units = float(tokens[3])
        elif tokens[0] == "DIEAREA":
            numbers = [self.um(t) for t in tokens if re.fullmatch(r"-?\d+", t)]
            xs, ys = numbers[0::2], numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif tokens[0] == "ROW":
            if tokens[2] not in self.sites:
                raise CheckError(f"row {tokens[1]} is of site {tokens[2]}, which no LEF file holds")
            x, y = self.um(tokens[3]), self.um(tokens[4])
            count, step = int(tokens[7]), self.um(tokens[11])
            self.rows.append((x, y, x + count * step, y + self.sites[tokens[2]][1]))

    def component(self, tokens):
        name, master = tokens[1], tokens[2]
        status = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = (token, self.um(tokens[index + 2]), self.um(tokens[index + 3]), tokens[index + 5])
        if master not in self.masters:
            raise CheckError(f"component {plain(name)} is a {master}, which no LEF file holds")
        self.components[name] = (master, status)

    def pin(self, tokens):
        name = tokens[1]
        info = {"net": None, "direction": None, "layers": set(), "location": None, "use": "SIGNAL"}
        for index, token in enumerate(tokens):
            if token == "NET":
                info["net"] = tokens[index + 1]
            elif token == "DIRECTION":
                info["direction"] = tokens[index + 1]
            elif token == "USE":
                info["use"] = tokens[index + 1]
            elif token == "LAYER":
                info["layers"].add(tokens[index + 1])
            elif token in ("PLACED", "FIXED", "COVER"):
                info["location"] = (self.um(tokens[index + 2]), self.um(tokens[index + 3]))
        self.pins[name] = info

    def blockage(self, tokens):
        kind = tokens[1]
        layer = tokens[2] if kind == "LAYER" else None
        soft = "+" in tokens and ("SOFT" in tokens or "PARTIAL" in tokens)
        numbers = [self.um(t) for t in tokens if re.fullmatch(r"-?\d+", t)]
        self.blockages.append((kind, layer, soft, tuple(numbers[:4])))

    def net(self, tokens):
        name = tokens[1]
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            self.net_of[(tokens[index + 1], tokens[index + 2])] = name
            index += 4
        for position, token in enumerate(tokens):
            if token in ("ROUTED", "FIXED", "COVER", "NEW") and position + 1 < len(tokens):
                self.routed_layers[tokens[position + 1]].add(name)
        self.nets[name] = connections

    def box(self, name):
        master, status = self.components[name]
        if status is None:
            return None
        width, height = self.masters[master]["size"]
        if status[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (status[1], status[2], status[1] + width, status[2] + height)

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))

    def direction(self, component, pin):
        master = self.components[component][0]
        return self.masters[master]["pins"].get(pin, "INPUT")

    def driver(self, net):
        for component, pin in self.nets.get(net, []):
            if component == "PIN":
                if self.pins[pin]["direction"] == "INPUT":
                    return ("PIN", pin)
            elif self.direction(component, pin) == "OUTPUT":
                return (component, pin)
        return None

    def master(self, component):
        return self.components[component][0]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


class Checker:
    def __init__(self, layout, arguments):
        self.layout = layout
        self.arguments = arguments
        self.failures = 0
        self.domains = {}

    def result(self, rule, faults, detail=""):
        if faults:
            self.failures += 1
            print(f"FAIL {rule}: {len(faults)} fault(s)")
            for fault in faults[:20]:
                print(f"     {fault}")
            if len(faults) > 20:
                print(f"     and {len(faults) - 20} more")
        else:
            print(f"PASS {rule}{': ' + detail if detail else ''}")

    def keepouts(self):
        return [b[3] for b in self.layout.blockages if b[0] == "PLACEMENT" and not b[2]]

    def check_keepout(self):
        faults = []
        core = self.layout.core()
        die = self.layout.die
        keepouts = [box for box in self.keepouts() if abs(box[2] - core[2]) <= self.arguments.tolerance]
        if len(keepouts) != 1:
            self.result("keep-out shape", [f"{len(keepouts)} hard placement blockages at the east edge, expected one"])
            return None
        box = keepouts[0]
        width, height = box[2] - box[0], box[3] - box[1]
        tolerance = self.arguments.tolerance
        if abs(width - self.arguments.keepout_width) > tolerance:
            faults.append(f"keep-out is {width:.2f} um deep, expected {self.arguments.keepout_width}")
        if abs(height - self.arguments.keepout_height) > tolerance:
            faults.append(f"keep-out is {height:.2f} um tall, expected {self.arguments.keepout_height}")
        middle = (die[1] + die[3]) / 2
        if abs((box[1] + box[3]) / 2 - middle) > tolerance:
            faults.append(f"keep-out is centred at y {(box[1] + box[3]) / 2:.2f}, the east edge at {middle:.2f}")
        for layer in SIGNAL_LAYERS:
            covering = [b for b in self.layout.blockages if b[0] == "LAYER" and b[1] == layer
                        and b[3][0] <= box[0] + 1e-3 and b[3][1] <= box[1] + 1e-3
                        and b[3][2] >= box[2] - 1e-3 and b[3][3] >= box[3] - 1e-3]
            if not covering:
                faults.append(f"no routing blockage on {layer} covers the keep-out")
        self.result("keep-out shape", faults, f"{width:.1f} x {height:.1f} um at the east edge, M1 to M7 blocked")
        return box

    def check_utilization(self, keepout):
        core = self.layout.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        keepout_area = overlap(core, keepout) if keepout else 0.0
        area = 0.0
        for name, (master, status) in self.layout.components.items():
            if self.layout.masters[master]["class"].startswith("CORE SPACER"):
                continue
            width, height = self.layout.masters[master]["size"]
            area += width * height
        utilization = 100.0 * area / (core_area - keepout_area)
        faults = []
        if not self.arguments.min_utilization <= utilization <= self.arguments.max_utilization:
            faults.append(f"utilization {utilization:.1f} % lies outside "
                          f"{self.arguments.min_utilization} to {self.arguments.max_utilization} %")
        self.result("utilization", faults,
                    f"{utilization:.1f} % of {core_area - keepout_area:.0f} um2 (core less keep-out)")

    def check_keepout_free(self, keepout):
        if keepout is None:
            self.result("keep-out free of cells", ["no keep-out to check"])
            return
        faults = []
        for name in self.layout.components:
            box = self.layout.box(name)
            if box and overlap(box, keepout) > 1e-6:
                faults.append(f"{plain(name)} lies in the keep-out")
        self.result("keep-out free of cells", faults)

    def side(self, location):
        die = self.layout.die
        x, y = location
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        return side if distances[side] < 1.0 else "inside"

    def check_pin_sides(self, keepout):
        faults = []
        for name, info in sorted(self.layout.pins.items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            if info["location"] is None:
                faults.append(f"{name} is not placed")
                continue
            expected = [side for side, pattern in PIN_SIDES if re.fullmatch(pattern, name)]
            if not expected:
                faults.append(f"{name} is not a port of the block")
                continue
            actual = self.side(info["location"])
            if actual != expected[0]:
                faults.append(f"{name} is on the {actual} edge, expected {expected[0]}")
        clock = self.layout.pins.get("clk_core")
        if clock and clock["location"] and keepout:
            y = clock["location"][1]
            gap = max(keepout[1] - y, y - keepout[3], 0.0)
            if gap > self.arguments.clock_distance:
                faults.append(f"clk_core is {gap:.1f} um from the keep-out")
        self.result("pin sides", faults)

    def lane_count(self):
        bits = [int(m.group(1)) for m in (re.fullmatch(r"dac_i\[(\d+)\]", name) for name in self.layout.pins) if m]
        return max(bits) // 10 + 1 if bits else 0

    def check_dac_order(self, keepout):
        faults = []
        lanes = self.lane_count()
        if lanes == 0:
            self.result("DAC pin order", ["the layout has no dac_i port"])
            return
        expected = []
        for lane in range(lanes):
            for bus in ("dac_i", "dac_q"):
                expected += [f"{bus}[{10 * lane + bit}]" for bit in range(9, -1, -1)]
        missing = [name for name in expected if name not in self.layout.pins or not self.layout.pins[name]["location"]]
        if missing:
            self.result("DAC pin order", [f"{name} is missing or unplaced" for name in missing])
            return
        placed = sorted(expected, key=lambda name: -self.layout.pins[name]["location"][1])
        for index, (got, want) in enumerate(zip(placed, expected)):
            if got != want:
                faults.append(f"position {index} from the top holds {got}, expected {want}")
                break
        if keepout:
            for lane in range(lanes):
                for name in expected[20 * lane:20 * lane + 20]:
                    y = self.layout.pins[name]["location"][1]
                    if lane < lanes // 2 and y < keepout[3] or lane >= lanes // 2 and y > keepout[1]:
                        faults.append(f"{name} of lane {lane} is on the wrong side of the keep-out")
        bands = self.bands()
        if bands:
            lane_bands = [band for band in bands if band != "middle"]
            for lane in range(min(lanes, len(lane_bands))):
                low, high = bands[lane_bands[lane]]
                for name in expected[20 * lane:20 * lane + 20]:
                    y = self.layout.pins[name]["location"][1]
                    if not low <= y <= high:
                        faults.append(f"{name} of lane {lane} is not in front of band {lane_bands[lane]}")
        self.result("DAC pin order", faults,
                    f"{lanes} lanes, lane 0 at the top, I before Q, bit 9 first, each lane in front of its band")

    def bands(self):
        """Band edges written by the floorplan, north to south."""
        if not self.arguments.bands:
            return {}
        bands = {}
        with open(self.arguments.bands) as table:
            if table.readline().strip() != "band,bottom_um,top_um,area_um2":
                raise CheckError(f"{self.arguments.bands} has no header line")
            for line in table:
                band, bottom, top, _ = line.strip().split(",")
                bands[band] = (float(bottom), float(top))
        if "middle" not in bands:
            raise CheckError(f"{self.arguments.bands} has no middle band")
        return bands

    def check_bands(self, keepout):
        bands = self.bands()
        if not bands:
            self.result("band utilization", ["no band table given (--bands)"])
            return
        core = self.layout.core()
        area = dict.fromkeys(bands, 0.0)
        for name, (master, status) in self.layout.components.items():
            if self.layout.masters[master]["class"].startswith("CORE SPACER"):
                continue
            box = self.layout.box(name)
            if box is None:
                continue
            for band, (low, high) in bands.items():
                area[band] += overlap(box, (core[0], low, core[2], high))
        faults = []
        figures = []
        for band, (low, high) in bands.items():
            region = (core[0], low, core[2], high)
            free = (core[2] - core[0]) * (high - low) - (overlap(region, keepout) if keepout else 0.0)
            utilization = 100.0 * area[band] / free
            figures.append(f"{band} {utilization:.1f} %")
            if not self.arguments.min_band_utilization <= utilization <= self.arguments.max_band_utilization:
                faults.append(f"band {band} is at {utilization:.1f} %, outside "
                              f"{self.arguments.min_band_utilization} to {self.arguments.max_band_utilization} %")
        self.result("band utilization", faults, ", ".join(figures))

    def check_macros(self, keepout):
        faults = []
        core = self.layout.core()
        centre_x = (core[0] + core[2]) / 2
        bands = self.bands()
        lane_bands = [band for band in bands if band != "middle"]
        lanes = self.lane_count()
        tolerance = self.arguments.tolerance
        tables = defaultdict(dict)
        trace = {}
        count = 0
        for name, (master, status) in self.layout.components.items():
            if not self.layout.masters[master]["class"].startswith("BLOCK"):
                continue
            count += 1
            label = plain(name)
            if status is None:
                faults.append(f"{label} is not placed")
                continue
            if status[3] not in ("N", "FN"):
                faults.append(f"{label} is in orientation {status[3]}, only R0 (N) and MY (FN) are allowed")
            box = self.layout.box(name)
            lane = re.search(r"gen_lane\W*(\d+)\W.*u_(qsine|asine)_(i|q)\W", label)
            buffer = re.search(r"gen_buffer\W*(\d+)\W", label)
            if lane:
                if int(lane.group(1)) >= len(lane_bands):
                    faults.append(f"{label} belongs to lane {lane.group(1)}, which has no band")
                    continue
                band = lane_bands[int(lane.group(1))]
                tables[(int(lane.group(1)), lane.group(2))][lane.group(3)] = (box, status[3], label)
                if lane.group(2) == "qsine" and box[2] > centre_x + tolerance:
                    faults.append(f"{label} is a quarter-sine macro east of the core's centre")
                if lane.group(2) == "asine" and box[0] < centre_x - tolerance:
                    faults.append(f"{label} is an arcsine macro west of the core's centre")
            elif buffer:
                band = "middle"
                trace[int(buffer.group(1))] = (box, status[3], label)
            else:
                faults.append(f"{label} is neither a lane table nor a trace buffer")
                continue
            if band not in bands:
                faults.append(f"{label} belongs to band {band}, which the band table does not hold")
                continue
            low, high = bands[band]
            if box[1] < low - tolerance or box[3] > high + tolerance:
                faults.append(f"{label} spans y {box[1]:.2f} to {box[3]:.2f}, outside band {band} "
                              f"({low:.2f} to {high:.2f})")
        pairs = [tuple(arms.get(arm) for arm in ("i", "q")) for arms in tables.values()]
        pairs += [(trace.get(2 * pair), trace.get(2 * pair + 1)) for pair in range(2)]
        for west, east in pairs:
            if west is None or east is None:
                faults.append("a pair of macros is incomplete")
                continue
            if west[1] != "N" or east[1] != "FN" or abs(west[0][2] - east[0][0]) > 1e-3 or abs(west[0][1] - east[0][1]) > 1e-3:
                faults.append(f"{west[2]} and {east[2]} do not stand back to back (R0 west, MY east)")
        rows = {round(item[0][1], 3) for item in trace.values()}
        if len(rows) > 1:
            faults.append("the trace macros are not in one row")
        if count != 4 * lanes + 4 or len(tables) != 2 * lanes or len(trace) != 4:
            faults.append(f"found {count} macros ({len(tables)} lane tables, {len(trace)} trace buffers), "
                          f"expected {4 * lanes + 4}")
        self.result("macros", faults, "R0 and MY only, in their bands, back to back in pairs")

    def check_layers(self):
        faults = []
        for name, info in self.layout.pins.items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            for layer in info["layers"] - set(SIGNAL_LAYERS):
                faults.append(f"port {name} has a shape on {layer}")
        for layer, nets in self.layout.routed_layers.items():
            if layer not in SIGNAL_LAYERS:
                faults.append(f"{len(nets)} signal nets are routed on {layer}, such as {sorted(nets)[0]}")
        if self.arguments.flow:
            setting = None
            with open(self.arguments.flow) as stream:
                for line in stream:
                    found = re.match(r"\s*(export\s+)?MAX_ROUTING_LAYER\s*(:=|\?=|=)\s*(\S+)\s*$", line)
                    if found:
                        setting = found.group(3)
            if setting is None:
                faults.append(f"{self.arguments.flow} sets no MAX_ROUTING_LAYER")
            elif setting not in SIGNAL_LAYERS:
                faults.append(f"{self.arguments.flow} routes signals up to {setting}")
        self.result("signal layers M1 to M7", faults)

    def domain(self, component, pin):
        key = (component, pin)
        if key in self.domains:
            return self.domains[key]
        self.domains[key] = "unknown"
        net = self.layout.net_of.get(key)
        result = "unclocked"
        while net is not None:
            driver = self.layout.driver(net)
            if driver is None:
                break
            source, output = driver
            if source == "PIN":
                result = output
                break
            master = self.layout.master(source)
            if CLOCK_GATE.match(master):
                result = self.domain(source, "CLK")
                break
            if not REPEATER.match(master):
                result = f"a {master} output"
                break
            net = self.layout.net_of.get((source, "A"))
        self.domains[key] = result
        return result

    def first_stage(self, flop):
        domain = self.domain(flop, "CLK")
        net = self.layout.net_of.get((flop, "D"))
        while net is not None:
            driver = self.layout.driver(net)
            if driver is None:
                return False
            source, output = driver
            if source == "PIN":
                return output in ASYNC_PORTS
            master = self.layout.master(source)
            if FLOP.match(master):
                return self.domain(source, "CLK") != domain
            if not REPEATER.match(master):
                return False
            net = self.layout.net_of.get((source, "A"))
        return False

    def next_in_chain(self, net, port):
        """Scan inputs and the scan output port that a net reaches through repeaters."""
        found, reached, queue, seen = [], False, [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.layout.nets.get(current, []):
                if component == "PIN":
                    reached = reached or pin == port
                    continue
                master = self.layout.master(component)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(component)
                elif REPEATER.match(master) and self.layout.direction(component, pin) == "INPUT":
                    output = self.layout.net_of.get((component, "Y"))
                    if output:
                        queue.append(output)
        return found, reached

    def check_chains(self):
        faults = []
        on_chain = set()
        lengths = []
        for chain, domain in sorted(CHAIN_DOMAINS.items()):
            scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
            if scan_in not in self.layout.pins or scan_out not in self.layout.pins:
                faults.append(f"chain {chain} has no {scan_in} or {scan_out} port")
                continue
            net = self.layout.pins[scan_in]["net"]
            flops = []
            while True:
                found, reached = self.next_in_chain(net, scan_out)
                if reached and not found:
                    break
                if len(found) != 1 or reached:
                    faults.append(f"chain {chain} splits or breaks after {len(flops)} flops")
                    break
                flop = found[0]
                if flop in on_chain:
                    faults.append(f"chain {chain} meets {plain(flop)} a second time")
                    break
                on_chain.add(flop)
                flops.append(flop)
                net = self.layout.net_of.get((flop, "QN"))
            lengths.append(len(flops))
            if not flops:
                faults.append(f"chain {chain} holds no flop")
                continue
            for flop in flops:
                clock = self.domain(flop, "CLK")
                if clock != domain:
                    faults.append(f"chain {chain} ({domain}) holds {plain(flop)} clocked from {clock}")
            if self.first_stage(flops[-1]):
                faults.append(f"chain {chain} ends on {plain(flops[-1])}, a synchronizer's first stage")
        loose = [name for name, (master, status) in self.layout.components.items()
                 if SCAN_FLOP.match(master) and name not in on_chain]
        if loose:
            faults.append(f"{len(loose)} scan flops are on no chain, such as {plain(loose[0])}")
        detail = f"16 chains of {min(lengths)} to {max(lengths)} flops" if lengths else ""
        self.result("scan chains", faults, detail)

    def run(self):
        keepout = self.check_keepout()
        self.check_utilization(keepout)
        self.check_keepout_free(keepout)
        self.check_pin_sides(keepout)
        self.check_dac_order(keepout)
        self.check_bands(keepout)
        self.check_macros(keepout)
        self.check_layers()
        self.check_chains()
        return self.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF (repeat)")
    parser.add_argument("--flow", help="make include whose MAX_ROUTING_LAYER is checked too")
    parser.add_argument("--min-utilization", type=float, default=62.5)
    parser.add_argument("--max-utilization", type=float, default=75.0)
    parser.add_argument("--keepout-width", type=float, default=30.0)
    parser.add_argument("--keepout-height", type=float, default=24.0)
    parser.add_argument("--bands", help="band table that the floorplan wrote (band,bottom_um,top_um,area_um2)")
    parser.add_argument("--min-band-utilization", type=float, default=45.0)
    parser.add_argument("--max-band-utilization", type=float, default=80.0)
    parser.add_argument("--clock-distance", type=float, default=10.0)
    parser.add_argument("--tolerance", type=float, default=0.5)
    arguments = parser.parse_args()
    try:
        masters, sites = read_lefs(arguments.lef)
        layout = Layout(arguments.def_file, masters, sites)
        failures = Checker(layout, arguments).run()
    except (OSError, CheckError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR {error}")
        return 2
    print(f"{'FAIL' if failures else 'PASS'} {arguments.def_file}: {failures} rule(s) failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
