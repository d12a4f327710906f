#!/usr/bin/env python3
# =============================================================================
# unit_map.py
# RTL unit of every cell in the synthesized netlist
# =============================================================================
# Usage: unit_map.py HIERARCHY_JSON UNMAPPED_JSON NETLIST MAP LIBERTY...
#
# UNMAPPED_JSON is the flat design as synthesis saved it just ahead of ABC,
# with flops, clock gates and macros already mapped and the logic still in
# generic gates that carry their src attribute. The mapped logic takes its
# unit from the generic gate that computes the same function, found by
# simulating both netlists with the same random values on the flops, macros
# and ports that ABC leaves in place.

import json
import random
import re
import sys
from collections import Counter, defaultdict

# =============================================================================
# Units
# =============================================================================
TOP = "top"


def unit_of_path(name):
    """Top-level instance that a hierarchical name lies in, or None."""
    plain = re.sub(r"^\\|^\$(flatten|memory)\\", "", name)
    parts = plain.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("gen_lane["):
        return f"{parts[0]}.{parts[1]}"
    if parts[0].startswith("gen_rank["):
        return "gen_rank"
    if parts[0].startswith("u_"):
        return parts[0]
    return None


def majority(votes):
    """Unit with the most votes, ties going to the first name in order."""
    return min(votes.items(), key=lambda item: (-item[1], item[0]))[0]


def source_files(cell):
    text = cell.get("attributes", {}).get("src", "")
    return {part.split(":")[0] for part in text.split("|") if part.startswith("rtl/")}


# =============================================================================
# Simulation values
# =============================================================================
# Every source gets 4096 random bits: half at even odds, a quarter mostly
# ones and a quarter mostly zeros, so that wide AND and OR terms still toggle
# and do not all collapse onto the constants.
WIDTH = 4096
MASK = (1 << WIDTH) - 1
generator = random.Random(7)


def random_value():
    words = [generator.getrandbits(WIDTH) for _ in range(3)]
    half = WIDTH // 2
    quarter = WIDTH // 4
    even = words[0] & ((1 << half) - 1)
    ones = (words[1] | words[2]) & (((1 << quarter) - 1) << half)
    zeros = (words[1] & words[2]) & (((1 << quarter) - 1) << (half + quarter))
    return even | ones | zeros


source_values = {}


def source(key):
    if key not in source_values:
        source_values[key] = random_value()
    return source_values[key]


def evaluate(order, inputs_of, outputs_of, function_of, value):
    for node in order:
        value[outputs_of[node]] = function_of[node](*[value.get(net, 0) for net in inputs_of[node]])


def topological(drivers, inputs_of):
    """Combinational nodes in evaluation order; a loop is an error."""
    order = []
    state = {}
    for start in inputs_of:
        if start in state:
            continue
        stack = [(start, 0)]
        while stack:
            node, index = stack.pop()
            if index == 0:
                if state.get(node) == 2:
                    continue
                state[node] = 1
            inputs = inputs_of[node]
            while index < len(inputs):
                child = drivers.get(inputs[index])
                index += 1
                if child in inputs_of and state.get(child) != 2:
                    if state.get(child) == 1:
                        sys.exit(f"unit_map.py: combinational loop through {child}")
                    stack.append((node, index))
                    stack.append((child, 0))
                    break
            else:
                state[node] = 2
                order.append(node)
    return order


# =============================================================================
# Unmapped design
# =============================================================================
GENERIC = {
    "$_BUF_":  (("A",),          lambda a: a),
    "$_NOT_":  (("A",),          lambda a: a ^ MASK),
    "$_AND_":  (("A", "B"),      lambda a, b: a & b),
    "$_OR_":   (("A", "B"),      lambda a, b: a | b),
    "$_XOR_":  (("A", "B"),      lambda a, b: a ^ b),
    "$_NAND_": (("A", "B"),      lambda a, b: (a & b) ^ MASK),
    "$_NOR_":  (("A", "B"),      lambda a, b: (a | b) ^ MASK),
    "$_XNOR_": (("A", "B"),      lambda a, b: a ^ b ^ MASK),
    "$_MUX_":  (("A", "B", "S"), lambda a, b, s: (a & (s ^ MASK)) | (b & s)),
}


