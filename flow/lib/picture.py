# =============================================================================
# picture.py
# Drawing and palette encoding for picture.tcl
# =============================================================================
# Usage: picture.py placement PLACEMENT_TXT UNIT_MAP PICTURE_PNG
#        picture.py palette SOURCE_PNG PICTURE_PNG
# Needs KLayout's Python module.

import struct
import sys
import zlib
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# =============================================================================
# Units and colours
# =============================================================================
UNITS = [
    ("u_host_interface",   "host interface",  0x800000),
    ("u_command_decoder",  "command decoder", 0xF58231),
    ("u_counter_unit",     "counter unit",    0xFFE119),
    ("u_list_scheduler",   "list scheduler",  0x3CB44B),
    ("u_payload_table",    "payload table",   0xAAFFC3),
    ("u_lane_crossbar",    "lane crossbar",   0xFF0000),
    ("gen_lane[0].u_lane", "lane 0",          0x4363D8),
    ("gen_lane[1].u_lane", "lane 1",          0x42D4F4),
    ("gen_lane[2].u_lane", "lane 2",          0x469990),
    ("gen_lane[3].u_lane", "lane 3",          0xFABED4),
    ("u_header_queue",     "header queue",    0xF032E6),
    ("u_resend_unit",      "resend unit",     0x9A6324),
    ("gen_rank",           "rank tables",     0xBFEF45),
    ("u_core_reset_sync",  "core reset sync", 0x808000),
    ("top",                "top level",       0x000075),
]
NEUTRAL = 0xD0D0D0
CLOCK   = 0x000000
WIRE    = 0x909090
OUTLINE = 0x404040


def read_units(path):
    units = {}
    known = {key for key, _, _ in UNITS}
    with open(path) as text:
        for line in text:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"picture.py: {path}: cannot read line: {line.strip()}")
            name, unit, _ = fields
            if unit != "-" and unit not in known:
                sys.exit(f"picture.py: {path}: unit {unit} has no colour")
            if unit != "-":
                units[name] = unit
    if not units:
        sys.exit(f"picture.py: {path} maps no instance")
    return units


