import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, picture, lefs = sys.argv[1], sys.argv[2], sys.argv[3].split()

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
names = ["die", "channel", "macro", "cell", "spare", "mark"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names)}
units = 1000.0
section = None
groups = {}
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        x0, y0, x1, y1 = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
        top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))
    elif line.startswith(("COMPONENTS", "BLOCKAGES")):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif line.startswith("SPECIALNETS"):
        break
    elif section == "BLOCKAGES":
        # Soft placement blockages are the channels between macro pairs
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
        else:
            top.shapes(layers["macro" if width > 100 else "cell"]).insert(box)

if not groups:
    sys.exit(f"picture: no spare cells in {def_path}")

# GROUP MARKS
# A ring 44 um across around each group, about 22 pixels at this width, since a group's own cells
# are a few pixels
def circle(centre, radius):
    return [db.Point(centre.x + round(radius * units * math.cos(step * math.pi / 24)),
                     centre.y + round(radius * units * math.sin(step * math.pi / 24))) for step in range(48)]

for box in groups.values():
    ring = db.Polygon(circle(box.center(), 22.0))
    ring.insert_hole(circle(box.center(), 15.0))
    top.shapes(layers["mark"]).insert(ring)

# PICTURE
# Cells in grey, macros dark, channels hatched, spare cells and their rings in red
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
styles = {"die": (0x000000, 0xffffff, 1, 1), "channel": (0x6080c0, 0x6080c0, 5, 1),
          "macro": (0x303030, 0x606060, 0, 1), "cell": (0xb8b8b8, 0xc8c8c8, 0, 1),
          "spare": (0xe00000, 0xe00000, 0, 1), "mark": (0xa00000, 0xe00000, 0, 1)}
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
print(f"picture: {len(groups)} spare groups marked on {def_path}, written to {picture}")
