import re

GDS_METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
GDS_DRAWING, GDS_PIN, GDS_LABEL = 20, 16, 5

# Coordinates are whole nanometres, and a box is (x0, y0, x1, y1)


def nanometres(text):
    return round(float(text) * 1000)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []  # (layer, box)

    def layers(self):
        return sorted({layer for layer, _ in self.shapes})


def read_lef(path):
    """(size, {pin: Pin}, {layer: [box]} of obstructions) of the one macro in the file."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as lef:
        for raw in lef:
            words = raw.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "SIZE":
                size = (nanometres(words[1]), nanometres(words[3]))
            elif key == "PIN":
                pin = pins.setdefault(words[1], Pin(words[1]))
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin.name:
                pin = None
            elif key == "OBS":
                in_obs = True
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif key == "DIRECTION" and pin is not None:
                pin.direction = words[1]
            elif key == "USE" and pin is not None:
                pin.use = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(nanometres(value) for value in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin.shapes.append((layer, box))
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions


def read_def_pins(path):
    """(die box, {pin: Pin}) from the DIEAREA and PINS of a DEF whose units are nanometres."""
    die = None
    pins = {}
    pin = None
    pending = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS") and int(line.split()[3]) != 1000:
                raise ValueError(f"{path}: DEF units are not 1000 a micron")
            if line.startswith("DIEAREA"):
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                start = re.match(r"\s*- (\S+) \+ NET \S+(.*)", line)
                if start:
                    pin = pins.setdefault(start.group(1), Pin(start.group(1)))
                    pending = []
                    line = start.group(2)
                if pin is None:
                    continue
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                if direction:
                    pin.direction = direction.group(1)
                use = re.search(r"\+ USE (\w+)", line)
                if use:
                    pin.use = use.group(1)
                for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    pending.append((layer, tuple(int(value) for value in corners)))
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if placed:
                    x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                    if orient != "N":
                        raise ValueError(f"{path}: pin {pin.name} has orientation {orient}")
                    for layer, (x0, y0, x1, y1) in pending:
                        pin.shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
                    pending = []
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return die, pins


def read_gds_pins(path):
    """(top cell name, boundary box, {layer: [pin box]}, {layer: [(text, x, y)]}, layout, top cell)."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    pin_boxes = {}
    labels = {}
    for name, number in GDS_METALS.items():
        index = layout.find_layer(number, GDS_PIN)
        if index is not None:
            pin_boxes[name] = [tuple_box(shape.bbox()) for shape in top.shapes(index).each() if not shape.is_text()]
        index = layout.find_layer(number, GDS_LABEL)
        if index is not None:
            labels[name] = [(shape.text_string, shape.text.x, shape.text.y) for shape in top.shapes(index).each()
                            if shape.is_text()]
    boundary = tuple_box(top.bbox())
    return top.name, boundary, pin_boxes, labels, layout, top


def tuple_box(box):
    return (box.left, box.bottom, box.right, box.top)


def drawn_over(layout, top, layer, box):
    """True when drawing metal of the layer covers the whole box."""
    import klayout.db as db

    index = layout.find_layer(GDS_METALS[layer], GDS_DRAWING)
    if index is None:
        return False
    target = db.Box(*box)
    metal = db.Region(top.begin_shapes_rec_touching(index, target))
    return (db.Region(target) - metal).is_empty()


def edge_of(box, die):
    """The die edges that the box touches, as a string of n, s, e and w."""
    x0, y0, x1, y1 = box
    die_x0, die_y0, die_x1, die_y1 = die
    edges = ""
    if y1 == die_y1:
        edges += "n"
    if y0 == die_y0:
        edges += "s"
    if x1 == die_x1:
        edges += "e"
    if x0 == die_x0:
        edges += "w"
    return edges


def contains(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def show_box(box):
    return "(" + ", ".join(microns(value) for value in box) + ")"