# =============================================================================
# Placement picture
# =============================================================================
def placement(source, unit_map, target, marks=()):
    die = None
    cells = {}
    macros = {}
    physical = Counter()
    drivers = {}
    loads = {}
    tree = set()
    clock_nets = []
    with open(source) as dump:
        for line in dump:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "die":
                die = db.DBox(*map(float, fields[1:5]))
            elif kind == "cell":
                cells[int(fields[1])] = (db.DBox(*map(float, fields[2:6])), fields[6], fields[7])
            elif kind == "macro":
                macros[int(fields[1])] = (db.DBox(*map(float, fields[2:6])), fields[6])
            elif kind == "physical":
                physical[fields[2]] += 1
            elif kind == "net":
                driver = None if fields[2] == "-" else int(fields[2])
                members = [int(load) for load in fields[3:]]
                if driver is not None:
                    loads.setdefault(driver, []).extend(members)
                    for load in members:
                        drivers.setdefault(load, []).append(driver)
            elif kind == "tree":
                tree.add(int(fields[1]))
            elif kind == "clock":
                start = db.DPoint(float(fields[2]), float(fields[3]))
                points = [(int(fields[index]), db.DPoint(float(fields[index + 1]), float(fields[index + 2])))
                          for index in range(4, len(fields), 3)]
                clock_nets.append((start, points))
    if die is None or not cells or not clock_nets:
        sys.exit(f"picture.py: {source} holds no die, no cells or no clock net")

    # =========================================================================
    # Labels
    # =========================================================================
    # A cell from the synthesized netlist takes its unit from the map. A cell
    # added later takes the unit of the first mapped instances downstream of
    # it, through other added cells, or upstream when its loads are ports.
    units = read_units(unit_map)
    names = {ident: name.replace("\\", "") for ident, (_, _, name) in cells.items()}
    names.update({ident: name.replace("\\", "") for ident, (_, name) in macros.items()})
    label = {ident: units[name] for ident, name in names.items() if name in units}
    mapped = sum(1 for ident in cells if ident in label)

    def trace(start, links):
        seen = {start}
        level = [start]
        while level:
            found = Counter(label[ident] for ident in level if ident in label and ident != start)
            if found:
                return found.most_common(1)[0][0]
            following = []
            for ident in level:
                if ident in label and ident != start:
                    continue
                for other in links.get(ident, ()):
                    if other not in seen and (other in label or other not in tree):
                        seen.add(other)
                        following.append(other)
            level = following
        return None

    added = [ident for ident in cells if ident not in label and ident not in tree]
    downstream = upstream = 0
    traced = {}
    for ident in added:
        unit = trace(ident, loads)
        if unit:
            downstream += 1
        else:
            unit = trace(ident, drivers)
            upstream += unit is not None
        if unit:
            traced[ident] = unit
    label.update(traced)

    # =========================================================================
    # Shapes
    # =========================================================================
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    styles = []

    def layer(colour, fill=True, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, colour, fill, width))
        return top.shapes(index)

    unit_shapes = {key: layer(colour) for key, _, colour in UNITS}
    neutral_shapes = layer(NEUTRAL)
    macro_shapes = layer(OUTLINE, fill=False, width=2)
    die_shapes = layer(OUTLINE, fill=False)
    tree_lines = layer(WIRE)
    clock_shapes = layer(CLOCK)
    mark_shapes = layer(CLOCK, fill=False, width=2)
    text_shapes = layer(CLOCK)

    # Clock tree cells are drawn 0.3 um larger, to stand out at this scale.
    # Clock gates from the RTL keep their unit. The crossbar cells are spread
    # between the lanes that they feed, and are drawn 0.2 um larger so that
    # they still show.
    counts = Counter()
    for ident, (box, master, name) in cells.items():
        if ident in tree and ident not in label:
            clock_shapes.insert(box.enlarged(0.3, 0.3))
            counts["clock"] += 1
        elif ident in label:
            grow = 0.2 if label[ident] == "u_lane_crossbar" else 0.0
            unit_shapes[label[ident]].insert(box.enlarged(grow, grow))
            counts[label[ident]] += 1
        else:
            neutral_shapes.insert(box)
            counts["open"] += 1
    for box, _ in macros.values():
        macro_shapes.insert(box)
    die_shapes.insert(die)

    # Cells of an ECO, found by name prefix, are ringed so that single cells
    # show at this scale
    marked = [box for box, _, name in cells.values() if name.replace("\\", "").startswith(tuple(marks))]
    for box in marked:
        mark_shapes.insert(db.DPolygon.ellipse(box.enlarged(1.5, 1.5), 16))

    # Flight lines from each driver to the tree cells that it drives. Lines to
    # the registers and macros are left out, because their thousands of lines
    # would hide the units.
    for start, points in clock_nets:
        for ident, point in points:
            if ident in tree:
                tree_lines.insert(db.DPath([start, point], 0.0))

    total = len(cells) + len(macros) + sum(physical.values())
    drawn = sum(counts.values())

    # =========================================================================
    # Legend
    # =========================================================================
    step = die.height() / 27.0
    swatch = step * 0.6
    left = die.right + step
    row = die.top - step

    def entry(text, box=None, shapes=None):
        nonlocal row
        if shapes is not None:
            shapes.insert(box)
        text_shapes.insert(db.DText(text, db.DTrans(db.DVector(left + (1.6 * swatch if shapes is not None else 0), row))))
        row -= step

    def sample():
        return db.DBox(left, row, left + swatch, row + swatch)

    entry(f"placed instances ({total})")
    for key, text, _ in UNITS:
        entry(f"{text} ({counts[key]})", sample(), unit_shapes[key])
    if counts["open"]:
        entry(f"no unit found ({counts['open']})", sample(), neutral_shapes)
    entry(f"clock tree cells ({counts['clock']})", sample(), clock_shapes)
    middle = row + swatch / 2
    entry("clock nets to tree cells", db.DPath([db.DPoint(left, middle), db.DPoint(left + swatch, middle)], 0.0),
          tree_lines)
    entry(f"macros ({len(macros)})", sample(), macro_shapes)
    if marks:
        entry(f"ECO cells, ringed ({len(marked)})", sample(), mark_shapes)
    for kind, count in sorted(physical.items()):
        entry(f"{kind.lower().replace('core_', '')} cells ({count}), not drawn")
    row -= step / 2
    entry("Units come from synthesis.")
    entry(f"Cells added later ({len(traced)})")
    entry("take the unit that they drive.")

    # =========================================================================
    # Image
    # =========================================================================
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, colour, fill, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    area = db.DBox(die.left - step, die.bottom - step, die.right + 18 * step, die.top + step)
    width = 800
    height = round(width * area.height() / area.width())
    view.save_image_with_options(target, width, height, 0, 1, 0, area, False)

    # Every placed instance is counted exactly once
    if drawn + len(macros) + sum(physical.values()) != total:
        sys.exit("picture.py: the legend counts do not add up to the placed instances")
    print(f"picture.py: {len(cells)} cells, unit from the map {mapped}, traced downstream {downstream}, "
          f"upstream {upstream}, none {counts['open']}")
    for key, text, _ in UNITS:
        print(f"picture.py: {text:<22} {counts[key]:6d}")
    print(f"picture.py: {'no unit found':<22} {counts['open']:6d}")
    print(f"picture.py: {'clock tree cells':<22} {counts['clock']:6d}")
    print(f"picture.py: {'macros':<22} {len(macros):6d}")
    for kind, count in sorted(physical.items()):
        print(f"picture.py: {kind.lower().replace('_', ' '):<22} {count:6d} (not drawn)")
    print(f"picture.py: {'placed instances':<22} {total:6d}")
    if marks:
        print(f"picture.py: {'ECO cells, ringed':<22} {len(marked):6d} ({', '.join(marks)})")
    print(f"picture.py: wrote {target}, {width} x {height} px")


