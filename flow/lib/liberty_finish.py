# =============================================================================
# liberty_finish.py
# Late and early timing models of the block
# =============================================================================
# python3 flow/lib/liberty_finish.py LATE_ARCS EARLY_ARCS OUTPUTS LATE EARLY
# LATE_ARCS and EARLY_ARCS are models written on the late and on the early
# delays. Each clock-to-output table is moved so that at the port load, with
# the pin's own capacitance that the top adds to it, it gives the block's own
# delay from OUTPUTS, late in the one and early in the other, and keeps its
# slope. LATE is the late model, for setup, and EARLY
# the late model with every output pin taken from the early one, for hold,
# since a model cell has only one clock-to-output arc a pin. Exit 1 on
# anything that does not match.

import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
LIBRARY = re.compile(r"^library \((\S+)\) \{$")
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')


def fail(message):
    print(f"liberty_finish: {message}", file=sys.stderr)
    sys.exit(1)


def output_pins(lines):
    """Name -> (first line, line after the block) of every output pin"""
    found = {}
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if not match:
            index += 1
            continue
        depth = 0
        end = index
        while True:
            depth += lines[end].count("{") - lines[end].count("}")
            end += 1
            if depth == 0:
                break
            if end == len(lines):
                fail(f"pin {match.group(1)} has no end")
        if any(re.match(r"^\s*direction : output;", line) for line in lines[index:end]):
            found[match.group(1)] = (index, end)
        index = end
    return found


def at_load(index, values, load):
    """The table's value at load, by linear interpolation or extrapolation"""
    upper = next((position for position, axis in enumerate(index) if axis >= load), len(index) - 1)
    upper = max(upper, 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (load - low) / (high - low)


def shifted(block, rise, fall, load):
    """The pin block with its clock-to-output delays moved to rise and fall at load"""
    result = []
    target = None
    index = None
    arcs = 0
    moves = []
    pin_load = None
    for line in block:
        stripped = line.strip()
        match = re.match(r"^capacitance : ([0-9.]+);$", stripped)
        if match and pin_load is None:
            pin_load = float(match.group(1))
        if stripped.startswith("timing_type"):
            if "rising_edge" not in stripped:
                fail(f"output arc of type {stripped}")
            arcs += 1
        if stripped.startswith("cell_rise("):
            target = rise
        elif stripped.startswith("cell_fall("):
            target = fall
        elif stripped.startswith(("rise_transition(", "fall_transition(")):
            target = None
        match = INDEX.match(line)
        if match:
            index = [float(value) for value in match.group(1).split(",")]
        match = VALUES.match(line)
        if match and target is not None:
            values = [float(value) for value in match.group(2).split(",")]
            if index is None or len(index) != len(values) or len(values) < 2:
                fail("a clock-to-output table without its load index")
            if pin_load is None:
                fail("an output pin without its capacitance")
            move = target - at_load(index, values, load + pin_load)
            moves.append(move)
            line = match.group(1) + ",".join(f"{value + move:.5f}" for value in values) + match.group(3)
            target = None
        result.append(line)
    return result, arcs, moves


def main(arguments):
    if len(arguments) != 5:
        fail("usage: liberty_finish.py LATE_ARCS EARLY_ARCS OUTPUTS LATE EARLY")
    late = Path(arguments[0]).read_text().splitlines()
    early = Path(arguments[1]).read_text().splitlines()
    shifts = {}
    load = None
    for line in Path(arguments[2]).read_text().splitlines():
        match = re.search(r"at ([0-9.]+) fF$", line)
        if line.startswith("#") and match:
            load = float(match.group(1))
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{arguments[2]}: unreadable line: {line}")
        shifts[fields[0]] = [float(value) for value in fields[1:]]

    late_pins = output_pins(late)
    early_pins = output_pins(early)
    if not late_pins:
        fail(f"{arguments[0]} has no output pin")
    if late_pins.keys() != early_pins.keys():
        fail("the two models have different output pins")
    if load is None:
        fail(f"{arguments[2]} gives no port load")

    match = LIBRARY.match(late[0])
    if not match:
        fail(f"{arguments[0]} does not start with its library line")
    name = match.group(1)
    late_model = [late[0]]
    early_model = [f"library ({name}_early) {{"]
    position = 1
    arcs = 0
    moves = []
    for pin, (start, end) in sorted(late_pins.items(), key=lambda item: item[1][0]):
        between = late[position:start]
        first, last = early_pins[pin]
        if pin in shifts:
            late_rise, late_fall, early_rise, early_fall = shifts[pin]
            late_block, count, late_moves = shifted(late[start:end], late_rise, late_fall, load)
            early_block, _, early_moves = shifted(early[first:last], early_rise, early_fall, load)
            moves.extend(late_moves + early_moves)
        else:
            late_block, count, _ = shifted(late[start:end], 0.0, 0.0, load)
            early_block = early[first:last]
            if count:
                fail(f"no delay of the block's own is given for {pin}")
        late_model.extend(between + late_block)
        early_model.extend(between + early_block)
        arcs += count
        position = end
    if arcs != len(shifts):
        fail(f"{len(shifts)} outputs have delays of the block's own, and {arcs} have arcs")
    late_model.extend(late[position:])
    early_model.extend(late[position:])

    Path(arguments[3]).write_text("\n".join(late_model) + "\n")
    Path(arguments[4]).write_text("\n".join(early_model) + "\n")
    print(f"liberty_finish: {len(late_pins)} output pins, {arcs} clock-to-output arcs set at {load} fF,"
          f" moved by {min(moves):+.1f} to {max(moves):+.1f} ps")


if __name__ == "__main__":
    main(sys.argv[1:])
