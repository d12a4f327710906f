#!/usr/bin/env python3
# =============================================================================
# eco_change.py
# Netlist change that carries a new netlist's logic
# =============================================================================
# Usage: eco_change.py DATABASE_JSON NETLIST OUT_FOLDER LIBERTY...
#        [--hold PORT=VALUE]... [--ignore-output PATTERN]...
#
# DATABASE_JSON is the routed database's netlist as eco_netlist.tcl writes
# it, NETLIST the synthesized netlist of the new RTL. Both are simulated with
# the same random values on every register, macro output and input port, and
# each compare point (register next state, clock gate enable, macro input,
# output port) whose values differ is given the new netlist's logic, built
# from database nets wherever one already computes the needed function.
# Yosys then proves the changed points (eco_prove.tcl, which reads FLOW_BLOCK).
# Random patterns can agree on two different functions, so a counterexample
# joins the patterns and the change is derived again.

import fnmatch
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict

# =============================================================================
# Simulation values
# =============================================================================
# Every source gets 8192 random bits: half at even odds and the rest in four
# eighths biased to 3/4, 1/4, 15/16 and 1/16 ones, so that wide AND and OR
# terms and long equality compares still toggle. Counterexamples from the
# proof follow as further bits, one per pattern.
RANDOM_WIDTH = 8192
WIDTH = RANDOM_WIDTH
MASK = (1 << WIDTH) - 1
generator = random.Random(11)
patterns = []


def set_patterns(found):
    global WIDTH, MASK
    patterns[:] = found
    WIDTH = RANDOM_WIDTH + len(found)
    MASK = (1 << WIDTH) - 1


def biased(ones_bias, words):
    value = words[0]
    for word in words[1:]:
        value = value | word if ones_bias else value & word
    return value