def read_unmapped(path):
    with open(path) as text:
        design = json.load(text)
    modules = design["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"unit_map.py: {path} holds {len(tops)} top modules, expected one")
    module = modules[tops[0]]

    def net(bit):
        if bit in ("0", "x", "z"):
            return "const0"
        if bit == "1":
            return "const1"
        return bit

    value = {"const0": 0, "const1": MASK}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                value[net(bit)] = source(("port", name, index))

    cells = module["cells"]
    drivers = {}
    inputs_of = {}
    outputs_of = {}
    function_of = {}
    anchors = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in GENERIC:
            pins, function = GENERIC[kind]
            output = net(cell["connections"]["Y"][0])
            drivers[output] = name
            outputs_of[name] = output
            inputs_of[name] = [net(cell["connections"][pin][0]) for pin in pins]
            function_of[name] = function
            continue
        if kind.startswith("$"):
            sys.exit(f"unit_map.py: unexpected generic cell {kind} ({name}) ahead of ABC")
        directions = cell.get("port_directions")
        if not directions:
            sys.exit(f"unit_map.py: no port directions for {kind} ({name})")
        anchors[name] = cell
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for index, bit in enumerate(bits):
                    value[net(bit)] = source((name, pin, index))
                    drivers[net(bit)] = name

    order = topological(drivers, inputs_of)
    evaluate(order, inputs_of, outputs_of, function_of, value)
    return module, cells, drivers, inputs_of, anchors, value


def read_hierarchy(path):
    """RTL files of every module, mapped to the units that instantiate it."""
    with open(path) as text:
        modules = json.load(text)["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"unit_map.py: {path} holds {len(tops)} top modules, expected one")

    def files(name):
        found = set()
        pending = [name]
        while pending:
            module = modules[pending.pop()]
            found |= source_files(module)
            pending.extend(cell["type"] for cell in module["cells"].values() if cell["type"] in modules)
        return found

    file_units = defaultdict(set)
    for path in source_files(modules[tops[0]]):
        file_units[path].add(TOP)
    for name, cell in modules[tops[0]]["cells"].items():
        if cell["type"] in modules:
            unit = unit_of_path(name + ".")
            if unit is None:
                sys.exit(f"unit_map.py: top-level instance {name} names no unit")
            for path in files(cell["type"]):
                file_units[path].add(unit)
    if len(file_units) < 2:
        sys.exit("unit_map.py: the instance tree holds no instances below the top")
    return file_units


# =============================================================================
# Units ahead of ABC
# =============================================================================
# In order of trust: the unit in the cell's own hierarchical name, the one
# unit whose RTL file the src attribute names, an internal hierarchical name
# on the driven net, and the register that a flop's own inverter or enable
# multiplexer serves. Public net names are not used, because a net that
# enters a unit keeps the child's port name while its driver sits outside.
# What is still open takes the unit that most of its labelled neighbours
# carry (fanin and fanout for a gate, fanin only for a register), restricted
# to the units that its src allows.
def label_unmapped(file_units, module, cells, drivers, inputs_of):
    hidden_names = defaultdict(list)
    for name, wire in module["netnames"].items():
        if name.startswith("$"):
            for bit in wire["bits"]:
                if isinstance(bit, int):
                    hidden_names[bit].append(name)

    loads = defaultdict(list)
    for name, inputs in inputs_of.items():
        for net in inputs:
            loads[net].append(name)
    flop_of_net = {}
    for name, cell in cells.items():
        if name not in inputs_of and "D" in cell["connections"]:
            flop_of_net[cell["connections"]["D"][0]] = name

    label = {}
    method = {}
    allowed = {}
    for name, cell in cells.items():
        files = source_files(cell)
        choices = set().union(*(file_units.get(path, set()) for path in files)) if files else None
        allowed[name] = choices
        unit = unit_of_path(name)
        if unit and (choices is None or unit in choices):
            label[name], method[name] = unit, "name"
        elif choices and len(choices) == 1:
            label[name], method[name] = next(iter(choices)), "src"
        elif name in inputs_of:
            output = cell["connections"]["Y"][0]
            for hidden in hidden_names.get(output, ()):
                unit = unit_of_path(hidden)
                if unit and (choices is None or unit in choices):
                    label[name], method[name] = unit, "net"
                    break

    # Flop inverters and enable or reset multiplexers follow their register
    for name, cell in cells.items():
        if name in label or name not in inputs_of:
            continue
        flop = None
        if name.startswith("$auto$dfflibmap"):
            flop = drivers.get(cell["connections"]["A"][0])
        elif name.startswith("$auto$ff.cc"):
            current = name
            for _ in range(8):
                output = cells[current]["connections"]["Y"][0]
                if output in flop_of_net:
                    flop = flop_of_net[output]
                    break
                if len(loads.get(output, ())) != 1:
                    break
                current = loads[output][0]
        if flop in label:
            label[name], method[name] = label[flop], "register"

    neighbours = defaultdict(list)
    for name, cell in cells.items():
        if name in inputs_of:
            inputs = inputs_of[name]
        else:
            directions = cell["port_directions"]
            inputs = [bit for pin, bits in cell["connections"].items() if directions[pin] == "input"
                      for bit in bits if isinstance(bit, int)]
        for net in inputs:
            driver = drivers.get(net)
            if driver is not None:
                neighbours[name].append(driver)
                if driver in inputs_of:
                    neighbours[driver].append(name)
    while True:
        found = {}
        for name in cells:
            if name in label:
                continue
            votes = Counter(label[other] for other in neighbours[name]
                            if other in label and (allowed[name] is None or label[other] in allowed[name]))
            if votes:
                found[name] = majority(votes)
        if not found:
            break
        for name, unit in found.items():
            label[name] = unit
            method[name] = "connectivity" if allowed[name] else "connectivity, no src"
    return label, method


# =============================================================================
# Liberty functions
# =============================================================================
def parse_function(text):
    """Liberty function as a Python expression over the pin names."""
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
            result = f"pins['{token}']"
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


def read_liberty(paths):
    functions = {}
    for path in paths:
        with open(path) as text:
            content = text.read()
        for body in re.split(r"\n\s*cell\s*\(", content)[1:]:
            name = re.match(r"\s*\"?([^\")\s]+)", body).group(1)
            outputs = {}
            for pin in re.split(r"\n\s*pin\s*\(", body)[1:]:
                pin_name = re.match(r"\s*\"?(\w+)", pin).group(1)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]+)\"", pin)
                if function and re.search(r"direction\s*:\s*output", pin):
                    outputs[pin_name] = compile(parse_function(function.group(1)), path, "eval")
            if outputs:
                functions[name] = outputs
    return functions


