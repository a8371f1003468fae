import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, picture, lefs = sys.argv[1], sys.argv[2], sys.argv[3].split()
cell_lists = sys.argv[4:]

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

# ECO CELLS
added = set()
for path in cell_lists:
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "added":
            added.add(fields[1].strip("{}").replace("\\", ""))

# PLACEMENT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ferrite_mvt")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "cell", "eco", "mark"])}
units = 1000.0
in_components = False
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        x0, y0, x1, y1 = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
        top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        found = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if "__fill_" in master or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x), int(y)
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        kind = "macro" if width > 100 else ("eco" if name.replace("\\", "") in added else "cell")
        top.shapes(layers[kind]).insert(box)
        if kind == "eco":
            center = box.center()
            top.shapes(layers["mark"]).insert(db.Box(center.x - 9000, center.y - 9000, center.x + 9000, center.y + 9000))

# PICTURE
# Cells in grey, macros dark, the cells that the ECO added in red with a mark 18 um across
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
colors = {"die": (0x000000, 0xffffff, 1), "macro": (0x404040, 0x707070, 0), "cell": (0xc8c8c8, 0xd8d8d8, 0),
          "eco": (0xd00000, 0xd00000, 0), "mark": (0xd00000, 0xff4040, 1)}
view.clear_layers()
for name, (frame, fill, dither) in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = 2 if name == "mark" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 810)
print(f"picture: {len(added)} cells added by the ECO, drawn from {def_path}")
