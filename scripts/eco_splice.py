import re
import sys

SECTIONS = ('VIAS', 'COMPONENTS', 'NETS', 'SPECIALNETS')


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
                    key = line.split()[1].replace('\\', '')
                    entries[key] = [line]
                else:
                    entries[key].append(line)
            sections[name] = {key: ''.join(text) for key, text in entries.items()}
            parts.append(name)
    return parts, sections


def connections(text):
    head = re.split(r'\s\+\s', ' '.join(text.split()), maxsplit=1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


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

    # Cells: those that the route added or placed, never a fixed one
    components = dict(edited['COMPONENTS'])
    for name, text in routed['COMPONENTS'].items():
        if name in components and components[name] != text:
            if re.search(r'\+ (FIXED|COVER)\b', components[name]):
                sys.exit(f'eco_splice: fixed cell {name} moved in the route')
        components[name] = text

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

    merged = {'VIAS': vias, 'COMPONENTS': components, 'NETS': nets, 'SPECIALNETS': edited['SPECIALNETS']}
    with open(out_path, 'w') as out:
        for part in parts:
            if part in merged:
                out.write(f'{part} {len(merged[part])} ;\n')
                out.writelines(merged[part].values())
                out.write(f'END {part}\n')
            else:
                out.write(part)
    print(f'eco_splice: {len(touched)} nets spliced, {added} nets and '
          f'{len(components) - len(edited["COMPONENTS"])} cells added by the route')


if __name__ == '__main__':
    main(*sys.argv[1:])