# =============================================================================
# Mapped netlist
# =============================================================================
def split_connection(text):
    """Nets of one pin connection, least significant bit first."""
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


def read_netlist(path):
    cells = {}
    ports = {}
    module_seen = False
    current = None
    with open(path) as text:
        for line in text:
            if line.startswith("module "):
                if module_seen:
                    sys.exit(f"unit_map.py: {path} holds more than one module")
                module_seen = True
                continue
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if match and current is None:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = (direction, [name])
                else:
                    ports[name] = (direction, [f"{name}[{index}]" for index in range(int(low), int(high) + 1)])
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s+\(\s*$", line)
            if match and current is None:
                current = match.group(2).lstrip("\\")
                cells[current] = (match.group(1), {})
                continue
            if current is not None:
                if re.match(r"\s*\);", line):
                    current = None
                    continue
                match = re.match(r"\s*\.(\w+)\((.*)\),?\s*$", line)
                if not match:
                    sys.exit(f"unit_map.py: {path}: cannot read pin line: {line.strip()}")
                nets = []
                for part in split_connection(match.group(2)):
                    nets.extend(constant_nets(part) or [part.lstrip("\\")])
                cells[current][1][match.group(1)] = nets
                continue
            if re.match(r"\s*assign\s", line):
                sys.exit(f"unit_map.py: {path}: assign statements are not expected: {line.strip()}")
    if not module_seen or not cells:
        sys.exit(f"unit_map.py: {path} holds no module or no cells")
    return ports, cells


# =============================================================================
# Matching
# =============================================================================
def main(arguments):
    if len(arguments) < 5:
        sys.exit("usage: unit_map.py HIERARCHY_JSON UNMAPPED_JSON NETLIST MAP LIBERTY...")
    hierarchy_path, unmapped_path, netlist_path, map_path = arguments[:4]
    file_units = read_hierarchy(hierarchy_path)
    functions = read_liberty(arguments[4:])
    if not functions:
        sys.exit("unit_map.py: no cell functions in the Liberty files")

    module, unmapped, pre_drivers, pre_inputs, anchors, pre_value = read_unmapped(unmapped_path)
    label, method = label_unmapped(file_units, module, unmapped, pre_drivers, pre_inputs)

    # Reference signatures of every generic gate and every anchor output
    by_value = defaultdict(set)
    strong = set()
    for net, driver in pre_drivers.items():
        if driver in label:
            value = pre_value.get(net, 0)
            if value not in (0, MASK):
                by_value[value].add(label[driver])
                if not method[driver].startswith("connectivity"):
                    strong.add(value)

    ports, cells = read_netlist(netlist_path)
    value = {"const0": 0, "const1": MASK}
    for name, (direction, nets) in ports.items():
        if direction == "input":
            for index, net in enumerate(nets):
                value[net] = source(("port", name, index))

    drivers = {}
    inputs_of = {}
    function_of = {}
    outputs_of = {}
    for name, (kind, pins) in cells.items():
        if name in anchors:
            if anchors[name]["type"] != kind:
                sys.exit(f"unit_map.py: {name} is {kind} in the netlist and {anchors[name]['type']} ahead of ABC")
            directions = anchors[name]["port_directions"]
            for pin, nets in pins.items():
                if directions.get(pin) == "output":
                    for index, net in enumerate(nets):
                        value[net] = source((name, pin, index))
                        drivers[net] = name
            continue
        if kind not in functions:
            sys.exit(f"unit_map.py: {kind} ({name}) is neither in the Liberty files nor ahead of ABC")
        outputs = [pin for pin in pins if pin in functions[kind]]
        if len(outputs) != 1:
            sys.exit(f"unit_map.py: {kind} ({name}) drives {len(outputs)} function outputs, expected one")
        output = outputs[0]
        inputs = [pin for pin in pins if pin != output]
        expression = functions[kind][output]
        function_of[name] = (lambda code, names: lambda *values: eval(
            code, {"MASK": MASK, "pins": dict(zip(names, values))}))(expression, inputs)
        inputs_of[name] = [pins[pin][0] for pin in inputs]
        outputs_of[name] = pins[output][0]
        drivers[pins[output][0]] = name

    order = topological(drivers, inputs_of)
    evaluate(order, inputs_of, outputs_of, function_of, value)

    # Anchors carry their unit across unchanged
    result = {}
    how = {}
    missing = [name for name in anchors if name not in cells]
    if missing:
        sys.exit(f"unit_map.py: {len(missing)} flops, clock gates or macros are gone from the netlist, "
                 f"for example {missing[0]}")
    for name in anchors:
        if name in label:
            result[name], how[name] = label[name], method[name]

    # Mapped gates by signature, the true form before the complement
    shared = []
    for name in inputs_of:
        signature = value.get(outputs_of[name], 0)
        if signature in (0, MASK):
            continue
        if signature not in by_value:
            signature ^= MASK
        units = by_value.get(signature)
        if not units:
            continue
        if len(units) == 1:
            result[name] = next(iter(units))
            how[name] = "signature" if signature in strong else "signature, connectivity"
        else:
            shared.append((name, units))

    # Loads of every net
    loads = defaultdict(list)
    for name, (kind, pins) in cells.items():
        if name in inputs_of:
            for net in inputs_of[name]:
                loads[net].append(name)
        else:
            directions = anchors[name]["port_directions"]
            for pin, nets in pins.items():
                if directions.get(pin) != "output":
                    for net in nets:
                        loads[net].append(name)

    # Gates that ABC created lie between gates that it kept. Each island of
    # such gates takes the unit that most of the generic gates between the
    # same kept nets carry ahead of ABC.
    pre_by_value = defaultdict(list)
    for net, driver in pre_drivers.items():
        if driver in pre_inputs:
            pre_by_value[pre_value.get(net, 0)].append(net)
    pre_output_of_net = {}
    for name, (direction, nets) in ports.items():
        if direction == "output":
            for index, net in enumerate(nets):
                bit = module["ports"][name]["bits"][index]
                if isinstance(bit, int):
                    pre_output_of_net.setdefault(net, []).append(bit)

    island_of = {}
    islands = []
    for start in inputs_of:
        if start in result or start in island_of:
            continue
        members = [start]
        island_of[start] = len(islands)
        for name in members:
            neighbours = [drivers.get(net) for net in inputs_of[name]] + loads.get(outputs_of[name], [])
            for other in neighbours:
                if other in inputs_of and other not in result and other not in island_of:
                    island_of[other] = len(islands)
                    members.append(other)
        islands.append(members)

    kept = set()
    for net, driver in drivers.items():
        if driver not in island_of:
            kept.update((value.get(net, 0), value.get(net, 0) ^ MASK))
    for name, (direction, nets) in ports.items():
        if direction == "input":
            kept.update(value[net] for net in nets)
            kept.update(value[net] ^ MASK for net in nets)

    mixed = 0
    for members in islands:
        inside = set(members)
        targets = []
        for name in members:
            output = outputs_of[name]
            targets.extend(pre_output_of_net.get(output, []))
            for load in loads.get(output, []):
                if load in inside:
                    continue
                if load in anchors:
                    for pin, nets in cells[load][1].items():
                        if output in nets:
                            bit = anchors[load]["connections"][pin][nets.index(output)]
                            if isinstance(bit, int):
                                targets.append(bit)
                else:
                    signature = value.get(outputs_of[load], 0)
                    targets.extend(pre_by_value.get(signature, []) + pre_by_value.get(signature ^ MASK, []))
        ends = {pre_drivers[net] for net in targets if pre_drivers.get(net) in pre_inputs}
        region = set()
        pending = [net for end in sorted(ends) for net in pre_inputs[end]]
        while pending and len(region) < 4000:
            net = pending.pop()
            driver = pre_drivers.get(net)
            if driver not in pre_inputs or driver in region or pre_value.get(net, 0) in kept:
                continue
            region.add(driver)
            pending.extend(pre_inputs[driver])
        votes = Counter(label[cell] for cell in (region or ends) if cell in label)
        if not votes:
            continue
        if len(votes) > 1:
            mixed += len(members)
        for name in members:
            result[name], how[name] = majority(votes), "cone" if region else "cone, load"

    # Gates whose function more than one unit computes, and the few islands
    # without a cone, follow the logic that they feed
    options = dict(shared)
    for name in reversed(order):
        if name in result and name not in options:
            continue
        votes = Counter(result[load] for load in loads.get(outputs_of[name], ()) if load in result)
        if name in options:
            votes = Counter({unit: count for unit, count in votes.items() if unit in options[name]}) or \
                Counter({unit: 1 for unit in sorted(options[name])[:1]})
            kind = "signature, shared"
        else:
            kind = "fanout"
        if votes:
            result[name], how[name] = majority(votes), kind
    for name in order:
        if name not in result:
            votes = Counter(result[driver] for driver in (drivers.get(net) for net in inputs_of[name])
                            if driver in result)
            if votes:
                result[name], how[name] = majority(votes), "fanin"

    # =========================================================================
    # Map and summary
    # =========================================================================
    unlabelled = [name for name in cells if name not in result]
    with open(map_path, "w") as output:
        output.write(f"# Generated by flow/lib/unit_map.py from {netlist_path}\n")
        output.write("# instance\tunit\tmethod\n")
        for name in sorted(cells):
            output.write(f"{name}\t{result.get(name, '-')}\t{how.get(name, '-')}\n")

    print(f"unit_map.py: {len(cells)} cells, {len(anchors)} flops, clock gates and macros, "
          f"{len(inputs_of)} logic cells")
    print(f"unit_map.py: ahead of ABC {len(unmapped)} cells, labelled "
          + ", ".join(f"{kind} {count}" for kind, count in Counter(method.values()).most_common())
          + f", open {len(unmapped) - len(label)}")
    print("unit_map.py: netlist labelled "
          + ", ".join(f"{kind} {count}" for kind, count in Counter(how.values()).most_common())
          + f", open {len(unlabelled)}")
    print(f"unit_map.py: {mixed} gates lie in islands whose generic gates span more than one unit, "
          f"and take the majority unit")
    for unit, count in sorted(Counter(result.values()).items()):
        print(f"unit_map.py: {unit:<24} {count:6d}")
    print(f"unit_map.py: wrote {map_path}")


main(sys.argv[1:])
