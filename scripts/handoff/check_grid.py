#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import tomllib

import layout_views as views

EDGE_NAMES = {"n": "north", "s": "south", "e": "east", "w": "west"}
EDGE_LAYERS = {"n": "met4", "s": "met4", "e": "met5", "w": "met5"}
SUPPLY_USES = {"POWER", "GROUND"}


def planned_pitches(settings_path):
    text = open(settings_path).read()
    pitches = {}
    for layer in ("met4", "met5"):
        found = re.search(rf"^set {layer}_pitch (\S+)", text, re.M)
        if found:
            pitches[layer] = views.nanometres(found.group(1))
    return pitches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sources", required=True, help="TOML file with [power] sources")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    faults = []
    size, pins, _ = views.read_lef(arguments.lef)
    die = (0, 0, size[0], size[1])
    with open(arguments.sources, "rb") as sources_file:
        sources = tomllib.load(sources_file).get("power", {}).get("sources", {})
    pitches = planned_pitches(arguments.settings)

    # STRAP ENDS
    # Supply shapes that touch an edge over the same span are one strap end, which the top meets on
    # the same layer. The strap and its pin stub at the edge are two such shapes.
    ends = {}
    shapes = collections.defaultdict(list)
    for name, pin in sorted(pins.items()):
        if pin.use not in SUPPLY_USES:
            continue
        for layer, box in pin.shapes:
            for edge in views.edge_of(box, die):
                span = (box[0], box[2]) if edge in "ns" else (box[1], box[3])
                ends.setdefault((name, edge, layer), set()).add(span)
                shapes[(name, edge, layer, span)].append(box)
    if not ends:
        faults.append("no supply shape of the LEF touches an edge")

    # FEED POINTS ON STRAP ENDS
    fed = collections.Counter()
    for name, points in sorted(sources.items()):
        for layer, x_um, y_um in points:
            x, y = views.nanometres(x_um), views.nanometres(y_um)
            distances = {"n": die[3] - y, "s": y - die[1], "e": die[2] - x, "w": x - die[0]}
            nearest = min(distances, key=distances.get)
            owners = {(edge, span) for (net, edge, end_layer, span), boxes in shapes.items()
                      if net == name and edge == nearest and end_layer == layer
                      and any(views.contains(box, x, y) for box in boxes)}
            if len(owners) != 1:
                faults.append(f"feed point {name} {layer} ({x_um}, {y_um}) lies on {len(owners)} strap ends of the LEF")
                continue
            edge, span = owners.pop()
            fed[(name, edge, layer, span)] += 1

    # REPORT BY NET AND EDGE
    total_ends = 0
    for (name, edge, layer), spans in sorted(ends.items(), key=lambda item: (item[0][0], "nsew".index(item[0][1]))):
        along = 0 if edge in "ns" else 1
        centres = sorted((low + high) // 2 for low, high in spans)
        widths = sorted({high - low for low, high in spans})
        steps = collections.Counter(b - a for a, b in zip(centres, centres[1:]))
        pitch = steps.most_common(1)[0][0] if steps else 0
        gaps = [step for step in steps.elements() if step > pitch]
        unfed = [span for span in sorted(spans) if fed[(name, edge, layer, span)] != 1]
        total_ends += len(spans)
        if layer != EDGE_LAYERS[edge]:
            faults.append(f"{name} {EDGE_NAMES[edge]}: strap ends on {layer}, the grid ends on {EDGE_LAYERS[edge]} there")
        if pitches.get(layer) and pitch and pitch != pitches[layer]:
            faults.append(f"{name} {EDGE_NAMES[edge]}: pitch {views.microns(pitch)} um, the grid is drawn at "
                          f"{views.microns(pitches[layer])} um")
        for span in unfed[:3]:
            faults.append(f"{name} {EDGE_NAMES[edge]}: strap end {layer} at {views.microns(span[0])} to "
                          f"{views.microns(span[1])} um has {fed[(name, edge, layer, span)]} feed points")
        axis = "x" if along == 0 else "y"
        gap_text = f", {len(gaps)} gaps up to {views.microns(max(gaps))} um" if gaps else ""
        print(f"grid: {name} {EDGE_NAMES[edge]:5} {layer}: {len(spans):3} strap ends, "
              f"{'/'.join(views.microns(width) for width in widths)} um wide, pitch {views.microns(pitch)} um{gap_text}, "
              f"{axis} {views.microns(centres[0])} to {views.microns(centres[-1])} um")

    points = sum(len(found) for found in sources.values())
    print(f"grid: {points} feed points in {arguments.sources}, {sum(fed.values())} of them on the {total_ends} strap ends")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print(f"GRID CHECK {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
