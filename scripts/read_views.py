# =============================================================================
# read_views.py
# GDS reading and the port-timing comparison
# =============================================================================
# python3 scripts/read_views.py gds GDS LAYER_PROPERTIES WIDTH HEIGHT
# python3 scripts/read_views.py compare OUT CORNER...
# python3 scripts/read_views.py unannotated OUT CORNER...
# The gds step needs the klayout module. Exit 1 on a mismatch, 2 when
# an input cannot be read.

import re
import sys
from pathlib import Path


def fail(message, status=2):
    print(f"FAIL  {message}")
    sys.exit(status)


# =============================================================================
# GDS
# =============================================================================
def layer_names(properties):
    names = {}
    text = Path(properties).read_text()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@", text):
        names[source] = " ".join(name.split("/", 1)[-1].split()[1:])
    return names


def read_gds(path, properties, width, height):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells: {', '.join(c.name for c in tops)}")
    top = tops[0]
    box = top.dbbox()
    print(f"top cell  {top.name}")
    print(f"database  {layout.dbu * 1000:.3f} nm per unit")
    print(f"box       ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um,"
          f" {box.width():.3f} x {box.height():.3f} um")

    names = layer_names(properties)
    used = [info for info in layout.layer_infos()
            if not top.dbbox_per_layer(layout.layer(info)).empty()]
    print(f"layers    {len(used)}")
    for info in sorted(used, key=lambda info: (info.layer, info.datatype)):
        source = f"{info.layer}/{info.datatype}"
        print(f"  {source:<8} {names.get(source, 'not in the layer properties')}")

    # Cells placed under the top that hold no shapes, such as abstracts
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.bbox().empty())
    print(f"empty cells {len(empty)}{': ' + ', '.join(empty) if empty else ''}")

    tolerance = layout.dbu / 2
    matches = (abs(box.left) <= tolerance and abs(box.bottom) <= tolerance
               and abs(box.width() - width) <= tolerance and abs(box.height() - height) <= tolerance)
    if not matches:
        fail(f"GDS box {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})"
             f" differs from the LEF size {width:.3f} x {height:.3f} um at the origin", 1)
    print(f"PASS  GDS box matches the LEF size {width:.3f} x {height:.3f} um")


# =============================================================================
# Comparison
# =============================================================================
def readings(path):
    table = {}
    if not path.is_file():
        fail(f"cannot read {path}")
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}: unreadable line: {line}")
        group, direction, setup, hold = fields
        table[(group, direction)] = {"setup": setup, "hold": hold}
    if not table:
        fail(f"{path} is empty")
    return table


def difference(model, own):
    if model == "none" or own == "none":
        return "--"
    return f"{float(model) - float(own):+.1f}"


# The most that the model may be optimistic against the block's own timing, ps
BOUND = 5.0


def compare(out, corners):
    out = Path(out)
    mismatched = 0
    optimistic = []
    for corner in corners:
        model = readings(out / f"liberty_{corner}.txt")
        own = readings(out / f"block_{corner}.txt")
        if model.keys() != own.keys():
            fail(f"{corner}: the two sessions read different port groups")
        print(f"Corner {corner}, worst slack per port group in ps. The model is the Liberty under the top,"
              f" own is the netlist with its SPEF.")
        print(f"  {'group':<16} {'dir':<4} {'setup model':>11} {'own':>8} {'diff':>7}"
              f"   {'hold model':>10} {'own':>8} {'diff':>7}")
        for (group, direction), figures in model.items():
            theirs = own[(group, direction)]
            for check in ("setup", "hold"):
                if (figures[check] == "none") != (theirs[check] == "none"):
                    mismatched += 1
                elif figures[check] != "none" and float(figures[check]) - float(theirs[check]) > BOUND:
                    optimistic.append(f"{corner} {group} {direction} {check}"
                                      f" {difference(figures[check], theirs[check])} ps")
            print(f"  {group:<16} {direction:<4} {figures['setup']:>11} {theirs['setup']:>8}"
                  f" {difference(figures['setup'], theirs['setup']):>7}"
                  f"   {figures['hold']:>10} {theirs['hold']:>8}"
                  f" {difference(figures['hold'], theirs['hold']):>7}")
        print()
    if mismatched:
        fail(f"{mismatched} readings have a path in one session and none in the other", 1)
    if optimistic:
        fail(f"the model is optimistic by more than {BOUND:.1f} ps in {len(optimistic)} readings: "
             + ", ".join(optimistic), 1)
    print(f"PASS  the model is nowhere optimistic by more than {BOUND:.1f} ps")


