#!/usr/bin/env python3
"""Metal-only and moved-cell copies of a GDS, for the stepping layer comparison."""

import os
import sys

import klayout.db as db

if len(sys.argv) != 3:
    print("usage: gds_variants.py LEVEL.gds FOLDER", file=sys.stderr)
    sys.exit(2)
source, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)

# New M2 and M3 wires with a V2 between them, which must compare equal
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
box = top.bbox()
x, y = box.center().x, box.center().y
um = int(round(1 / layout.dbu))
m2 = layout.layer(20, 0)
v2 = layout.layer(25, 0)
m3 = layout.layer(30, 0)
top.shapes(m2).insert(db.Box(x - 5 * um, y, x + 5 * um, y + um // 40 * 3))
top.shapes(v2).insert(db.Box(x, y, x + um // 40 * 3, y + um // 40 * 3))
top.shapes(m3).insert(db.Box(x, y - 5 * um, x + um // 40 * 3, y + 5 * um))
layout.write(os.path.join(folder, "metal_only.gds"))

# One standard cell moved by four sites, which must not
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
for instance in top.each_inst():
    if "_ASAP7_75t_" in instance.cell.name and not instance.cell.name.startswith(("TAPCELL", "FILLER", "DECAP")):
        instance.transform(db.Trans(4 * int(round(0.054 / layout.dbu)), 0))
        print(f"moved {instance.cell.name} at {instance.trans}")
        break
layout.write(os.path.join(folder, "moved_cell.gds"))
