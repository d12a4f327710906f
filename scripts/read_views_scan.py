#!/usr/bin/env python3
# =============================================================================
# read_views_scan.py
# Scan chains of the netlist against the scan view
# =============================================================================
# python3 scripts/read_views_scan.py NETLIST DESCRIPTION [NOTES]
# python3 scripts/read_views_scan.py --swap-test NETLIST DESCRIPTION
# NOTES is the integration notes, whose table under the heading "Scan chains"
# must agree with the description. The swap test checks a copy of the
# description with two flops of one chain exchanged, and passes only when
# that check fails at both positions. Exit 1 on a mismatch, 2 when an input
# cannot be read or parsed.
#
# Cells are known by their ASAP7 names. Buffers are BUF*, HB* and CKBUF*
# (pins A, Y), inverters INV* and CKINV* (A, Y), scan flops SDFH* (CLK, D,
# SI, SE, QN) and clock gates ICG* (CLK, ENA, SE, GCLK). A chain may pass
# buffers and inverters only, and a clock buffers, inverters and clock gates.

import re
import subprocess
import sys
import tempfile
from pathlib import Path


class InputError(Exception):
    pass


# =============================================================================
# Cells
# =============================================================================
CELL_KINDS = (
    ("buffer", re.compile(r"^(BUF|HB|CKBUF)")),
    ("inverter", re.compile(r"^(INV|CKINV)")),
    ("scan_flop", re.compile(r"^SDFH")),
    ("gate", re.compile(r"^ICG")),
)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def cell_kind(cell):
    for kind, pattern in CELL_KINDS:
        if pattern.match(cell):
            return kind
    return "other"


