#!/usr/bin/env python3
"""Compares two steppings' GDS on the device and local-interconnect layers."""

import sys

import klayout.db as db

# ASAP7 layers below M1 (GDS layer numbers, every datatype): well, fin, gate,
# dummy gate, gate cut, active, implants, source-drain trench, the threshold
# layers, and the local interconnect (LIG, LISD) with its vias to M1 (V0).
FIXED_LAYERS = {
    1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gcut", 11: "active",
    12: "nselect", 13: "pselect", 16: "LIG", 17: "LISD", 18: "V0",
    88: "SDT", 97: "SLVT", 98: "LVT", 110: "SRAMVT",
}


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def layer_region(layout, top, info, store):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def main(before_path, after_path):
    before, before_top = read(before_path)
    after, after_top = read(after_path)
    if before_top.name != after_top.name:
        print(f"FAIL top cells differ: {before_top.name} and {after_top.name}")
        return 1

    infos = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = info

    store = db.DeepShapeStore()
    store.threads = 4
    changed = 0
    fixed_shapes = 0
    for (layer, datatype), info in sorted(infos.items()):
        old = layer_region(before, before_top, info, store)
        new = layer_region(after, after_top, info, store)
        difference = old ^ new
        count = difference.count()
        fixed = layer in FIXED_LAYERS
        if fixed:
            fixed_shapes += old.count()
        name = FIXED_LAYERS.get(layer, "other")
        if count or fixed:
            verdict = "FAIL" if fixed and count else ("changed" if count else "same")
            print(f"{verdict:8s} {layer}/{datatype} {name}: {count} differences, {difference.area() * before.dbu ** 2:.4f} um2")
        if fixed and count:
            changed += 1

    if fixed_shapes == 0:
        print(f"FAIL no device or local-interconnect shapes in {before_path}")
        return 1
    if changed:
        print(f"FAIL {changed} device or local-interconnect layers differ")
        return 1
    print(f"pass device and local-interconnect layers equal ({before_top.name})")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: gds_layers.py BEFORE.gds AFTER.gds", file=sys.stderr)
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1], sys.argv[2]))
    except (RuntimeError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
