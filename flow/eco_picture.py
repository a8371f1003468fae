import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, picture, lefs, fix_path = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4]


def plain(name):
    return name.replace("\\", "")


# METAL FIX
# The spares that the fix takes and every net that it connects or cuts, tie nets included
used = set()
nets = set()
for number, line in enumerate(open(fix_path), 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "spare" and len(fields) == 5:
        used.add(fields[1])
    elif fields[0] == "connect" and len(fields) == 5:
        nets.update(plain(net) for net in fields[3:5] if net != "-")
    else:
        sys.exit(f"picture: line {number} of {fix_path} not understood")
if not used or not nets:
    sys.exit(f"picture: {fix_path} names no spare or no net")

# CELL SIZES
sizes = {}
for lef in lefs:
    master = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ferrite_mvt")
names = ["die", "channel", "macro", "cell", "spare", "mark", "wire", "used"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names)}
units = 1000.0
section = None
groups = {}
placed = set()
wire_nets = {}
statement = None
for line in open(def_path):
    if statement is not None:
        statement.append(line)
        if line.rstrip().endswith(";"):
            wire_nets[statement[0]] = " ".join(statement[1:])
            statement = None
        continue
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        x0, y0, x1, y1 = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
        top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))
    elif line.startswith(("COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS", "FILLS")):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "BLOCKAGES":
        if "SOFT" in line:
            x0, y0, x1, y1 = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            top.shapes(layers["channel"]).insert(db.Box(x0, y0, x1, y1))
    elif section == "COMPONENTS":
        found = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes or re.search(r"__(fill|decap|tapvpwrvgnd)_", master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x), int(y)
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        spare = re.match(r"spare_(\d+)_[a-z0-9]+_\d+$", name)
        if spare:
            top.shapes(layers["spare"]).insert(box)
            group = int(spare.group(1))
            groups[group] = groups.get(group, db.Box()) + box
            if name in used:
                placed.add(name)
                centre = box.center()
                half = round(5.0 * units)
                top.shapes(layers["used"]).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        else:
            top.shapes(layers["macro" if width > 100 else "cell"]).insert(box)
    elif section == "NETS":
        found = re.match(r"\s*- (\S+)", line)
        if found and plain(found.group(1)) in nets:
            statement = [plain(found.group(1)), line]
            if line.rstrip().endswith(";"):
                wire_nets[statement[0]] = line
                statement = None

missing = sorted(used - placed) + sorted(nets - set(wire_nets))
if not groups:
    sys.exit(f"picture: no spare cells in {def_path}")
if missing:
    sys.exit(f"picture: {len(missing)} spares or nets of the fix not in {def_path} ({' '.join(missing[:5])})")

# NEW WIRES
# Every routed segment of the changed nets, drawn 5 um wide so that a wire of a fraction of a
# micron still shows at about 2 um a pixel; vias and pin patches are left out
wire_width = round(5.0 * units)
segments = 0
for name, text in wire_nets.items():
    routing = re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b", text, maxsplit=1)
    if len(routing) < 2:
        continue
    for piece in re.split(r"\bNEW\b", routing[1]):
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece.split("RECT")[0]):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        if len(points) < 2:
            continue
        path = db.Path([db.Point(x, y) for x, y in points], wire_width, wire_width // 2, wire_width // 2)
        top.shapes(layers["wire"]).insert(path)
        segments += 1
if not segments:
    sys.exit(f"picture: no routed wire of the changed nets in {def_path}")

# GROUP MARKS
def circle(centre, radius):
    return [db.Point(centre.x + round(radius * units * math.cos(step * math.pi / 24)),
                     centre.y + round(radius * units * math.sin(step * math.pi / 24))) for step in range(48)]

for box in groups.values():
    ring = db.Polygon(circle(box.center(), 22.0))
    ring.insert_hole(circle(box.center(), 15.0))
    top.shapes(layers["mark"]).insert(ring)

# PICTURE
# Cells in grey, macros dark, channels hatched, spare groups ringed in red, the changed nets in
# magenta and the spares in use as blue squares 10 um across on top, since their own wires end on them
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
styles = {"die": (0x000000, 0xffffff, 1, 1), "channel": (0x6080c0, 0x6080c0, 5, 1),
          "macro": (0x303030, 0x606060, 0, 1), "cell": (0xb8b8b8, 0xc8c8c8, 0, 1),
          "spare": (0xe00000, 0xe00000, 0, 1), "mark": (0xa00000, 0xe00000, 0, 1),
          "used": (0x0020c0, 0x0040ff, 0, 1), "wire": (0xff00ff, 0xff00ff, 0, 1)}
view.clear_layers()
for name in names:
    frame, fill, dither, width = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 820)
print(f"picture: {len(groups)} spare groups, {len(placed)} spares in use and {segments} wire segments of "
      f"{len(wire_nets)} changed nets drawn from {def_path}, written to {picture}")
