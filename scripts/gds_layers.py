#!/usr/bin/env python3
"""Compares two steppings' GDS: device and local-interconnect layers, and cell placement."""

import re
import sys
from collections import Counter

import klayout.db as db

# Layers at and above M1 in the kit's layer properties. Every other layer of
# the kit (wells, fins, gates, active, implants, SDT, the threshold layers,
# LIG, LISD, V0, the cell boundary) must be equal in both steppings.
ROUTING = re.compile(r"^(M[1-9]|V[1-9]|TEXT|Die)\b", re.IGNORECASE)


def kit_layers(properties_path):
    """Device and local-interconnect layers, {(layer, datatype): name}, from a .lyp file."""
    with open(properties_path) as file:
        text = file.read()
    layers = {}
    for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>", text):
        if not ROUTING.match(name):
            layers[(int(layer), int(datatype))] = name
    if not layers:
        raise RuntimeError(f"{properties_path}: no layers read")
    return layers


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def region(layout, top, layer, datatype, store):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def placements(layout, top, layers):
    """Instances of cells with devices in the top cell, as (cell name, transformation).
    Via cells carry no device layer and are left out. The kit's SRAM stand-ins
    are empty in the GDS, so empty cells are kept, to place the macros too."""
    indexes = [layout.find_layer(layer, datatype) for layer, datatype in layers]
    indexes = [index for index in indexes if index is not None]
    found = Counter()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not cell.bbox().empty() and all(cell.bbox_per_layer(index).empty() for index in indexes):
            continue
        for trans in instance.cell_inst.each_trans():
            found[(cell.name, str(trans))] += 1
    return found


def main(properties_path, before_path, after_path):
    layers = kit_layers(properties_path)
    before, before_top = read(before_path)
    after, after_top = read(after_path)
    if before_top.name != after_top.name:
        print(f"FAIL top cells differ: {before_top.name} and {after_top.name}")
        return 1

    failed = 0
    shapes = 0
    store = db.DeepShapeStore()
    store.threads = 4
    for (layer, datatype), name in sorted(layers.items()):
        old = region(before, before_top, layer, datatype, store)
        new = region(after, after_top, layer, datatype, store)
        shapes += old.count()
        difference = old ^ new
        count = difference.count()
        verdict = "FAIL" if count else "same"
        print(f"{verdict:5s} {layer}/{datatype} {name}: {old.count()} shapes, {count} differences, "
              f"{difference.area() * before.dbu ** 2:.4f} um2")
        if count:
            failed += 1

    old_cells = placements(before, before_top, layers)
    new_cells = placements(after, after_top, layers)
    moved = (old_cells - new_cells) + (new_cells - old_cells)
    verdict = "FAIL" if moved else "same"
    print(f"{verdict:5s} placement: {sum(old_cells.values())} cell instances, {sum(moved.values())} differ")
    for (name, trans), count in sorted(moved.items())[:10]:
        side = "A0 only" if (name, trans) in old_cells - new_cells else "B0 only"
        print(f"      {side}: {name} at {trans}")
    if moved:
        failed += 1

    if shapes == 0:
        print(f"FAIL no device or local-interconnect shapes in {before_path}")
        return 1
    if failed:
        print(f"FAIL {failed} of {len(layers) + 1} comparisons differ ({before_top.name})")
        return 1
    print(f"pass {len(layers)} device and local-interconnect layers and the placement are equal ({before_top.name})")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: gds_layers.py KIT.lyp A0.gds B0.gds", file=sys.stderr)
        sys.exit(2)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (RuntimeError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
