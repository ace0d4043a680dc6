#!/usr/bin/env python3
"""Scan chains of the routed netlist: the plan of a shift run, a copy with one chain broken, and the verdict."""

import argparse
import json
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^BUF")
INVERTER = re.compile(r"^(INV|CKINV)")

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<punct>[()\[\]{}.,;:=])",
    re.S,
)

REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops, first (\S.*?), last (\S.*?)\s*$")

# Pattern bits beyond the longest chain, so that every chain is flushed and then seen whole
PATTERN_MARGIN = 64


class NetlistError(Exception):
    pass


class Netlist:
    """The parts of a flat gate-level netlist that the chains need."""

    def __init__(self, path):
        self.path = path
        self.text = pathlib.Path(path).read_text()
        self.cell_counts = {}
        self.port_widths = {}
        self.flops = []       # name, cell, SI net, QN net, span of the SI expression
        self.stages = []      # name, inverting, A net, Y net
        self.aliases = {}
        self._parse()
        self._index()

    # Tokens
    def _tokens(self):
        position = 0
        text = self.text
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise NetlistError(f"{self.path}:{self._line(position)}: cannot read '{text[position:position + 20]}'")
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            yield kind, match.group(), match.start(), match.end()
        if position != len(text):
            raise NetlistError(f"{self.path}:{self._line(position)}: cannot read '{text[position:position + 20]}'")

    def _line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    # Statements
    def _parse(self):
        self.tokens = list(self._tokens())
        self.at = 0
        if self._peek() != "module":
            raise NetlistError(f"{self.path}: no module")
        self._skip_to(";")
        while True:
            word = self._peek()
            if word is None:
                raise NetlistError(f"{self.path}: no endmodule")
            if word == "endmodule":
                self.at += 1
                break
            if word in ("input", "output", "inout", "wire"):
                self._declaration()
            elif word == "assign":
                self._assign()
            elif word == "module":
                raise NetlistError(f"{self.path}: more than one module; the netlist must be flat")
            else:
                self._instance()
        if self.at != len(self.tokens):
            raise NetlistError(f"{self.path}: text after endmodule")
        del self.tokens

    def _peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def _take(self, expected=None):
        if self.at >= len(self.tokens):
            raise NetlistError(f"{self.path}: ends inside a statement")
        token = self.tokens[self.at]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{self._line(token[2])}: expected '{expected}', found '{token[1]}'")
        self.at += 1
        return token

    def _skip_to(self, word):
        while self._take()[1] != word:
            pass

    def _identifier(self):
        kind, text, start, _ = self._take()
        if kind == "escaped":
            return text
        if kind == "name":
            return text
        raise NetlistError(f"{self.path}:{self._line(start)}: expected a name, found '{text}'")

    def _declaration(self):
        kind = self._take()[1]
        width = 1
        if self._peek() == "[":
            self._take()
            high = int(self._take()[1])
            self._take(":")
            low = int(self._take()[1])
            self._take("]")
            width = abs(high - low) + 1
        while True:
            name = self._identifier()
            if kind != "wire":
                self.port_widths[name] = width
            if self._take()[1] == ";":
                break

    def _reference(self):
        """A net, a bit of a vector, or a constant; None for anything wider."""
        kind, text, start, _ = self.tokens[self.at]
        if kind == "number":
            self.at += 1
            return None
        if kind == "punct" and text == "{":
            self.at += 1
            while True:
                self._reference()
                separator = self._take()[1]
                if separator == "}":
                    return None
                if separator != ",":
                    raise NetlistError(f"{self.path}:{self._line(start)}: bad concatenation")
        name = self._identifier()
        if self._peek() == "[":
            self._take()
            high = self._take()[1]
            if self._peek() == ":":
                self._take()
                self._take()
                self._take("]")
                return None
            self._take("]")
            return f"{name}[{high}]"
        return name

    def _assign(self):
        self._take("assign")
        target = self._reference()
        self._take("=")
        source = self._reference()
        self._take(";")
        if target is not None and source is not None:
            self.aliases[target] = source

    def _instance(self):
        cell = self._identifier()
        name = self._identifier().lstrip("\\")
        self.cell_counts[cell] = self.cell_counts.get(cell, 0) + 1
        self._take("(")
        pins = {}
        while self._peek() != ")":
            self._take(".")
            pin = self._identifier()
            self._take("(")
            if self._peek() == ")":
                start = end = self.tokens[self.at][2]
                net = None
            else:
                start = self.tokens[self.at][2]
                net = self._reference()
                end = self.tokens[self.at - 1][3]
            self._take(")")
            pins[pin] = (net, start, end)
            if self._peek() == ",":
                self._take()
        self._take(")")
        self._take(";")
        if SCAN_FLOP.match(cell):
            for pin in ("SI", "QN"):
                if pin not in pins:
                    raise NetlistError(f"{self.path}: scan flop {name} has no {pin} pin")
            self.flops.append((name, cell, pins["SI"][0], pins["QN"][0], pins["SI"][1:]))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            if "A" in pins and "Y" in pins:
                self.stages.append((name, bool(INVERTER.match(cell)), pins["A"][0], pins["Y"][0]))

    # Connectivity
    def net(self, key):
        seen = set()
        while key in self.aliases and key not in seen:
            seen.add(key)
            key = self.aliases[key]
        return key

    def _index(self):
        self.flop_index = {}
        self.scan_loads = {}
        self.stage_loads = {}
        for index, (name, _, scan_in, _, _) in enumerate(self.flops):
            self.flop_index[name] = index
            if scan_in is not None:
                self.scan_loads.setdefault(self.net(scan_in), []).append(index)
        for index, (_, _, net_in, _) in enumerate(self.stages):
            if net_in is not None:
                self.stage_loads.setdefault(self.net(net_in), []).append(index)

    def reached(self, start, out_port):
        """Scan inputs and the scan_out port reached from a net through buffers and inverters."""
        found = []
        queue = [(self.net(start), 0)]
        visited = set()
        while queue:
            net, inversions = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            found += [("flop", index, inversions) for index in self.scan_loads.get(net, [])]
            if net == out_port:
                found.append(("port", None, inversions))
            for index in self.stage_loads.get(net, []):
                _, inverting, _, net_out = self.stages[index]
                if net_out is not None:
                    queue.append((self.net(net_out), inversions + inverting))
        return found

    def trace(self, chain):
        """The flops of one chain in shift order and the inverters between them, or an error."""
        out_port = self.net(f"scan_out[{chain}]")
        net = f"scan_in[{chain}]"
        order = []
        inverters = 0
        on_chain = set()
        while True:
            found = self.reached(net, out_port)
            where = f"after {self.flops[order[-1]][0]}" if order else f"from scan_in[{chain}]"
            if not found:
                return order, inverters, f"no scan input or scan_out {where}"
            if len(found) > 1:
                return order, inverters, f"{len(found)} scan inputs or ports {where}"
            kind, index, inversions = found[0]
            inverters += inversions
            if kind == "port":
                return order, inverters, None
            if index in on_chain:
                return order, inverters, f"loop back to {self.flops[index][0]} {where}"
            on_chain.add(index)
            order.append(index)
            net = self.flops[index][3]
            if net is None:
                return order, inverters, f"{self.flops[index][0]} has an open QN"


