#!/usr/bin/env python3
# Damaged copies of a block layout

import os
import sys

import klayout.db as db

source, top_name, out_dir = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f'damage_gds: no cell {top_name} in {source}')
die = top.bbox()

# Add one 0.5 um square to each copy, where the layer leaves part of it open
cases = [
    ('m8', 80, 0, 'M8 drawing, a power layer'),
    ('gate', 7, 0, 'Gate drawing, below M1'),
    ('dummy', 8, 0, 'Dummy drawing, below M1 and absent from the source'),
    ('m3', 30, 0, 'M3 drawing, which a metal-only change may touch'),
]
side = int(0.5 / layout.dbu)
for name, layer, datatype, what in cases:
    index = layout.layer(layer, datatype)
    box = None
    for step in range(1, 20):
        x = die.left + die.width() * step // 20
        y = die.bottom + die.height() * step // 20
        candidate = db.Box(x, y, x + side, y + side)
        covered = db.Region(top.begin_shapes_rec_touching(index, candidate))
        if not (db.Region(candidate) - covered).is_empty():
            box = candidate
            break
    if box is None:
        sys.exit(f'damage_gds: no open place on {layer}/{datatype}')
    shape = top.shapes(index).insert(box)
    target = os.path.join(out_dir, f'{name}.gds')
    layout.write(target)
    top.shapes(index).erase(shape)
    print(f'damage_gds: {target} adds {box.to_dtype(layout.dbu)} um on {layer}/{datatype} {what}')
