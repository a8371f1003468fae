import re
import sys

import klayout.db as db

from spare_picture import BASE_LAYERS, BASE_STYLES, Picture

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

# LAYOUT
# The statements of the changed nets are gathered from the NETS section as the DEF is read
wire_nets = {}
statement = []


def take_net(section, line):
    global statement
    if not statement:
        found = re.match(r"\s*- (\S+)", line)
        if not (found and plain(found.group(1)) in nets):
            return
        statement = [plain(found.group(1))]
    statement.append(line)
    if line.rstrip().endswith(";"):
        wire_nets[statement[0]] = " ".join(statement[1:])
        statement = []


drawing = Picture(def_path, lefs, BASE_LAYERS + ["wire", "used"], ("NETS",), take_net)
placed = used & set(drawing.spares)
missing = sorted(used - placed) + sorted(nets - set(wire_nets))
if missing:
    sys.exit(f"picture: {len(missing)} spares or nets of the fix not in {def_path} ({' '.join(missing[:5])})")

# USED SPARES
# Blue squares 10 um across on top, since their own wires end on them
half = round(5.0 * drawing.units)
for name in sorted(placed):
    centre = drawing.spares[name].center()
    drawing.insert("used", db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

# NEW WIRES
# Every routed segment of the changed nets, drawn 5 um wide so that a wire of a fraction of a
# micron still shows at about 2 um a pixel; vias and pin patches are left out
wire_width = round(5.0 * drawing.units)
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
        drawing.insert("wire", path)
        segments += 1
if not segments:
    sys.exit(f"picture: no routed wire of the changed nets in {def_path}")

# PICTURE
# As the spare picture, with the changed nets in magenta and the spares in use in blue
drawing.mark_groups()
drawing.save(picture, {**BASE_STYLES, "used": (0x0020c0, 0x0040ff, 0, 1), "wire": (0xff00ff, 0xff00ff, 0, 1)})
print(f"picture: {len(drawing.groups)} spare groups, {len(placed)} spares in use and {segments} wire segments of "
      f"{len(wire_nets)} changed nets drawn from {def_path}, written to {picture}")
