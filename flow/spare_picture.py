import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

BASE_LAYERS = ["die", "channel", "macro", "cell", "spare", "mark"]
BASE_STYLES = {"die": (0x000000, 0xffffff, 1, 1), "channel": (0x6080c0, 0x6080c0, 5, 1),
               "macro": (0x303030, 0x606060, 0, 1), "cell": (0xb8b8b8, 0xc8c8c8, 0, 1),
               "spare": (0xe00000, 0xe00000, 0, 1), "mark": (0xa00000, 0xe00000, 0, 1)}


# CELL SIZES
def cell_sizes(lefs):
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
    return sizes


# LAYOUT
# Die, channels, macros, cells and spares from the DEF. Lines of the sections in 'more' go to
# 'take'; without them the reading stops at the special nets.
class Picture:
    def __init__(self, def_path, lefs, names, more=(), take=None):
        sizes = cell_sizes(lefs)
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("ferrite_mvt")
        self.names = names
        self.layers = {name: self.layout.layer(number, 0) for number, name in enumerate(names)}
        self.units = 1000.0
        self.groups = {}
        self.spares = {}
        section = None
        for line in open(def_path):
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                x0, y0, x1, y1 = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                self.insert("die", db.Box(x0, y0, x1, y1))
            elif line.startswith(("COMPONENTS", "BLOCKAGES") + tuple(more)):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif line.startswith("SPECIALNETS") and not more:
                break
            elif section == "BLOCKAGES":
                # Soft placement blockages are the channels between macro pairs
                if "SOFT" in line:
                    x0, y0, x1, y1 = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                    self.insert("channel", db.Box(x0, y0, x1, y1))
            elif section == "COMPONENTS":
                self.component(line, sizes)
            elif section in more:
                take(section, line)
        if not self.groups:
            sys.exit(f"picture: no spare cells in {def_path}")

    def insert(self, layer, shape):
        self.top.shapes(self.layers[layer]).insert(shape)

    def component(self, line, sizes):
        found = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
        if not found:
            return
        name, master, x, y, orient = found.groups()
        if master not in sizes or re.search(r"__(fill|decap|tapvpwrvgnd)_", master):
            return
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x), int(y)
        box = db.Box(x, y, x + round(width * self.units), y + round(height * self.units))
        spare = re.match(r"spare_(\d+)_[a-z0-9]+_\d+$", name)
        if spare:
            self.insert("spare", box)
            group = int(spare.group(1))
            self.groups[group] = self.groups.get(group, db.Box()) + box
            self.spares[name] = box
        else:
            self.insert("macro" if width > 100 else "cell", box)

    # GROUP MARKS
    # A ring 44 um across around each group, about 22 pixels at this width, since a group's own
    # cells are a few pixels
    def mark_groups(self):
        def circle(centre, radius):
            return [db.Point(centre.x + round(radius * self.units * math.cos(step * math.pi / 24)),
                             centre.y + round(radius * self.units * math.sin(step * math.pi / 24)))
                    for step in range(48)]

        for box in self.groups.values():
            ring = db.Polygon(circle(box.center(), 22.0))
            ring.insert_hole(circle(box.center(), 15.0))
            self.insert("mark", ring)

    # PICTURE
    def save(self, path, styles):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for name in self.names:
            frame, fill, dither, width = styles[name]
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(self.layers[name]).layer}/0@1"
            properties.frame_color = frame
            properties.fill_color = fill
            properties.dither_pattern = dither
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_fit()
        view.save_image(path, 1600, 820)


# Cells in grey, macros dark, channels hatched, spare cells and their rings in red
if __name__ == "__main__":
    def_path, picture, lefs = sys.argv[1], sys.argv[2], sys.argv[3].split()
    drawing = Picture(def_path, lefs, BASE_LAYERS)
    drawing.mark_groups()
    drawing.save(picture, BASE_STYLES)
    print(f"picture: {len(drawing.groups)} spare groups marked on {def_path}, written to {picture}")