def read_report(path):
    chains = {}
    lines = pathlib.Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line)
        if not match:
            raise NetlistError(f"{path}:{number}: cannot read '{line}'")
        chain = int(match.group(1))
        if chain in chains:
            raise NetlistError(f"{path}:{number}: chain {chain} appears twice")
        chains[chain] = {
            "chain": chain,
            "clock": match.group(2),
            "length": int(match.group(3)),
            "first": match.group(4),
            "last": match.group(5),
        }
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return [chains[chain] for chain in sorted(chains)]


def check_ports(netlist, chains):
    count = len(chains)
    for port in ("scan_in", "scan_out"):
        width = netlist.port_widths.get(port)
        if width != count:
            raise NetlistError(f"{netlist.path}: port {port} is {width} bits wide, the chain report has {count} chains")
    numbers = [chain["chain"] for chain in chains]
    if numbers != list(range(count)):
        raise NetlistError(f"the chain report numbers its chains {numbers}, expected 0 to {count - 1}")


# Plan
def plan(args):
    chains = read_report(args.chains)
    netlist = Netlist(args.netlist)
    check_ports(netlist, chains)

    for chain in chains:
        order, inverters, error = netlist.trace(chain["chain"])
        chain["traced"] = len(order)
        chain["inverters"] = inverters
        problems = [error] if error else []
        if not error:
            if len(order) != chain["length"]:
                problems.append(f"{len(order)} flops traced")
            names = [netlist.flops[order[0]][0], netlist.flops[order[-1]][0]] if order else []
            if names != [chain["first"], chain["last"]]:
                problems.append("first or last flop differs from the report")
        chain["trace"] = "; ".join(problems)

        # The scan flops have only QN, so every flop inverts in shift, and so does every inverter that
        # repair left on the path. Where the trace breaks, the polarity falls back to the flops alone.
        chain["inverted"] = bool((chain["length"] + (0 if error else inverters)) % 2)

    longest = max(chain["length"] for chain in chains)
    pattern = longest + PATTERN_MARGIN
    summary = {
        "netlist": str(args.netlist),
        "chains_report": str(args.chains),
        "scan_flops": sum(count for cell, count in netlist.cell_counts.items() if SCAN_FLOP.match(cell)),
        "other_flops": sum(count for cell, count in netlist.cell_counts.items()
                           if OTHER_FLOP.match(cell) and not SCAN_FLOP.match(cell)),
        "chained_flops": sum(chain["length"] for chain in chains),
        "pattern_bits": pattern,
        "cycles": pattern + longest,
        "chains": chains,
    }
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.json").write_text(json.dumps(summary, indent=1) + "\n")
    (out / "plan.f").write_text(f"+cycles={summary['cycles']}\n+stream={out / 'stream.txt'}\n")
    print(f"{len(chains)} chains, {summary['chained_flops']} flops in the chain report, "
          f"{summary['scan_flops']} scan flops in the netlist, {summary['cycles']} shift cycles")
    return 0