# =============================================================================
# Palette encoding
# =============================================================================
# Every colour is rounded to a 6 x 7 x 6 cube and written as an indexed PNG
def palette(source, target):
    image = lay.PixelBuffer.read_png(source)
    width, height = image.width(), image.height()

    def level(value, steps):
        return (value * (steps - 1) + 127) // 255

    colours = bytearray()
    for red in range(6):
        for green in range(7):
            for blue in range(6):
                colours += bytes((red * 255 // 5, green * 255 // 6, blue * 255 // 5))

    indices = {}
    rows = bytearray()
    for y in range(height):
        rows.append(0)
        for x in range(width):
            colour = image.pixel(x, y) & 0xFFFFFF
            index = indices.get(colour)
            if index is None:
                index = (level(colour >> 16 & 255, 6) * 7 + level(colour >> 8 & 255, 7)) * 6 \
                    + level(colour & 255, 6)
                indices[colour] = index
            rows.append(index)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(target, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        picture.write(chunk(b"PLTE", bytes(colours)))
        picture.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        picture.write(chunk(b"IEND", b""))
    print(f"picture.py: wrote {target}, {width} x {height} px, rounded from {len(indices)} colours")


# =============================================================================
# Command
# =============================================================================
if len(sys.argv) == 5 and sys.argv[1] == "placement":
    placement(sys.argv[2], sys.argv[3], sys.argv[4])
elif len(sys.argv) == 6 and sys.argv[1] == "placement":
    placement(sys.argv[2], sys.argv[3], sys.argv[4], tuple(sys.argv[5].split(",")))
elif len(sys.argv) == 4 and sys.argv[1] == "palette":
    palette(sys.argv[2], sys.argv[3])
else:
    sys.exit("usage: picture.py placement PLACEMENT_TXT UNIT_MAP PICTURE_PNG | palette SOURCE_PNG PICTURE_PNG")
