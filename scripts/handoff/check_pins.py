#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import layout_views as views

EDGE_NAMES = {"n": "north", "s": "south", "e": "east", "w": "west"}
SUPPLY_USES = {"POWER", "GROUND"}


def floorplan_sides(settings_path):
    """({edge letter: [port patterns]}, {edge letter: layer}) from the floorplan settings."""
    text = open(settings_path).read()
    values = {}
    for name in ("pins_north", "pins_east", "pins_south", "pins_west", "pin_layer_vertical", "pin_layer_horizontal"):
        found = re.search(rf"^set {name} (\{{.*\}}|\S+)", text, re.M)
        if found:
            values[name] = found.group(1).replace("{", " ").replace("}", " ").split()
    sides = {edge[0]: values.get(f"pins_{edge}", []) for edge in ("north", "east", "south", "west")}
    layers = {"n": values["pin_layer_vertical"][0], "s": values["pin_layer_vertical"][0],
              "e": values["pin_layer_horizontal"][0], "w": values["pin_layer_horizontal"][0]}
    return sides, layers


def planned_edge(name, sides):
    for edge, patterns in sides.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    faults = []
    size, lef_pins, obstructions = views.read_lef(arguments.lef)
    die, def_pins = views.read_def_pins(arguments.def_path)
    top_name, boundary, gds_pins, gds_labels, layout, top = views.read_gds_pins(arguments.gds)
    sides, side_layers = floorplan_sides(arguments.settings)

    # OUTLINE
    lef_die = (0, 0, size[0], size[1])
    if not (lef_die == die == boundary):
        faults.append(f"outline: LEF {views.show_box(lef_die)}, DEF {views.show_box(die)}, GDS {views.show_box(boundary)}")

    # PORTS PRESENT
    signal_lef = {name for name, pin in lef_pins.items() if pin.use not in SUPPLY_USES}
    signal_def = {name for name, pin in def_pins.items() if pin.use not in SUPPLY_USES}
    supply_lef = {name for name, pin in lef_pins.items() if pin.use in SUPPLY_USES}
    supply_def = {name for name, pin in def_pins.items() if pin.use in SUPPLY_USES}
    for name in sorted(signal_def - signal_lef):
        faults.append(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(signal_lef - signal_def):
        faults.append(f"pin {name}: in the LEF, not in the DEF")
    for name in sorted(supply_def ^ supply_lef):
        faults.append(f"supply {name}: in one of LEF and DEF only")

    # GDS LABELS ON PIN SHAPES
    labelled = {}
    for layer, labels in gds_labels.items():
        for text, x, y in labels:
            boxes = [box for box in gds_pins.get(layer, []) if views.contains(box, x, y)]
            if not boxes:
                faults.append(f"gds label {text} on {layer} at ({views.microns(x)}, {views.microns(y)}) lies on no pin shape")
            for box in boxes:
                labelled.setdefault(text, set()).add((layer, box))

    # SIGNAL PORTS
    by_edge = {}
    for name in sorted(signal_lef & signal_def, key=lambda text: (re.sub(r"\[\d+\]$", "", text), text)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        lef_shapes, def_shapes = sorted(lef_pin.shapes), sorted(def_pin.shapes)
        gds_shapes = sorted(labelled.get(name, set()))
        if lef_pin.direction != def_pin.direction:
            faults.append(f"pin {name}: direction {lef_pin.direction} in the LEF, {def_pin.direction} in the DEF")
        if len(lef_shapes) != 1:
            faults.append(f"pin {name}: {len(lef_shapes)} shapes in the LEF")
            continue
        layer, box = lef_shapes[0]
        if def_shapes != lef_shapes:
            shown = ", ".join(f"{shape_layer} {views.show_box(shape)}" for shape_layer, shape in def_shapes)
            faults.append(f"pin {name}: LEF {layer} {views.show_box(box)}, DEF {shown}")
        if gds_shapes != lef_shapes:
            shown = ", ".join(f"{shape_layer} {views.show_box(shape)}" for shape_layer, shape in gds_shapes) or "no labelled pin shape"
            faults.append(f"pin {name}: LEF {layer} {views.show_box(box)}, GDS {shown}")
        elif not views.drawn_over(layout, top, layer, box):
            faults.append(f"pin {name}: the GDS has no drawn {layer} over its pin shape")
        edges = views.edge_of(box, die)
        if len(edges) != 1:
            faults.append(f"pin {name}: touches the edges '{edges}' of the die")
            continue
        planned = planned_edge(name, sides)
        if planned != edges:
            faults.append(f"pin {name}: on the {EDGE_NAMES[edges]} edge, planned {EDGE_NAMES.get(planned, 'on none')}")
        if layer != side_layers[edges]:
            faults.append(f"pin {name}: on {layer}, the floorplan puts the {EDGE_NAMES[edges]} edge on {side_layers[edges]}")
        width = box[2] - box[0] if edges in "ns" else box[3] - box[1]
        depth = box[3] - box[1] if edges in "ns" else box[2] - box[0]
        by_edge.setdefault((edges, layer, width, depth), []).append(name)

    # SUPPLY PINS
    supply_summary = []
    for name in sorted(supply_lef & supply_def):
        lef_shapes, def_shapes = sorted(lef_pins[name].shapes), sorted(def_pins[name].shapes)
        if lef_shapes != def_shapes:
            extra = sorted(set(lef_shapes) - set(def_shapes))
            missing = sorted(set(def_shapes) - set(lef_shapes))
            faults.append(f"supply {name}: {len(missing)} DEF shapes not in the LEF, {len(extra)} LEF shapes not in the DEF"
                          + (f", first {missing[0][0]} {views.show_box(missing[0][1])}" if missing else ""))
        if not labelled.get(name):
            faults.append(f"supply {name}: no label in the GDS")
        layers = {}
        for layer, box in lef_shapes:
            layers[layer] = layers.get(layer, 0) + 1
            if box not in set(gds_pins.get(layer, [])):
                faults.append(f"supply {name}: LEF {layer} {views.show_box(box)} is no pin shape of the GDS")
                break
        supply_summary.append(f"{name} " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # REPORT
    for (edges, layer, width, depth), names in sorted(by_edge.items()):
        print(f"pins: {EDGE_NAMES[edges]:5} {layer} {views.microns(width)} x {views.microns(depth)} um: {len(names)} ports")
    print(f"pins: supply shapes in LEF, DEF and GDS: {'; '.join(supply_summary)}")
    covered = [layer for layer, boxes in sorted(obstructions.items()) if lef_die in boxes]
    print(f"pins: obstructions over the whole die on {' '.join(covered)}")
    for layer in ("met1", "met2", "met3", "met4"):
        if layer not in covered:
            faults.append(f"obstruction: {layer} is not blocked over the die")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    ports = len(signal_lef & signal_def)
    print(f"PINS CHECK {'FAIL' if faults else 'PASS'}: {ports} ports of {top_name}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