# Broken copy
def break_chain(args):
    chains = read_report(args.chains)
    netlist = Netlist(args.netlist)
    check_ports(netlist, chains)
    order, _, error = netlist.trace(args.chain)
    if error:
        raise NetlistError(f"chain {args.chain} is already broken: {error}")
    if not 0 < args.position < len(order) - 1:
        raise NetlistError(f"chain {args.chain} has {len(order)} flops, no neighbour pair at {args.position}")

    # The two neighbours swap scan inputs, so the first loops on itself and the chain is one flop short.
    first, second = (netlist.flops[index] for index in order[args.position:args.position + 2])
    (first_start, first_end), (second_start, second_end) = first[4], second[4]
    text = netlist.text
    first_text = text[first_start:first_end]
    second_text = text[second_start:second_end]
    if first_start > second_start:
        (first_start, first_end, first_text), (second_start, second_end, second_text) = \
            (second_start, second_end, second_text), (first_start, first_end, first_text)
    broken = (text[:first_start] + second_text + text[first_end:second_start] + first_text + text[second_end:])
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(broken)
    print(f"chain {args.chain}: {first[0]} and {second[0]} swap scan inputs in {args.out}")
    return 0


# Verdict
def bits_to_int(bits):
    return int(bits[::-1], 2)


def find_lag(pattern_in, pattern_out, cycles):
    """The shortest lag and polarity at which scan_out repeats scan_in, if any."""
    for lag in range(1, cycles):
        count = cycles - lag
        if count < PATTERN_MARGIN:
            break
        seen = pattern_out[lag:lag + count]
        if any(bit not in "01" for bit in seen):
            continue
        sent = bits_to_int(pattern_in[:count])
        received = bits_to_int(seen)
        if sent == received:
            return lag, False
        if sent ^ received == (1 << count) - 1:
            return lag, True
    return None


