import sys

import klayout.db as db

# Layer names of the sky130 GDS numbers that the layout draws on
NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (66, 20): "poly", (66, 44): "licon", (67, 20): "li1",
    (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2", (69, 44): "via2",
    (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4", (72, 20): "met5",
    (67, 16): "li1 pin", (68, 16): "met1 pin", (69, 16): "met2 pin", (70, 16): "met3 pin",
    (71, 16): "met4 pin", (72, 16): "met5 pin", (235, 4): "outline",
}


# Hierarchical regions, since most cells are the same in both files
def deep_regions(path, store):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        regions[(info.layer, info.datatype)] = db.Region(top.begin_shapes_rec(index), store)
    return layout, regions


def main(first_path, second_path):
    store = db.DeepShapeStore()
    store.threads = 4
    first_layout, first = deep_regions(first_path, store)
    second_layout, second = deep_regions(second_path, store)
    dbu = first_layout.dbu
    print(f"{'layer':<12} {'gds':>8} {'shapes a':>10} {'shapes b':>10} {'area a (um2)':>16} {'xor (um2)':>12}")
    changed = []
    for key in sorted(set(first) | set(second)):
        region_a = first.get(key, db.Region())
        region_b = second.get(key, db.Region())
        difference = (region_a ^ region_b).area() * dbu * dbu
        name = NAMES.get(key, "")
        print(f"{name:<12} {key[0]:>4}/{key[1]:<3} {region_a.count():>10} {region_b.count():>10} "
              f"{region_a.area() * dbu * dbu:>16.1f} {difference:>12.3f}")
        if difference > 0:
            changed.append(name or f"{key[0]}/{key[1]}")
    print("layers that differ: " + (", ".join(changed) if changed else "none"))


if __name__ == "__main__":
    main(*sys.argv[1:3])
