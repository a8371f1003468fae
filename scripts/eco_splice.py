import re
import sys

SECTIONS = ('VIAS', 'COMPONENTS', 'NETS', 'SPECIALNETS', 'FILLS')
WIDTH = {'met1': 140, 'met2': 140, 'met3': 300, 'met4': 300, 'met5': 1600}
CUTS = {'L1M1': ('li1', 'met1'), 'M1M2': ('met1', 'met2'), 'M2M3': ('met2', 'met3'), 'M3M4': ('met3', 'met4'),
        'M4M5': ('met4', 'met5')}
FILL_SPACE = 3000   # fill keeps 3 um from other metal (the kit's fill rules)
VIA_REACH = 400     # the kit's vias land within this of their centre


# Text outside the merged sections, and each such section as an ordered dict of entries
def read_def(path):
    parts = []
    sections = {}
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            match = re.match(r'(\w+) \d+ ;', line)
            if not match or match.group(1) not in SECTIONS:
                parts.append(line)
                continue
            name = match.group(1)
            entries = {}
            key = None
            for line in lines:
                if line.startswith('END ' + name):
                    break
                if line.lstrip().startswith('- '):
                    key = line.split()[1].replace('\\', '') if name != 'FILLS' else len(entries)
                    entries[key] = [line]
                else:
                    entries[key].append(line)
            sections[name] = {key: ''.join(text) for key, text in entries.items()}
            parts.append(name)
    return parts, sections


def connections(text):
    head = re.split(r'\s\+\s', ' '.join(text.split()), maxsplit=1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


# Boxes of a net's wires and via landings, by layer, from its DEF routing
def wire_boxes(texts):
    boxes = {}
    for text in texts:
        text = ' '.join(text.split())
        for statement in re.split(r'\+ ROUTED |\bNEW ', text)[1:]:
            statement = re.split(r' \+ | ;', statement)[0]
            tokens = statement.split()
            layer = tokens[0]
            half = WIDTH.get(layer, 300) // 2
            points = []
            position = 1
            while position < len(tokens):
                token = tokens[position]
                if token == '(':
                    x, y = tokens[position + 1], tokens[position + 2]
                    last = points[-1] if points else (0, 0)
                    x = last[0] if x == '*' else int(x)
                    y = last[1] if y == '*' else int(y)
                    points.append((x, y))
                    position += 4 if tokens[position + 3] == ')' else 5
                elif token == 'RECT':
                    x0, y0, x1, y1 = (int(value) for value in tokens[position + 2:position + 6])
                    x, y = points[-1]
                    boxes.setdefault(layer, []).append((x + x0, y + y0, x + x1, y + y1))
                    position += 7
                else:
                    cut = next((name for name in CUTS if token.startswith(name + '_')), None)
                    if cut is None or not points:
                        sys.exit(f'eco_splice: routing token not understood: {token}')
                    x, y = points[-1]
                    for landing in CUTS[cut]:
                        boxes.setdefault(landing, []).append((x - VIA_REACH, y - VIA_REACH, x + VIA_REACH, y + VIA_REACH))
                    position += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                boxes.setdefault(layer, []).append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            if len(points) == 1:
                x, y = points[0]
                boxes.setdefault(layer, []).append((x - half, y - half, x + half, y + half))
    return boxes


def main(edited_path, routed_path, touched_path, out_path):
    parts, edited = read_def(edited_path)
    _, routed = read_def(routed_path)
    with open(touched_path) as touched_file:
        touched = {line.strip().replace('\\', '') for line in touched_file if line.strip()}

    # Vias that the route added
    vias = dict(edited.get('VIAS', {}))
    for name, text in routed.get('VIAS', {}).items():
        if name in vias and vias[name] != text:
            sys.exit(f'eco_splice: via {name} differs between the two layouts')
        vias.setdefault(name, text)

    # Cells: a metal fix keeps every one as it was
    components = dict(edited['COMPONENTS'])
    changed = sorted(set(components) ^ set(routed['COMPONENTS']))
    changed += sorted(name for name, text in routed['COMPONENTS'].items() if components.get(name, text) != text)
    if changed:
        sys.exit(f'eco_splice: the route changed {len(changed)} cells, first {changed[0]}')

    # Nets: the routed ones from the route, every other one as it was
    nets = dict(edited['NETS'])
    held = routed.get('SPECIALNETS', {})
    for name, text in edited['NETS'].items():
        if name in touched:
            continue
        if name in held:
            if connections(held[name]) != connections(text):
                sys.exit(f'eco_splice: held net {name} changed its connections')
        elif name not in routed['NETS']:
            sys.exit(f'eco_splice: net {name} is missing from the route')
    added = 0
    for name, text in routed['NETS'].items():
        if name in touched or name not in edited['NETS']:
            nets[name] = text
            added += name not in edited['NETS']
    missing = touched - set(routed['NETS'])
    if missing:
        sys.exit(f'eco_splice: {len(missing)} touched nets were not routed, first {sorted(missing)[0]}')

    # Metal fill that the new wires come near
    boxes = wire_boxes(routed['NETS'][name] for name in touched)
    fills = {}
    dropped = {}
    for key, text in edited.get('FILLS', {}).items():
        match = re.match(r'\s*- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
        if not match:
            sys.exit(f'eco_splice: fill entry not understood: {text.strip()}')
        layer = match.group(1)
        x0, y0, x1, y1 = map(int, match.group(2, 3, 4, 5))
        if any(bx0 - FILL_SPACE < x1 and bx1 + FILL_SPACE > x0 and by0 - FILL_SPACE < y1 and by1 + FILL_SPACE > y0
               for bx0, by0, bx1, by1 in boxes.get(layer, ())):
            if layer not in ('met1', 'met2', 'met3', 'met4'):
                sys.exit(f'eco_splice: a new wire comes near fill on {layer}')
            dropped[layer] = dropped.get(layer, 0) + 1
            continue
        fills[key] = text

    merged = {'VIAS': vias, 'COMPONENTS': components, 'NETS': nets, 'SPECIALNETS': edited['SPECIALNETS'],
              'FILLS': fills}
    with open(out_path, 'w') as out:
        for part in parts:
            if part in merged:
                out.write(f'{part} {len(merged[part])} ;\n')
                out.writelines(merged[part].values())
                out.write(f'END {part}\n')
            else:
                out.write(part)
    print(f'eco_splice: {len(touched)} nets spliced, {added} nets added by the route, fill shapes removed: '
          + (', '.join(f'{layer} {count}' for layer, count in sorted(dropped.items())) or 'none'))


if __name__ == '__main__':
    main(*sys.argv[1:])