def read_stream(path, chains, cycles):
    streams_in = [[] for _ in chains]
    streams_out = [[] for _ in chains]
    count = len(chains)
    lines = pathlib.Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2 or any(len(field) != count for field in fields) or re.search(r"[^01xz]", line.replace(" ", "")):
            raise NetlistError(f"{path}:{number}: cannot read '{line}'")
        # Bit 0 of each bus is printed last.
        for chain in range(count):
            streams_in[chain].append(fields[0][count - 1 - chain])
            streams_out[chain].append(fields[1][count - 1 - chain])
    if len(lines) != cycles:
        raise NetlistError(f"{path}: {len(lines)} shift cycles recorded, expected {cycles}")
    return ["".join(bits) for bits in streams_in], ["".join(bits) for bits in streams_out]


def verdict(args):
    summary = json.loads(pathlib.Path(args.plan).read_text())
    chains = summary["chains"]
    cycles = summary["cycles"]
    pattern = summary["pattern_bits"]
    failures = 0

    if args.sim_status != 0:
        print(f"the shift run ended with exit status {args.sim_status}, log in {args.log}")
        failures += 1
    try:
        streams_in, streams_out = read_stream(args.stream, chains, cycles)
    except (OSError, NetlistError) as error:
        print(f"no complete shift record: {error}")
        streams_in = streams_out = None
        failures += 1

    print(f"{'chain':>5}  {'clock':<9} {'flops':>5}  {'polarity':<8}  result")
    for chain in chains:
        length = chain["length"]
        notes = []
        if streams_in is None:
            result = "FAIL"
            notes.append("not simulated")
        else:
            sent = streams_in[chain["chain"]][:pattern]
            received = streams_out[chain["chain"]][length:length + pattern]
            expected = sent.translate(str.maketrans("01", "10")) if chain["inverted"] else sent
            misses = sum(a != b for a, b in zip(expected, received)) + pattern - len(received)
            result = "PASS" if misses == 0 else "FAIL"
            if misses:
                found = find_lag(streams_in[chain["chain"]], streams_out[chain["chain"]], cycles)
                where = (f"pattern found after {found[0]} flops {'inverted' if found[1] else 'direct'}"
                         if found else "pattern not found at any lag")
                notes.append(f"{misses} of {pattern} bits differ, {where}")
        if chain["trace"]:
            result = "FAIL"
            notes.append(f"trace: {chain['trace']}")
        failures += result == "FAIL"
        polarity = "inverted" if chain["inverted"] else "direct"
        detail = "; ".join(notes)
        print(f"{chain['chain']:>5}  {chain['clock']:<9} {length:>5}  {polarity:<8}  {result}  {detail}".rstrip())

    scan_flops = summary["scan_flops"]
    chained = summary["chained_flops"]
    count_result = "PASS" if scan_flops == chained else "FAIL"
    print(f"{count_result}  {scan_flops} scan flops in the netlist, {chained} on the chains of the report")
    failures += count_result == "FAIL"
    if summary["other_flops"]:
        print(f"FAIL  {summary['other_flops']} flops other than the SDFH scan flops, which no chain can reach")
        failures += 1

    print(f"scan shift: {'PASS' if not failures else 'FAIL'} ({len(chains)} chains, {pattern} pattern bits each)")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("plan", help="trace the chains and write the shift run's settings")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True, help="chain report of the layout")
    command.add_argument("--out", required=True, help="folder for plan.json and plan.f")

    command = commands.add_parser("break", help="copy the netlist with two neighbours of one chain swapped")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True, help="shift position of the first of the pair")
    command.add_argument("--out", required=True, help="the broken netlist")

    command = commands.add_parser("verdict", help="judge the recorded shift against the chain report")
    command.add_argument("--plan", required=True)
    command.add_argument("--stream", required=True)
    command.add_argument("--sim-status", type=int, required=True)
    command.add_argument("--log", required=True)

    args = parser.parse_args()
    try:
        return {"plan": plan, "break": break_chain, "verdict": verdict}[args.command](args)
    except (OSError, NetlistError, ValueError, KeyError) as error:
        print(f"scan_chains {args.command}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