# =============================================================================
# Drivers without parasitics and cells without timing
# =============================================================================
# Named kinds: a driver whose net has no load, and a fill, decap or tap cell
# that has no connection
PHYSICAL = {"FILLER": "fill", "DECAP": "decap", "TAPCELL": "tap"}


def unannotated(out, corners):
    out = Path(out)
    unnamed = []
    for corner in corners:
        path = out / f"block_{corner}_unannotated.txt"
        if not path.is_file():
            fail(f"cannot read {path}")
        declared = None
        partial = None
        drivers = {}
        cells = {}
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[0] == "unannotated":
                declared = int(fields[1])
            elif len(fields) == 2 and fields[0] == "partially_unannotated":
                partial = int(fields[1])
            elif len(fields) == 4 and fields[0] == "driver":
                _, load, what, name = fields
                if load != "no_load":
                    unnamed.append(f"{corner} driver {name} has loads and no parasitics")
                kind = "input port with no load" if what == "port" else f"{what} output with no load"
                drivers.setdefault(kind, []).append(name)
            elif len(fields) == 4 and fields[0] == "no_liberty":
                _, connection, master, name = fields
                kind = next((word for prefix, word in PHYSICAL.items() if master.startswith(prefix)), None)
                if connection != "unconnected" or kind is None:
                    unnamed.append(f"{corner} {master} {name} has no Liberty view and is no unconnected fill, decap or tap")
                    kind = "other"
                cells.setdefault((kind, master), 0)
                cells[(kind, master)] += 1
            else:
                fail(f"{path}: unreadable line: {line}")
        if declared is None or partial is None:
            fail(f"{path} lacks the timer's counts")
        listed = sum(len(names) for names in drivers.values())
        if listed != declared:
            fail(f"{path}: {declared} unannotated drivers counted, {listed} listed")
        if partial:
            unnamed.append(f"{corner} {partial} drivers are partly without parasitics")

        print(f"Corner {corner}, drivers without parasitics in the SPEF, by kind")
        for kind, names in sorted(drivers.items()):
            shown = ", ".join(sorted(names)[:4]) + (", ..." if len(names) > 4 else "")
            print(f"  {len(names):6d}  {kind:<40} {shown}")
        print(f"  {listed:6d}  in all")
        print(f"Corner {corner}, instances without a Liberty view, by kind and cell")
        for (kind, master), count in sorted(cells.items()):
            print(f"  {count:6d}  {kind:<6} {master}")
        print(f"  {sum(cells.values()):6d}  in all")
        print()
    if unnamed:
        for line in unnamed[:20]:
            print(f"  {line}")
        fail(f"{len(unnamed)} drivers or cells are of no named kind", 1)
    print("PASS  every driver without parasitics has no load, and every cell without timing is unconnected fill, decap or tap")


def main(arguments):
    if len(arguments) == 5 and arguments[0] == "gds":
        read_gds(arguments[1], arguments[2], float(arguments[3]), float(arguments[4]))
    elif len(arguments) >= 3 and arguments[0] == "compare":
        compare(arguments[1], arguments[2:])
    elif len(arguments) >= 3 and arguments[0] == "unannotated":
        unannotated(arguments[1], arguments[2:])
    else:
        fail("usage: read_views.py gds GDS LAYER_PROPERTIES WIDTH HEIGHT | compare OUT CORNER... | unannotated OUT CORNER...")


if __name__ == "__main__":
    main(sys.argv[1:])