# =============================================================================
# Netlist
# =============================================================================
TOKEN = re.compile(r"""
    \s*(?:
        (?P<comment>//[^\n]*|/\*.*?\*/)
      | \\(?P<escaped>\S+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<number>[0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[0-9]+)
      | (?P<symbol>[()\[\]{}:;,.=\#])
    )""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"line {line}: cannot read '{text[position:position + 40].strip()}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "comment":
            continue
        tokens.append((kind, match.group(kind), match.start(kind)))
    return tokens


class Netlist:
    def __init__(self, path):
        try:
            self.text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"cannot read {path}: {error}")
        self.path = path
        self.tokens = tokenize(self.text)
        self.index = 0
        self.ports = {}
        self.buses = {}
        self.alias = {}
        self.cells = {}
        self.pins = {}
        self.connections = {}
        self.parse()

    # Token stream
    def error(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise InputError(f"{self.path} line {line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.error("unexpected end of file")
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] not in kind):
            self.error(f"expected {value or ' or '.join(kind)}, found '{token[1]}'")
        self.index += 1
        return token[1]

    def at(self, value):
        return self.index < len(self.tokens) and self.tokens[self.index][1] == value

    def identifier(self):
        return self.take(kind=("name", "escaped"))

    def range(self):
        if not self.at("["):
            return None
        self.take("[")
        high = int(self.take(kind=("number",)))
        self.take(":")
        low = int(self.take(kind=("number",)))
        self.take("]")
        return high, low

    def bits(self, name, bounds):
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # Net expressions, one entry a bit, None for a constant
    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = self.expression()
            while self.at(","):
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if token[0] == "number":
            self.take()
            return [None]
        name = self.identifier()
        if self.at("["):
            self.take("[")
            high = int(self.take(kind=("number",)))
            if self.at(":"):
                self.take(":")
                low = int(self.take(kind=("number",)))
                self.take("]")
                return self.bits(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(name, self.buses.get(name))

    def parse(self):
        self.take("module")
        self.module = self.identifier()
        if self.at("("):
            self.take("(")
            while not self.at(")"):
                self.identifier()
                if self.at(","):
                    self.take(",")
            self.take(")")
        self.take(";")
        while not self.at("endmodule"):
            word = self.peek()[1]
            if word in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.range()
                names = [self.identifier()]
                while self.at(","):
                    self.take(",")
                    names.append(self.identifier())
                self.take(";")
                for name in names:
                    if bounds is not None:
                        self.buses[name] = bounds
                    if word != "wire":
                        for bit in self.bits(name, bounds):
                            self.ports[bit] = word
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.error("assignment of unequal widths")
                for target, source in zip(left, right):
                    if target is None:
                        self.error("assignment to a constant")
                    if source is not None:
                        self.join(target, source)
            else:
                self.instance()
        self.take("endmodule")
        if self.index != len(self.tokens):
            self.error("more than one module, and only a flat netlist is read")

    def instance(self):
        cell = self.identifier()
        if self.at("#"):
            self.error(f"parameters on an instance of {cell}")
        name = self.identifier()
        if name in self.cells:
            self.error(f"instance {name} appears twice")
        self.cells[name] = cell
        pins = {}
        self.take("(")
        while not self.at(")"):
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.at(")") else self.expression()
            self.take(")")
            for offset, bit in enumerate(bits):
                if bit is None:
                    continue
                pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                pins[pin_name] = bit
            if self.at(","):
                self.take(",")
        self.take(")")
        self.take(";")
        self.pins[name] = pins

    # Nets joined by assignments
    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[first] = second

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def connect(self):
        self.pins = {instance: {pin: self.net(bit) for pin, bit in pins.items()}
                     for instance, pins in self.pins.items()}
        self.port_nets = {}
        for port, direction in self.ports.items():
            self.port_nets.setdefault(self.net(port), []).append((port, direction))
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                self.connections.setdefault(net, []).append((instance, pin))

    def is_output(self, instance, pin):
        kind = cell_kind(self.cells[instance])
        if kind in ("buffer", "inverter"):
            return pin == "Y"
        if kind == "scan_flop":
            return pin == "QN"
        if kind == "gate":
            return pin == "GCLK"
        return pin in OUTPUT_PINS


# =============================================================================
# Tracing
# =============================================================================
class TraceError(Exception):
    pass


def repeater_nets(netlist, instance):
    pins = netlist.pins[instance]
    if set(pins) != {"A", "Y"}:
        raise TraceError(f"{instance} ({netlist.cells[instance]}) is connected on "
                         f"{', '.join(sorted(pins)) or 'no pins'}, not on A and Y")
    return pins["A"], pins["Y"]


# Ends of the chain reached from a net through buffers and inverters, each
# with its inversions. Loads off the chain are allowed only behind a QN,
# which also feeds the flop's function.
def reach(netlist, start, strict):
    ends = []
    queue = [(start, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop(0)
        if net in seen:
            raise TraceError(f"net {net} is reached twice from {start}")
        seen.add(net)
        drivers = sum(direction == "input" for _, direction in netlist.port_nets.get(net, [])) \
            + sum(netlist.is_output(instance, pin) for instance, pin in netlist.connections.get(net, []))
        if drivers != 1:
            raise TraceError(f"net {net} has {drivers} drivers")
        for port, direction in netlist.port_nets.get(net, []):
            if direction != "output":
                continue
            if port.startswith("scan_out["):
                ends.append(("port", port, inversions))
            elif strict:
                raise TraceError(f"{start} reaches the output port {port}")
        for instance, pin in netlist.connections.get(net, []):
            if netlist.is_output(instance, pin):
                continue
            kind = cell_kind(netlist.cells[instance])
            if kind == "scan_flop" and pin == "SI":
                ends.append(("flop", instance, inversions))
            elif kind in ("buffer", "inverter"):
                _, output = repeater_nets(netlist, instance)
                queue.append((output, inversions + (kind == "inverter")))
            elif strict:
                raise TraceError(f"{start} reaches pin {pin} of {instance} ({netlist.cells[instance]})")
    return ends


def clock_port(netlist, instance, cache):
    net = netlist.pins[instance].get("CLK")
    if net is None:
        raise TraceError(f"{instance} has no clock")
    path = []
    inversions = 0
    port = None
    for _ in range(64):
        if net in cache:
            port, known = cache[net]
            inversions += known
            break
        path.append((net, inversions))
        inputs = [name for name, direction in netlist.port_nets.get(net, []) if direction == "input"]
        drivers = [(source, pin) for source, pin in netlist.connections.get(net, [])
                   if netlist.is_output(source, pin)]
        if len(inputs) + len(drivers) != 1:
            raise TraceError(f"clock net {net} of {instance} has {len(inputs) + len(drivers)} drivers")
        if inputs:
            port = inputs[0]
            break
        source, pin = drivers[0]
        kind = cell_kind(netlist.cells[source])
        if kind == "gate" and pin == "GCLK":
            net = netlist.pins[source].get("CLK")
        elif kind in ("buffer", "inverter"):
            net, _ = repeater_nets(netlist, source)
            inversions += kind == "inverter"
        else:
            raise TraceError(f"clock of {instance} comes from {source} ({netlist.cells[source]})")
        if net is None:
            raise TraceError(f"clock of {instance} stops at {source}")
    if port is None:
        raise TraceError(f"clock of {instance} reaches no port")
    for step, before in path:
        cache[step] = (port, inversions - before)
    if inversions % 2:
        return f"{port} (falling edge)"
    return port


# The chain from its scan input: flops with their polarity and clock, the
# port where it ends and the polarity there, and what stopped the trace
def trace(netlist, scan_in, cache):
    flops = []
    seen = set()
    polarity = 0
    strict = True
    after = scan_in
    if netlist.ports.get(scan_in) != "input":
        return flops, "-", "-", f"{scan_in} is not an input port of the netlist"
    net = netlist.net(scan_in)
    try:
        while True:
            ends = reach(netlist, net, strict)
            if not ends:
                raise TraceError(f"ends after {after} without reaching a scan output")
            if len(ends) > 1:
                raise TraceError(f"branches after {after} to {', '.join(end[1] for end in ends)}")
            kind, target, inversions = ends[0]
            polarity = (polarity + inversions) % 2
            if kind == "port":
                return flops, target, polarity, None
            if target in seen:
                raise TraceError(f"reaches {target} twice")
            seen.add(target)
            flops.append((target, polarity, clock_port(netlist, target, cache)))
            net = netlist.pins[target].get("QN")
            if net is None:
                raise TraceError(f"ends at the unconnected QN of {target}")
            polarity ^= 1
            strict = False
            after = target
    except TraceError as error:
        return flops, "-", "-", f"position {len(flops)}: {error}"


# =============================================================================
# Description
# =============================================================================
def read_description(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    chains = {}
    flops = {}
    source = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0].startswith("#"):
            match = re.match(r"#\s*Generated by (\S+) from (\S+)", line)
            if match:
                source = match.group(2)
            continue
        try:
            if fields[0] == "chain" and len(fields) == 7:
                index, length, polarity = int(fields[1]), int(fields[5]), int(fields[6])
                if index in chains or polarity not in (0, 1):
                    raise ValueError
                chains[index] = {"scan_in": fields[2], "scan_out": fields[3], "clock": fields[4],
                                 "length": length, "polarity": polarity}
            elif fields[0] == "flop" and len(fields) == 5:
                index, position, polarity = int(fields[1]), int(fields[2]), int(fields[3])
                if polarity not in (0, 1) or (index, position) in flops:
                    raise ValueError
                flops[(index, position)] = (fields[4], polarity)
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{path} line {number}: cannot parse '{line.strip()}'")
    if not chains:
        raise InputError(f"{path} describes no chains")
    for index, position in flops:
        if index not in chains:
            raise InputError(f"{path}: flops of chain {index}, which has no chain line")
    return chains, flops, source


# =============================================================================
# Integration notes
# =============================================================================
def read_notes(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")

    def underline(number):
        return (number + 1 < len(lines) and re.fullmatch(r"([=\-~^\"'`#*+])\1{2,}\s*", lines[number + 1])
                and lines[number].strip() and len(lines[number + 1].rstrip()) >= len(lines[number].strip()))

    headings = [number for number in range(len(lines)) if underline(number)
                and not re.fullmatch(r"\s*([=\-~^\"'`#*+])\1*\s*", lines[number])]
    found = [number for number in headings if "scan chains" in lines[number].lower()]
    if len(found) != 1:
        raise InputError(f"{path} has {len(found)} headings with 'Scan chains', not one")
    start = found[0] + 2
    stop = next((number for number in headings if number > found[0]), len(lines))

    border = re.compile(r"^\s*=+(\s+=+)+\s*$")
    rules = [number for number in range(start, stop) if border.match(lines[number])]
    if len(rules) < 3:
        raise InputError(f"{path}: no simple table under '{lines[found[0]].strip()}'")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        values = []
        for column, (left, right) in enumerate(spans):
            end = len(line) if column == len(spans) - 1 else spans[column + 1][0]
            values.append(line[left:end].strip().strip("`").strip())
        return values

    header = [re.sub(r"[^a-z]", "", value.lower()) for value in cells(lines[rules[0] + 1])]
    columns = ["chain", "scanin", "scanout", "clock", "length", "flushpolarity"]
    if header != columns:
        raise InputError(f"{path} line {rules[0] + 2}: table columns are not chain, scan-in, scan-out, "
                         f"clock, length, flush polarity")
    rows = {}
    for number in range(rules[1] + 1, rules[2]):
        if not lines[number].strip():
            continue
        values = cells(lines[number])
        try:
            index, length, polarity = int(values[0]), int(values[4]), int(values[5])
        except ValueError:
            raise InputError(f"{path} line {number + 1}: cannot parse '{lines[number].strip()}'")
        if index in rows:
            raise InputError(f"{path} line {number + 1}: chain {index} listed twice")
        rows[index] = {"scan_in": values[1], "scan_out": values[2], "clock": values[3],
                       "length": length, "polarity": polarity}
    return rows, lines[found[0]].strip()


# =============================================================================
# Check
# =============================================================================
SHOWN = 5


def check(netlist_path, description_path, notes_path):
    chains, flops, source = read_description(description_path)
    netlist = Netlist(netlist_path)
    netlist.connect()
    notes = read_notes(notes_path) if notes_path else None

    scan_flops = {name for name, cell in netlist.cells.items() if cell_kind(cell) == "scan_flop"}
    print(f"netlist      {netlist_path}, {len(netlist.cells)} instances, {len(scan_flops)} scan flops")
    print(f"description  {description_path}{', from ' + source if source else ''}")
    print(f"{'chain':<5}  {'scan-in':<12}  {'scan-out':<12}  {'clock':<8}  {'length':>6}  {'polarity':>8}  result")

    faults = []
    cache = {}
    on_chain = {}
    passed = 0
    for index in sorted(chains):
        chain = chains[index]
        errors = []
        traced, end, polarity, stop = trace(netlist, chain["scan_in"], cache)
        complete = stop is None
        if not complete:
            errors.append(stop)
        clocks = sorted({clock for _, _, clock in traced})
        clock = ",".join(clocks) or "-"

        if complete and end != chain["scan_out"]:
            errors.append(f"ends at {end}, description gives {chain['scan_out']}")
        if complete and polarity != chain["polarity"]:
            errors.append(f"polarity at {end} is {polarity}, description gives {chain['polarity']}")
        if traced and clocks != [chain["clock"]]:
            errors.append(f"clocked by {clock}, description gives {chain['clock']}")
        described = sum(1 for key in flops if key[0] == index)
        if described != chain["length"]:
            errors.append(f"description lists {described} flops for a length of {chain['length']}")
        if complete and len(traced) != chain["length"]:
            errors.append(f"netlist chain has {len(traced)} flops, description gives {chain['length']}")

        # Flops by position, up to where the trace stopped
        mismatches = []
        for position in range(max(len(traced), described) if complete else len(traced)):
            expected = flops.get((index, position))
            found = traced[position] if position < len(traced) else None
            if expected is None or found is None:
                if expected is None and found is not None:
                    mismatches.append(f"position {position}: netlist has {found[0]}, description has no flop")
                elif found is None:
                    mismatches.append(f"position {position}: description has {expected[0]}, netlist chain has ended")
                continue
            name, flop_polarity, flop_clock = found
            if name != expected[0]:
                mismatches.append(f"position {position}: description has {expected[0]}, netlist has {name}")
            elif flop_polarity != expected[1]:
                mismatches.append(f"position {position}: {name} has polarity {flop_polarity}, "
                                  f"description gives {expected[1]}")
            if len(clocks) > 1 and flop_clock != chain["clock"]:
                mismatches.append(f"position {position}: {name} is clocked by {flop_clock}")
        for name, _, _ in traced:
            if name in on_chain:
                errors.append(f"{name} is also on chain {on_chain[name]}")
            on_chain[name] = index
        if len(mismatches) > SHOWN:
            mismatches = mismatches[:SHOWN] + [f"and {len(mismatches) - SHOWN} more differences"]
        errors += mismatches

        result = "FAIL" if errors else "PASS"
        passed += not errors
        print(f"{index:<5}  {chain['scan_in']:<12}  {end:<12}  {clock:<8}  {len(traced):>6}  {polarity!s:>8}  {result}")
        faults += [f"chain {index} {error}" for error in errors]

    # Full scan
    ports = sorted((port for port, direction in netlist.ports.items()
                    if direction == "input" and port.startswith("scan_in[")),
                   key=lambda port: int(re.sub(r"\D", "", port)))
    described_ports = {chain["scan_in"] for chain in chains.values()}
    for port in ports:
        if port not in described_ports:
            faults.append(f"{port} starts no chain of the description")
    stray = sorted(scan_flops - set(on_chain))
    if stray:
        faults.append(f"{len(stray)} scan flops on no chain, first {stray[0]}")
    print(f"scan flops   {len(on_chain)} of {len(scan_flops)} on chains, {len(ports)} scan_in ports")

    if notes:
        rows, heading = notes
        before = len(faults)
        for index in sorted(set(rows) | set(chains)):
            if index not in rows:
                faults.append(f"notes have no row for chain {index}")
            elif index not in chains:
                faults.append(f"notes list chain {index}, which the description does not")
            else:
                for key in ("scan_in", "scan_out", "clock", "length", "polarity"):
                    if rows[index][key] != chains[index][key]:
                        faults.append(f"notes give chain {index} {key} {rows[index][key]}, "
                                      f"description {chains[index][key]}")
        result = "PASS" if len(faults) == before else "FAIL"
        print(f"notes        {notes_path}, table under '{heading}', {len(rows)} rows  {result}")

    for fault in faults:
        print(f"FAIL  {fault}")
    verdict = "PASS" if not faults else "FAIL"
    print(f"SCAN VIEW {verdict} {passed} of {len(chains)} chains match, {len(on_chain)} flops on chains, "
          f"{len(faults)} faults")
    return 0 if not faults else 1


# =============================================================================
# Negative control
# =============================================================================
# The flops at positions p and p + 2 of the middle chain are exchanged, so
# that they also share a polarity and only the order is wrong
def swap_test(netlist_path, description_path):
    chains, flops, _ = read_description(description_path)
    index = sorted(chains)[len(chains) // 2]
    length = chains[index]["length"]
    if length < 3:
        raise InputError(f"chain {index} has {length} flops, too few to swap")
    first = length // 2 - 1
    second = first + 2
    names = {flops[(index, first)][0]: flops[(index, second)][0],
             flops[(index, second)][0]: flops[(index, first)][0]}
    print(f"swap test    chain {index}, positions {first} and {second} exchanged")

    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / Path(description_path).name
        lines = []
        for line in Path(description_path).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["flop"] and len(fields) == 5 and int(fields[1]) == index \
                    and int(fields[2]) in (first, second):
                line = line[:line.rindex(fields[4])] + names[fields[4]]
            lines.append(line)
        copy.write_text("\n".join(lines) + "\n")
        run = subprocess.run([sys.executable, __file__, netlist_path, str(copy)],
                             capture_output=True, text=True)
    output = run.stdout + run.stderr
    print("\n".join("  " + line for line in output.splitlines() if line.startswith(("FAIL", "SCAN VIEW"))))
    named = all(f"chain {index} position {position}:" in output for position in (first, second))
    if run.returncode == 1 and named:
        print(f"SWAP TEST PASS the check exits 1 and names chain {index} positions {first} and {second}")
        return 0
    print(f"SWAP TEST FAIL the check exits {run.returncode}"
          f"{'' if named else f' without naming chain {index} positions {first} and {second}'}")
    return 1


def main(arguments):
    try:
        if arguments[:1] == ["--swap-test"] and len(arguments) == 3:
            return swap_test(arguments[1], arguments[2])
        if len(arguments) in (2, 3) and not arguments[0].startswith("-"):
            return check(arguments[0], arguments[1], arguments[2] if len(arguments) == 3 else None)
        print("usage: read_views_scan.py [--swap-test] NETLIST DESCRIPTION [NOTES]")
        return 2
    except InputError as error:
        print(f"FAIL  {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
