#!/usr/bin/env python3
import argparse
import re
import sys


def shift_rect(line, dx, dy):
    words = line.split()
    x0, y0, x1, y1 = (float(value) for value in words[1:5])
    indent = line[:len(line) - len(line.lstrip())]
    return f"{indent}RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;\n"


def lef_pin(source, target, pin, dx, dy):
    """Moves every shape of one pin."""
    moved = 0
    current = None
    with open(source) as lef, open(target, "w") as out:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                current = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == current:
                current = None
            elif current == pin and words[:1] == ["RECT"]:
                line = shift_rect(line, dx, dy)
                moved += 1
            out.write(line)
    if not moved:
        sys.exit(f"break_view: no shape of {pin} in {source}")
    print(f"break_view: moved {moved} shapes of {pin} by ({dx}, {dy}) um into {target}")


def lef_supply(source, target, net, layer, y, dy):
    """Moves the shapes of a supply pin on one layer whose span holds y, which takes one strap
    end away from where the grid has it."""
    moved = 0
    current = None
    current_layer = None
    with open(source) as lef, open(target, "w") as out:
        for line in lef:
            words = line.replace(";", " ").split()
            if words[:1] == ["PIN"]:
                current = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == current:
                current = None
            elif words[:1] == ["LAYER"]:
                current_layer = words[1]
            elif current == net and current_layer == layer and words[:1] == ["RECT"]:
                if float(words[2]) <= y <= float(words[4]):
                    line = shift_rect(line, 0.0, dy)
                    moved += 1
            out.write(line)
    if not moved:
        sys.exit(f"break_view: no {layer} shape of {net} across y = {y} in {source}")
    print(f"break_view: moved {moved} {layer} shapes of {net} across y = {y} um by {dy} um into {target}")


def liberty_arc(source, target, pin, timing_type, add):
    """Adds a delay to every value of one kind of arc of one pin."""
    text = open(source).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"break_view: no pin {pin} in {source}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    body = text[start:end]
    changed = 0

    def shifted(match):
        return re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + add:.5f}", match.group(0))

    parts = re.split(r"(timing\(\) \{)", body)
    for index in range(2, len(parts), 2):
        if f"timing_type : {timing_type};" in parts[index]:
            parts[index], count = re.subn(r"values\([^)]*\)", shifted, parts[index])
            changed += count
    if not changed:
        sys.exit(f"break_view: no {timing_type} arc of {pin} in {source}")
    with open(target, "w") as out:
        out.write(text[:start] + "".join(parts) + text[end:])
    print(f"break_view: added {add} ns to {changed} tables of the {timing_type} arcs of {pin} into {target}")


def grid_strap(source, target, layer, index, dy):
    """Keeps the units, die and supply nets of a DEF, and moves one horizontal strap of the layer."""
    stripes = 0
    inside = False
    pattern = re.compile(rf"({layer} \d+ \+ SHAPE STRIPE \( -?\d+ )(-?\d+)( \) \( \S+ )(\S+)( \))")
    with open(source) as def_file, open(target, "w") as out:
        for line in def_file:
            if line.startswith(("VERSION", "DESIGN", "UNITS", "DIEAREA")):
                out.write(line)
            elif line.startswith("SPECIALNETS"):
                inside = True
            if not inside:
                continue
            match = pattern.search(line)
            if match and match.group(4) in (match.group(2), "*"):
                if stripes == index:
                    y = int(match.group(2)) + round(dy * 1000)
                    second = match.group(4) if match.group(4) == "*" else str(y)
                    line = line[:match.start()] + f"{match.group(1)}{y}{match.group(3)}{second}{match.group(5)}" + line[match.end():]
                stripes += 1
            out.write(line)
            if line.startswith("END SPECIALNETS"):
                break
    if stripes <= index:
        sys.exit(f"break_view: fewer than {index + 1} {layer} straps in {source}")
    print(f"break_view: moved {layer} strap {index} by {dy} um into {target}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pin = commands.add_parser("lef-pin")
    pin.add_argument("source")
    pin.add_argument("target")
    pin.add_argument("--pin", required=True)
    pin.add_argument("--dx", type=float, default=0.0)
    pin.add_argument("--dy", type=float, default=0.0)
    supply = commands.add_parser("lef-supply")
    supply.add_argument("source")
    supply.add_argument("target")
    supply.add_argument("--net", required=True)
    supply.add_argument("--layer", required=True)
    supply.add_argument("--y", type=float, required=True)
    supply.add_argument("--dy", type=float, required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("source")
    liberty.add_argument("target")
    liberty.add_argument("--pin", required=True)
    liberty.add_argument("--type", required=True)
    liberty.add_argument("--add", type=float, required=True)
    grid = commands.add_parser("grid")
    grid.add_argument("source")
    grid.add_argument("target")
    grid.add_argument("--layer", required=True)
    grid.add_argument("--index", type=int, required=True)
    grid.add_argument("--dy", type=float, required=True)
    arguments = parser.parse_args()

    if arguments.command == "lef-pin":
        lef_pin(arguments.source, arguments.target, arguments.pin, arguments.dx, arguments.dy)
    elif arguments.command == "lef-supply":
        lef_supply(arguments.source, arguments.target, arguments.net, arguments.layer, arguments.y, arguments.dy)
    elif arguments.command == "liberty":
        liberty_arc(arguments.source, arguments.target, arguments.pin, arguments.type, arguments.add)
    else:
        grid_strap(arguments.source, arguments.target, arguments.layer, arguments.index, arguments.dy)
    return 0


if __name__ == "__main__":
    sys.exit(main())