def random_value():
    words = [generator.getrandbits(RANDOM_WIDTH) for _ in range(5)]
    eighth = RANDOM_WIDTH // 8
    field = (1 << eighth) - 1
    value = words[0] & ((1 << (RANDOM_WIDTH // 2)) - 1)
    segments = [biased(True, words[1:3]), biased(False, words[1:3]),
                biased(True, words[1:5]), biased(False, words[1:5])]
    for index, segment in enumerate(segments):
        value |= (segment & field) << (RANDOM_WIDTH // 2 + index * eighth)
    return value


def source_name(key):
    """Port name of a source in the proof views."""
    if key[0] == "port":
        return key[1]
    if key[0] == "register":
        return f"state:{key[1]}"
    if key[0] == "macro":
        return f"macro:{key[1]}/{key[2]}"
    return None


source_values = {}


def source(key):
    if key not in source_values:
        value = random_value()
        name = source_name(key)
        for index, pattern in enumerate(patterns):
            if pattern.get(name):
                value |= 1 << (RANDOM_WIDTH + index)
        source_values[key] = value
    return source_values[key]


def is_constant(value):
    return value in (0, MASK)


# =============================================================================
# Liberty
# =============================================================================
def python_expression(text):
    """Liberty function as a Python expression over pin variables p_NAME."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"({primary()} ^ MASK)"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        elif re.match(r"[A-Za-z_]", token):
            result = f"p_{token}"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = f"({result} ^ MASK)"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return expression


def compiled(expression, variables):
    arguments = ", ".join(f"p_{name}" for name in variables)
    return eval(f"lambda {arguments}: {expression}", {"MASK": MASK})



class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.state = None
        self.next_state = None
        self.clock_gate = False
        self.enable_pins = []
        self.memory = False

    @property
    def kind(self):
        if self.state:
            return "register"
        if self.clock_gate:
            return "clock gate"
        if self.memory:
            return "macro"
        if self.outputs:
            return "logic"
        return "physical"


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            content = text.read()
        for body in re.split(r"\n\s*cell\s*\(", content)[1:]:
            master = Master(re.match(r"\s*\"?([^\")\s]+)", body).group(1))
            master.memory = bool(re.search(r"\n\s*memory\s*\(", body))
            master.clock_gate = "clock_gating_integrated_cell" in body
            group = re.search(r"\n\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if group:
                master.state = (group.group(1), group.group(2))
                master.next_state = python_expression(
                    re.search(r"next_state\s*:\s*\"([^\"]+)\"", group.group(3)).group(1))
            for section in re.split(r"\n\s*(?=(?:pin|bus)\s*\()", body)[1:]:
                header = re.match(r"(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", section)
                if not header:
                    continue
                pin = header.group(2)
                direction = re.search(r"\n\s*direction\s*:\s*(\w+)", section)
                direction = direction.group(1) if direction else None
                if re.search(r"\n\s*clock\s*:\s*true", section):
                    master.clock_pins.add(pin)
                if re.search(r"clock_gate_(enable|test)_pin\s*:\s*true", section):
                    master.enable_pins.append(pin)
                if direction == "input":
                    master.inputs.append(pin)
                elif direction == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]+)\"", section)
                    master.outputs[pin] = python_expression(function.group(1)) if function else None
            masters.setdefault(master.name, master)
    compile_masters(masters)
    return masters


def compile_masters(masters):
    """Cell functions for the present pattern width."""
    for master in masters.values():
        variables = list(master.inputs) + (list(master.state) if master.state else [])
        master.functions = {pin: compiled(expression, variables)
                            for pin, expression in master.outputs.items() if expression is not None}
        master.variables = variables
        if master.state:
            master.next_function = compiled(master.next_state, master.inputs)
            master.inverted = register_polarity(master)
    for master in masters.values():
        master.buffer = is_buffer(master)
        master.inverter = is_inverter(master)


def register_polarity(master):
    """True when the state variable holds the complement of the data pin."""
    if "D" not in master.inputs:
        sys.exit(f"eco_change.py: register {master.name} has no D pin")
    values = {pin: 0 for pin in master.inputs}
    values["D"] = MASK
    high = master.next_function(*[values[pin] for pin in master.inputs])
    values["D"] = 0
    low = master.next_function(*[values[pin] for pin in master.inputs])
    if {high, low} != {0, MASK}:
        sys.exit(f"eco_change.py: register {master.name} does not load D with its other inputs low")
    return high == 0


def is_buffer(master):
    if master.kind != "logic" or len(master.inputs) != 1 or len(master.functions) != 1:
        return False
    function = next(iter(master.functions.values()))
    return function(0xA5) == 0xA5 and function(0) == 0


def is_inverter(master):
    if master.kind != "logic" or len(master.inputs) != 1 or len(master.functions) != 1:
        return False
    function = next(iter(master.functions.values()))
    return function(0) == MASK and function(MASK) == 0


# =============================================================================
# Netlists
# =============================================================================
def plain(name):
    """Database name without the escapes that odb puts before brackets."""
    return re.sub(r"\\(.)", r"\1", name)


class Netlist:
    def __init__(self, label):
        self.label = label
        self.cells = {}
        self.ports = {}
        self.clock_nets = set()

    def index(self, masters):
        self.driver = {}
        self.loads = defaultdict(list)
        for name in list(self.cells):
            master_name, pins = self.cells[name]
            master = masters.get(master_name)
            if master is None:
                if not any(net is not None for net in pins.values()):
                    del self.cells[name]
                    continue
                sys.exit(f"eco_change.py: {self.label}: {master_name} ({name}) has no Liberty view")
            for pin, net in pins.items():
                if net is None:
                    continue
                if bus_base(pin) in master.outputs:
                    if net in self.driver:
                        sys.exit(f"eco_change.py: {self.label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "input":
                self.driver[net] = ("PORT", port)
            else:
                self.loads[net].append(("PORT", port))


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def read_database(path):
    with open(path) as text:
        design = json.load(text)
    netlist = Netlist("database")
    for port in design["ports"]:
        netlist.ports[port["name"]] = (port["direction"].lower(), port["net"])
    netlist.clock_nets = set(design["clock_nets"])
    netlist.status = {}
    for inst in design["instances"]:
        pins = {pin["pin"]: pin["net"] for pin in inst["pins"]}
        netlist.cells[inst["name"]] = (inst["master"], pins)
        netlist.status[inst["name"]] = inst["status"]
    return netlist


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        parts = re.findall(r"\\\S+\s(?:\[\d+\])?|[^\s,{}]+(?:\s*\[\d+\])?", text[1:-1])
        return [part.replace(" ", "") for part in reversed(parts)]
    return [text.replace(" ", "")]


def constant_nets(text):
    match = re.fullmatch(r"(\d+)'[bh]([0-9a-fA-Fxz]+)", text)
    if not match:
        return None
    width = int(match.group(1))
    digits = match.group(2)
    if "x" in digits or "z" in digits:
        return ["const0"] * width
    number = int(digits, 16 if "h" in text else 2)
    return ["const1" if number >> index & 1 else "const0" for index in range(width)]


def read_verilog(path):
    netlist = Netlist("new netlist")
    current = None
    module_seen = False
    with open(path) as text:
        for line in text:
            if line.startswith("module "):
                if module_seen:
                    sys.exit(f"eco_change.py: {path} holds more than one module")
                module_seen = True
                continue
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if match and current is None:
                direction, high, low, name = match.groups()
                name = name.lstrip("\\")
                if high is None:
                    netlist.ports[name] = (direction, name)
                else:
                    for index in range(int(low), int(high) + 1):
                        netlist.ports[f"{name}[{index}]"] = (direction, f"{name}[{index}]")
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s+\(\s*$", line)
            if match and current is None:
                current = match.group(2).lstrip("\\")
                netlist.cells[current] = (match.group(1), {})
                continue
            if current is not None:
                if re.match(r"\s*\);", line):
                    current = None
                    continue
                match = re.match(r"\s*\.(\w+)\((.*)\),?\s*$", line)
                if not match:
                    sys.exit(f"eco_change.py: {path}: cannot read pin line: {line.strip()}")
                nets = []
                for part in split_connection(match.group(2)):
                    nets.extend(constant_nets(part) or [part.lstrip("\\") or None])
                pin = match.group(1)
                pins = netlist.cells[current][1]
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{index}]"] = net
                continue
            if re.match(r"\s*assign\s", line):
                sys.exit(f"eco_change.py: {path}: assign statements are not expected: {line.strip()}")
    if not module_seen or not netlist.cells:
        sys.exit(f"eco_change.py: {path} holds no module or no cells")
    return netlist


# =============================================================================
# Simulation
# =============================================================================
class Simulation:
    """Values of every net of one netlist, registers cut at their state."""

    def __init__(self, netlist, masters, holds):
        self.netlist = netlist
        self.masters = masters
        self.value = {"const0": 0, "const1": MASK}
        self.held = set()
        self.nodes = []
        for port, (direction, net) in netlist.ports.items():
            if direction == "input" and net is not None:
                if port in holds:
                    self.value[net] = MASK if holds[port] else 0
                    self.held.add(net)
                else:
                    self.value[net] = source(("port", port))

        for name, (master_name, pins) in netlist.cells.items():
            master = masters[master_name]
            if master.kind == "register":
                state = source(("register", plain(name)))
                variable = state ^ MASK if master.inverted else state
                values = {master.state[0]: variable, master.state[1]: variable ^ MASK}
                for pin, function in master.functions.items():
                    if pins.get(pin) is not None:
                        arguments = [values.get(variable_name, 0) for variable_name in master.variables]
                        self.value[pins[pin]] = function(*arguments)
            elif master.kind == "macro":
                for pin, net in pins.items():
                    if net is not None and bus_base(pin) not in master.inputs:
                        self.value[net] = source(("macro", plain(name), pin))
            elif master.kind == "clock gate":
                for pin in master.outputs:
                    if pins.get(pin) is not None:
                        self.value[pins[pin]] = source(("clock gate", clock_gate_base(plain(name))))
            elif master.kind == "logic":
                for pin in master.functions:
                    if pins.get(pin) is not None:
                        self.nodes.append((name, pin))

        order = self.topological()
        for name, pin in order:
            master_name, pins = netlist.cells[name]
            master = masters[master_name]
            inputs = [pins.get(input_pin) for input_pin in master.inputs]
            arguments = [self.value.get(net, 0) for net in inputs]
            self.value[pins[pin]] = master.functions[pin](*arguments)
            if any(net in self.held for net in inputs):
                self.held.add(pins[pin])

    def topological(self):
        netlist = self.netlist
        producer = {}
        for name, pin in self.nodes:
            producer[netlist.cells[name][1][pin]] = (name, pin)
        order = []
        state = {}
        for start in self.nodes:
            if start in state:
                continue
            stack = [(start, 0)]
            while stack:
                node, index = stack.pop()
                if index == 0:
                    if state.get(node) == 2:
                        continue
                    state[node] = 1
                master_name, pins = netlist.cells[node[0]]
                inputs = [pins.get(pin) for pin in self.masters[master_name].inputs]
                while index < len(inputs):
                    child = producer.get(inputs[index])
                    index += 1
                    if child is not None and state.get(child) != 2:
                        if state.get(child) == 1:
                            sys.exit(f"eco_change.py: {netlist.label}: combinational loop through {child[0]}")
                        stack.append((node, index))
                        stack.append((child, 0))
                        break
                else:
                    state[node] = 2
                    order.append(node)
        return order

    def pin_values(self, name):
        master_name, pins = self.netlist.cells[name]
        master = self.masters[master_name]
        return [self.value.get(pins.get(pin), 0) for pin in master.inputs]

    def next_state(self, name):
        """Next register value in the sense of the data pin."""
        master = self.masters[self.netlist.cells[name][0]]
        value = master.next_function(*self.pin_values(name))
        return value ^ MASK if master.inverted else value

    def enable(self, name):
        master_name, pins = self.netlist.cells[name]
        value = 0
        for pin in self.masters[master_name].enable_pins:
            value |= self.value.get(pins.get(pin), 0)
        return value


def clock_gate_base(name):
    return re.sub(r"_leaf_\d+$", "", name)


# =============================================================================
# Compare points
# =============================================================================
def compare_points(netlist, simulation, masters, ignored_outputs, register_name):
    """Value and database-side pins of every compare point, by key."""
    points = {}
    for name, (master_name, pins) in netlist.cells.items():
        master = masters[master_name]
        if master.kind == "register":
            points[("register", register_name(name))] = (simulation.next_state(name), [(name, "D")])
        elif master.kind == "clock gate":
            points[("clock gate", plain(name))] = (simulation.enable(name), [(name, master.enable_pins[0])])
        elif master.kind == "macro":
            for pin, net in pins.items():
                base = bus_base(pin)
                if base in master.inputs and base not in master.clock_pins:
                    points[("macro", plain(name), pin)] = (simulation.value.get(net, 0), [(name, pin)])
    for port, (direction, net) in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored_outputs):
            points[("output", port)] = (simulation.value.get(net, 0), [("PORT", port)])
    return points


def point_text(key):
    if key[0] == "macro":
        return f"macro {key[1]}/{key[2]}"
    return f"{key[0]} {key[1]}"


# =============================================================================
# Derivation
# =============================================================================
class Derivation:
    def __init__(self, database, new, masters, database_simulation, new_simulation):
        self.database = database
        self.new = new
        self.masters = masters
        self.database_values = database_simulation.value
        self.new_values = new_simulation.value
        self.cells = []
        self.nets = []
        self.mapped = {}
        self.by_value = {}
        self.reused = {}
        self.inverted = {}

        self.held = database_simulation.held
        self.hops = {}
        self.inverter = Counter(master_name for master_name, _ in new.cells.values()
                                if masters[master_name].inverter).most_common(1)
        if not self.inverter:
            sys.exit("eco_change.py: the new netlist holds no inverter to take as the complement cell")
        self.inverter = self.inverter[0][0]

    def choose_candidates(self, excluded):
        """Database nets that new logic may read, one for each value."""
        database = self.database
        masters = self.masters

        def buffer_hops(net):
            count = 0
            seen = set()
            while net not in seen:
                seen.add(net)
                driver = database.driver.get(net)
                if driver is None or driver[0] == "PORT":
                    break
                master = masters[database.cells[driver[0]][0]]
                if not master.buffer:
                    break
                net = database.cells[driver[0]][1].get(master.inputs[0])
                count += 1
            return count

        excluded = excluded | database.clock_nets | self.held
        self.candidates = {}
        for net, driver in database.driver.items():
            if net in excluded or net is None:
                continue
            if driver[0] != "PORT":
                master = masters[database.cells[driver[0]][0]]
                if master.kind == "clock gate" or master.kind == "logic" and any(
                        other in database.clock_nets for other in database.cells[driver[0]][1].values()):
                    continue
            value = self.database_values.get(net)
            if value is None or is_constant(value):
                continue
            if net not in self.hops:
                self.hops[net] = buffer_hops(net)
            best = self.candidates.get(value)
            if best is None or (self.hops[net], net) < (self.hops[best], best):
                self.candidates[value] = net

    def new_net(self):
        name = f"eco_net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def add_cell(self, master_name, connections):
        name = f"eco_cell_{len(self.cells)}"
        self.cells.append({"name": name, "master": master_name, "connections": connections})
        return name

    def net_for(self, net):
        """Database or new net that carries the value of a new-netlist net."""
        if net in self.mapped:
            return self.mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            value = self.new_values.get(current, 0)
            found = self.lookup(current, value)
            if found is not None:
                self.mapped[current] = found
                stack.pop()
                continue
            driver = self.new.driver.get(current)
            if driver is None or driver[0] == "PORT":
                sys.exit(f"eco_change.py: no database net carries the value of {current}, "
                         f"a source of the new netlist")
            master_name, pins = self.new.cells[driver[0]]
            master = self.masters[master_name]
            if master.kind != "logic":
                sys.exit(f"eco_change.py: no database net carries the value of {current}, "
                         f"output {driver[1]} of {master.kind} {driver[0]} in the new netlist")
            waiting = [pins[pin] for pin in master.inputs if pins.get(pin) not in self.mapped]
            if waiting:
                stack.extend(waiting)
                continue
            connections = {pin: self.mapped[pins[pin]] for pin in master.inputs}
            outputs = {}
            for pin in master.functions:
                if pins.get(pin) is None:
                    continue
                output = self.new_net()
                outputs[pins[pin]] = output
                connections[pin] = output
            self.add_cell(master_name, connections)
            for new_net, output in outputs.items():
                self.mapped[new_net] = output
                self.by_value.setdefault(self.new_values.get(new_net, 0), output)
            stack.pop()
        return self.mapped[net]

    def lookup(self, net, value):
        driver = self.new.driver.get(net)
        if is_constant(value):
            # Constants come only from tie cells, each use from a tie of its own
            if driver and driver[0] != "PORT":
                master_name = self.new.cells[driver[0]][0]
                master = self.masters[master_name]
                if master.kind == "logic" and not master.inputs:
                    output = self.new_net()
                    self.add_cell(master_name, {driver[1]: output})
                    return output
            return None
        if value in self.by_value:
            return self.by_value[value]
        if value in self.candidates:
            self.reused[self.candidates[value]] = net
            return self.candidates[value]
        complement = value ^ MASK
        if complement in self.by_value or complement in self.candidates:
            source_net = self.by_value.get(complement)
            if source_net is None:
                source_net = self.candidates[complement]
                self.reused[source_net] = net
            output = self.new_net()
            self.add_cell(self.inverter, {"A": source_net, "Y": output})
            self.inverted[output] = source_net
            self.by_value[value] = output
            return output
        return None


def reconnection_point(database, masters, pin, group):
    """Pin to move for a compare point and the net it leaves.

    The move goes up through every buffer whose loads, behind further
    buffers, all belong to compare points that take the same new net, so
    that hold and repair buffers on the path are kept.
    """
    net = database_net(database, pin)
    while True:
        driver = database.driver.get(net)
        if driver is None or driver[0] == "PORT":
            break
        master = masters[database.cells[driver[0]][0]]
        if not master.buffer or not buffer_tree_ends(database, masters, net) <= group:
            break
        pin = (driver[0], master.inputs[0])
        net = database.cells[driver[0]][1][master.inputs[0]]
    return pin, net


def database_net(database, pin):
    name, pin_name = pin
    if name == "PORT":
        return database.ports[pin_name][1]
    return database.cells[name][1].get(pin_name)


def buffer_tree_ends(database, masters, net):
    """Loads of a net, looking through the buffers that it drives."""
    ends = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        for load in database.loads.get(current, []):
            name, pin = load
            if name != "PORT" and masters[database.cells[name][0]].buffer:
                master = masters[database.cells[name][0]]
                pending.append(database.cells[name][1].get(next(iter(master.functions))))
            else:
                ends.add(load)
    return ends


# =============================================================================
# Dead cells
# =============================================================================
def dead_cells(database, masters, load_count, released):
    """Database cells left without loads, followed back through their inputs."""
    protected_kinds = {"register", "macro", "clock gate"}
    removed = []
    removed_set = set()
    pending = [net for net in sorted(released) if load_count.get(net, 0) == 0]
    while pending:
        net = pending.pop()
        driver = database.driver.get(net)
        if driver is None or driver[0] == "PORT" or driver[0] in removed_set:
            continue
        name = driver[0]
        master_name, pins = database.cells[name]
        master = masters[master_name]
        if master.kind in protected_kinds or master.kind != "logic":
            continue
        if any(net in database.clock_nets for net in pins.values()):
            continue
        outputs = [pins.get(pin) for pin in master.functions if pins.get(pin) is not None]
        if any(load_count.get(output, 0) > 0 for output in outputs):
            continue
        if any(load[0] == "PORT" for output in outputs for load in database.loads.get(output, [])):
            continue
        removed.append(name)
        removed_set.add(name)
        for pin in master.inputs:
            input_net = pins.get(pin)
            if input_net is None:
                continue
            load_count[input_net] -= 1
            if load_count[input_net] == 0:
                pending.append(input_net)
    return sorted(removed)


# =============================================================================
# Proof views
# =============================================================================
# Both netlists are written for Yosys with the Liberty models of their cells.
# Registers keep their instance names, so that the equivalence check pairs
# them, while gates and nets take the name of their side, because the
# database carries the released netlist's gate names. Clock gates pass the clock and show their enable as an output, the
# macros become free inputs and compared outputs, and held ports constants.
def escaped(name):
    return "\\" + name.replace(" ", "_") + " "


def write_view(path, module, netlist, masters, holds, ignored, prefix, gate_names):
    net_name = {}

    def wire(net):
        if net is None:
            return None
        if net in ("const0", "const1"):
            return "1'b0" if net == "const0" else "1'b1"
        if net not in net_name:
            net_name[net] = escaped(f"{prefix}{plain(net)}")
        return net_name[net]

    ports = []
    body = []
    for port, (direction, net) in sorted(netlist.ports.items()):
        if direction == "output" and any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored):
            continue
        if direction == "input" and port in holds:
            body.append(f"  assign {wire(net)} = 1'b{holds[port]};")
            continue
        ports.append((direction, escaped(port)))
        if direction == "input":
            body.append(f"  assign {wire(net)} = {escaped(port)};")
        else:
            body.append(f"  assign {escaped(port)} = {wire(net)};")
    for name, (master_name, pins) in sorted(netlist.cells.items()):
        master = masters[master_name]
        if master.kind == "clock gate":
            enable = " | ".join(wire(pins[pin]) for pin in master.enable_pins if pins.get(pin)) or "1'b0"
            for clone in gate_names(name):
                ports.append(("output", escaped(f"gate_enable:{clone}")))
                body.append(f"  assign {escaped(f'gate_enable:{clone}')} = {enable};")
            for pin in master.outputs:
                clock = [pins[clock_pin] for clock_pin in master.clock_pins if pins.get(clock_pin)]
                if pins.get(pin) and clock:
                    body.append(f"  assign {wire(pins[pin])} = {wire(clock[0])};")
        elif master.kind == "macro":
            for pin, net in sorted(pins.items()):
                if net is None:
                    continue
                port = escaped(f"macro:{plain(name)}/{pin}")
                base = bus_base(pin)
                if base in master.outputs:
                    ports.append(("input", port))
                    body.append(f"  assign {wire(net)} = {port};")
                elif base not in master.clock_pins:
                    ports.append(("output", port))
                    body.append(f"  assign {port} = {wire(net)};")
        elif master.kind in ("logic", "register"):
            connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()) if net is not None)
            instance = plain(name) if master.kind == "register" else f"{prefix}{plain(name)}"
            body.append(f"  {master_name} {escaped(instance)} ({connections});")
    with open(path, "w") as output:
        output.write(f"module {module} (\n")
        output.write(",\n".join(f"  {direction} {name}" for direction, name in ports))
        output.write("\n);\n")
        for name in sorted(net_name.values()):
            output.write(f"  wire {name};\n")
        output.write("\n".join(body))
        output.write("\nendmodule\n")


def changed_database(database, change):
    """The database netlist with a change applied."""
    result = Netlist("changed database")
    result.ports = dict(database.ports)
    result.cells = {name: (master_name, dict(pins)) for name, (master_name, pins) in database.cells.items()}
    for move in change["reconnect"]:
        pins = result.cells[move["instance"]][1]
        if pins.get(move["pin"]) != move["from"]:
            sys.exit(f"eco_change.py: {move['instance']}/{move['pin']} is not on {move['from']}")
        pins[move["pin"]] = move["to"]
    for cell in change["cells"]:
        result.cells[cell["name"]] = (cell["master"], dict(cell["connections"]))
    for name in change["remove"]:
        del result.cells[name]
    return result


# =============================================================================
# Proof of the changed points
# =============================================================================
# Each netlist is cut at its registers, macros and clock gates: register
# states, macro outputs and input ports become inputs named as in the
# patterns, and the changed compare points outputs. The scan enable is held
# low, which the simulation has already seen reach every scan mux, so that a
# register's next state is its D pin.
ROUNDS = 20


def write_cut(path, module, netlist, masters, holds, points, registers, gate_name):
    net_name = {}

    def wire(net):
        if net in ("const0", "const1"):
            return "1'b0" if net == "const0" else "1'b1"
        if net not in net_name:
            net_name[net] = escaped(f"net:{plain(net)}")
        return net_name[net]

    ports = []
    body = []
    for port, (direction, net) in sorted(netlist.ports.items()):
        if direction != "input" or net is None:
            continue
        if port in holds:
            body.append(f"  assign {wire(net)} = 1'b{holds[port]};")
        else:
            ports.append(("input", escaped(port)))
            body.append(f"  assign {wire(net)} = {escaped(port)};")
    for name, (master_name, pins) in sorted(netlist.cells.items()):
        master = masters[master_name]
        if master.kind == "register":
            state = escaped(source_name(("register", plain(name))))
            ports.append(("input", state))
            variable = 0 if master.inverted else MASK
            values = {master.state[0]: variable, master.state[1]: variable ^ MASK}
            for pin, function in master.functions.items():
                if pins.get(pin) is None:
                    continue
                level = function(*[values.get(variable_name, 0) for variable_name in master.variables])
                body.append(f"  assign {wire(pins[pin])} = {'' if level == MASK else '~'}{state};")
        elif master.kind == "macro":
            for pin, net in sorted(pins.items()):
                if net is not None and bus_base(pin) in master.outputs:
                    port = escaped(source_name(("macro", plain(name), pin)))
                    ports.append(("input", port))
                    body.append(f"  assign {wire(net)} = {port};")
        elif master.kind == "clock gate":
            for pin in master.outputs:
                if pins.get(pin) is not None:
                    body.append(f"  assign {wire(pins[pin])} = 1'b0;")
        elif master.kind == "logic":
            connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()) if net is not None)
            body.append(f"  {master_name} {escaped(f'cell:{plain(name)}')} ({connections});")
    for key in points:
        output = escaped(f"point:{point_text(key)}")
        ports.append(("output", output))
        if key[0] == "register":
            value = wire(netlist.cells[registers[key[1]]][1]["D"])
        elif key[0] == "clock gate":
            gate_master, gate_pins = netlist.cells[[name for name in netlist.cells
                                                    if plain(name) == gate_name(key[1])][0]]
            value = " | ".join(wire(gate_pins[pin]) for pin in masters[gate_master].enable_pins
                               if gate_pins.get(pin) is not None)
        elif key[0] == "macro":
            macro = [name for name in netlist.cells if plain(name) == key[1]][0]
            value = wire(netlist.cells[macro][1][key[2]])
        else:
            value = wire(netlist.ports[key[1]][1])
        body.append(f"  assign {output} = {value};")
    with open(path, "w") as output:
        output.write(f"module {module} (\n")
        output.write(",\n".join(f"  {direction} {name}" for direction, name in ports))
        output.write("\n);\n")
        for name in sorted(net_name.values()):
            output.write(f"  wire {name};\n")
        output.write("\n".join(body))
        output.write("\nendmodule\n")


def prove(out):
    """None when Yosys proves the changed points, else its counterexample."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_prove.tcl")
    log = f"{out}/eco_prove.log"
    with open(log, "w") as text:
        status = subprocess.run(["yosys", "-c", script], env=dict(os.environ, FLOW_OUT=out),
                                stdout=text, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"eco_change.py: the proof did not run, see {log}")
    with open(log) as text:
        content = text.read()
    if "SAT proof finished - no model found: SUCCESS!" in content:
        return None
    if "SAT proof finished - model found: FAIL!" not in content:
        sys.exit(f"eco_change.py: the proof ended without a result, see {log}")
    pattern = {}
    for match in re.finditer(r"^\s+\\in_(\S+)\s+\S+\s+\S+\s+([01x])\s*$", content, re.M):
        pattern[match.group(1)] = match.group(2) == "1"
    if not pattern:
        sys.exit(f"eco_change.py: no counterexample could be read from {log}")
    return pattern


# =============================================================================
# Main
# =============================================================================
def options(arguments):
    holds = {}
    ignored = []
    positional = []
    index = 0
    while index < len(arguments):
        argument = arguments[index]
        if argument == "--hold":
            port, value = arguments[index + 1].split("=")
            holds[port] = int(value)
            index += 2
        elif argument == "--ignore-output":
            ignored.append(arguments[index + 1])
            index += 2
        else:
            positional.append(argument)
            index += 1
    if len(positional) < 4:
        sys.exit("usage: eco_change.py DATABASE_JSON NETLIST OUT_FOLDER LIBERTY... "
                 "[--hold PORT=VALUE]... [--ignore-output PATTERN]...")
    return positional, holds, ignored


def main(arguments):
    started = time.time()
    positional, holds, ignored = options(arguments)
    database_path, netlist_path, out = positional[:3]
    masters = read_liberty(positional[3:])
    if not masters:
        sys.exit("eco_change.py: no cells in the Liberty files")
    database = read_database(database_path)
    new = read_verilog(netlist_path)
    database.index(masters)
    new.index(masters)
    print(f"eco_change.py: read {len(masters)} Liberty cells, {len(database.cells)} database instances, "
          f"{len(new.cells)} new-netlist cells in {time.time() - started:.1f} s")

    # Registers and fixed cells by name
    def registers(netlist):
        return {plain(name): name for name, (master_name, _) in netlist.cells.items()
                if masters[master_name].kind == "register"}

    database_registers = registers(database)
    new_registers = registers(new)
    for kind in ("macro",):
        new_macros = {plain(name) for name, (master_name, _) in new.cells.items() if masters[master_name].kind == kind}
        database_macros = {plain(name) for name, (master_name, _) in database.cells.items()
                           if masters[master_name].kind == kind}
        if new_macros != database_macros:
            sys.exit(f"eco_change.py: macros differ: new netlist only {sorted(new_macros - database_macros)[:5]}, "
                     f"database only {sorted(database_macros - new_macros)[:5]}")
    new_gates = {plain(name) for name, (master_name, _) in new.cells.items()
                 if masters[master_name].kind == "clock gate"}
    database_gates = {clock_gate_base(plain(name)) for name, (master_name, _) in database.cells.items()
                      if masters[master_name].kind == "clock gate"}
    if new_gates != database_gates:
        sys.exit(f"eco_change.py: clock gates differ: new netlist only {sorted(new_gates - database_gates)[:5]}, "
                 f"database only {sorted(database_gates - new_gates)[:5]}")
    for port, (direction, _) in new.ports.items():
        if port not in database.ports or database.ports[port][0] != direction:
            sys.exit(f"eco_change.py: port {port} ({direction}) of the new netlist is not in the database")
    for port in holds:
        if port not in database.ports:
            sys.exit(f"eco_change.py: held port {port} is not in the database")
    database_only = sorted(set(database_registers) - set(new_registers))
    if database_only:
        sys.exit(f"eco_change.py: {len(database_only)} database registers are not in the new netlist, "
                 f"for example {database_only[0]}")

    new_only = sorted(set(new_registers) - set(database_registers))
    if new_only:
        sys.exit(f"eco_change.py: {len(new_only)} registers of the new netlist are not in the database, "
                 f"for example {new_only[0]}")
    found = []
    for round_number in range(1, ROUNDS + 1):
        set_patterns(found)
        compile_masters(masters)
        source_values.clear()
        generator.seed(11)
        new_simulation = Simulation(new, masters, holds)
        database_simulation = Simulation(database, masters, holds)
        print(f"eco_change.py: simulated both netlists with {WIDTH} patterns in {time.time() - started:.1f} s")

        # Scan enables must read as held
        for name, (master_name, pins) in database.cells.items():
            master = masters[master_name]
            if master.kind == "register" and "SE" in pins:
                if database_simulation.value.get(pins["SE"], 0) != 0:
                    sys.exit(f"eco_change.py: scan enable of {name} is not held low by {holds}")

        # Compare points
        database_points = compare_points(database, database_simulation, masters, ignored, plain)
        new_points = compare_points(new, new_simulation, masters, ignored, plain)
        for key in list(database_points):
            if key[0] == "clock gate":
                base = ("clock gate", clock_gate_base(key[1]))
                new_points[key] = new_points[base]
        for key in [key for key in new_points if key[0] == "clock gate" and key not in database_points]:
            del new_points[key]
        unmatched = [key for key in new_points if key not in database_points]
        if unmatched:
            sys.exit(f"eco_change.py: {len(unmatched)} compare points of the new netlist are not in the database, "
                     f"for example {point_text(unmatched[0])}")
        changed = sorted(key for key in database_points if key in new_points
                         and database_points[key][0] != new_points[key][0])
        print(f"eco_change.py: {len(database_points)} compare points, {len(changed)} changed")

        derivation = Derivation(database, new, masters, database_simulation, new_simulation)
        reconnect = []
        moved = {}
        details = {}

        # New logic behind each changed point
        derivation.choose_candidates(set())
        target_of = {}
        for key in changed:
            if key[0] == "register":
                new_net = new.cells[new_registers[key[1]]][1]["D"]
            elif key[0] == "clock gate":
                base = clock_gate_base(key[1])
                gate = new.cells[base]
                new_net = gate[1][masters[gate[0]].enable_pins[0]]
                other_pins = [pin for pin in masters[gate[0]].enable_pins[1:]
                              if not is_constant(new_simulation.value.get(gate[1].get(pin), 0))]
                if other_pins:
                    sys.exit(f"eco_change.py: clock gate {base} of the new netlist uses its test pin")
            elif key[0] == "macro":
                new_net = new.cells[key[1]][1][key[2]]
            else:
                new_net = new.ports[key[1]][1]
            target_of[key] = derivation.net_for(new_net)

        # Reconnection at the head of each exclusive buffer tree
        group = defaultdict(set)
        for key in changed:
            group[target_of[key]].add(database_points[key][1][0])
        for key in changed:
            target = target_of[key]
            pin = database_points[key][1][0]
            moved_pin, old_net = reconnection_point(database, masters, pin, group[target])
            if moved_pin[0] == "PORT":
                sys.exit(f"eco_change.py: output port {moved_pin[1]} is driven straight by logic and cannot be moved")
            if moved_pin not in moved:
                moved[moved_pin] = len(reconnect)
                reconnect.append({"instance": moved_pin[0], "pin": moved_pin[1], "from": old_net, "to": target})
            details[key] = (database_net(database, pin), moved_pin, old_net, target)

        # Loads after the change, and the cells that lose all of theirs
        load_count = defaultdict(int, {net: len(loads) for net, loads in database.loads.items()})
        for move in reconnect:
            load_count[move["from"]] -= 1
            load_count[move["to"]] += 1
        for cell in derivation.cells:
            for pin in masters[cell["master"]].inputs:
                load_count[cell["connections"][pin]] += 1
        removed = dead_cells(database, masters, load_count, {move["from"] for move in reconnect})

        change = {"nets": derivation.nets, "cells": derivation.cells, "reconnect": reconnect, "remove": removed}
        with open(f"{out}/eco_change.json", "w") as output:
            json.dump(change, output, indent=1)
        with open(f"{out}/eco_change.state.json", "w") as output:
            json.dump({"changed": [list(key) for key in changed]}, output)

        # =========================================================================
        # Report
        # =========================================================================
        def driver_text(netlist, net):
            driver = netlist.driver.get(net)
            if driver is None:
                return "undriven"
            if driver[0] == "PORT":
                return f"port {driver[1]}"
            return f"{driver[0]} ({netlist.cells[driver[0]][0]})"

        new_driver = {}
        for cell in derivation.cells:
            master = masters[cell["master"]]
            for pin in master.functions:
                new_driver[cell["connections"][pin]] = f"{cell['name']} ({cell['master']})"
        lines = [f"Change derived from {netlist_path}",
                 f"on {database_path}", "",
                 f"Compare points      {len(database_points)}",
                 f"Changed points      {len(changed)}",
                 f"Cells added         {len(derivation.cells)}",
                 f"Nets added          {len(derivation.nets)}",
                 f"Nets reused         {len(derivation.reused)}",
                 f"Inverters on reused {len(derivation.inverted)}",
                 f"Pins moved          {len(reconnect)}",
                 f"Cells removed       {len(removed)}",
                 f"Patterns            {WIDTH}", ""]
        lines.append("Changed compare points (pin moved, old driver, new driver):")
        for key in changed:
            pin_net, moved_pin, old_net, target = details[key]
            lines.append(f"  {point_text(key)}")
            lines.append(f"      {moved_pin[0]}/{moved_pin[1]} moved from {old_net} to {target}")
            lines.append(f"      old {driver_text(database, old_net)}")
            lines.append(f"      new {new_driver.get(target) or driver_text(database, target)}")
        lines.append("")
        lines.append("Cells added by master:")
        for master_name, count in sorted(Counter(cell["master"] for cell in derivation.cells).items()):
            lines.append(f"  {master_name:<28} {count:4d}")
        lines.append("")
        lines.append("Database nets read by new logic (database net, new-netlist net):")
        for net, new_net in sorted(derivation.reused.items()):
            lines.append(f"  {net:<56} {new_net}")
        lines.append("")
        lines.append("Cells removed:")
        for name in removed:
            lines.append(f"  {name:<56} {database.cells[name][0]}")
        lines.append("")
        lines.append(f"Time {time.time() - started:.1f} s")
        with open(f"{out}/eco_change.rpt", "w") as output:
            output.write("\n".join(lines) + "\n")
        print("\n".join(lines[3:15]))

        # Views for the proof
        changed_view = changed_database(database, change)
        clones = defaultdict(list)
        for name, (master_name, _) in database.cells.items():
            if masters[master_name].kind == "clock gate":
                clones[clock_gate_base(plain(name))].append(plain(name))
        write_view(f"{out}/eco_gold.v", "gold", new, masters, holds, ignored, "new:", lambda name: clones[plain(name)])
        write_view(f"{out}/eco_gate.v", "gate", changed_view, masters, holds, ignored, "database:",
                   lambda name: [plain(name)])
        print(f"eco_change.py: wrote {out}/eco_gold.v and {out}/eco_gate.v for the proof")
        print(f"eco_change.py: wrote {out}/eco_change.json and {out}/eco_change.rpt")
        if not changed:
            break

        # Proof of the changed points, and another round on a counterexample
        write_cut(f"{out}/eco_cut_gold.v", "gold", new, masters, holds, changed, new_registers, clock_gate_base)
        write_cut(f"{out}/eco_cut_gate.v", "gate", changed_view, masters, holds, changed, database_registers,
                  lambda name: name)
        counterexample = prove(out)
        if counterexample is None:
            print(f"eco_change.py: round {round_number}: all {len(changed)} changed points proved")
            break
        found.append(counterexample)
        print(f"eco_change.py: round {round_number}: the proof found a counterexample, "
              f"which joins the patterns")
    else:
        sys.exit(f"eco_change.py: no proof after {ROUNDS} rounds")


if __name__ == "__main__":
    main(sys.argv[1:])
