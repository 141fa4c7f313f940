#!/usr/bin/env python3
"""Move one placed instance of a GDS"""

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Find the placed cell nearest the middle of the die
middle = top.bbox().center()
window = db.Box(middle, middle).enlarged(20000, 20000)
candidates = []
for instance in top.each_overlapping_inst(window):
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    place = instance.trans.disp
    candidates.append((abs(place.x - middle.x) + abs(place.y - middle.y), place.x, place.y, name, instance))
if not candidates:
    sys.exit("gds_move_instance: no placed cell near the middle of the die")
_, x, y, name, instance = min(candidates, key=lambda candidate: candidate[:4])

# Shift it by one placement site, 0.054 um
step = int(round(0.054 / layout.dbu))
instance.transform(db.Trans(db.Vector(step, 0)))
layout.write(target)
print(f"gds_move_instance: moved {name} at {x * layout.dbu:.3f} {y * layout.dbu:.3f} um by 0.054 um into {target}")
