import os
import re
import sys

import klayout.db as db

def_path, gds_path, lyt_path = sys.argv[1:4]
lef_files = sys.argv[4].split()
cell_gds_files = sys.argv[5].split()

# READER
# Cells are taken from their GDS, never drawn from their LEF outlines
technology = db.Technology()
technology.load(lyt_path)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
macro_layouts = []
for path in cell_gds_files:
    layout = db.Layout()
    layout.read(path)
    macro_layouts.append(layout)
lefdef.macro_layouts = macro_layouts
options.lefdef_config = lefdef

# MERGE
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    sys.exit("merge: no layout for " + ", ".join(sorted(missing)[:10]))

# Port shapes are copied from the pin datatype to the drawing one, so that wires of the
# level above meet them in metal
for metal in range(67, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    top.shapes(layout.layer(metal, 20)).insert(top.shapes(pin))

# Metal fill goes on the kit's fill layers, which the technology file does not map
fill_layers = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28), "met5": (59, 28)}
fill_shapes = {name: top.shapes(layout.layer(*number)) for name, number in fill_layers.items()}
fill_pattern = re.compile(r"- LAYER (\w+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
fill_count = 0
with open(def_path) as def_file:
    in_fills = False
    for line in def_file:
        if line.startswith("FILLS "):
            in_fills = True
        elif line.startswith("END FILLS"):
            break
        elif in_fills:
            match = fill_pattern.search(line)
            if match and match.group(1) in fill_shapes:
                x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
                fill_shapes[match.group(1)].insert(db.Box(x0, y0, x1, y1))
                fill_count += 1

layout.write(gds_path)
print("merge: %s, %d cells, %d fill shapes, top %s" % (gds_path, layout.cells(), fill_count, top.name))
