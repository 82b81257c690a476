"""Test windows of a DRC sample"""

import argparse
import math
import pathlib

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--die", nargs=2, type=float, required=True)
parser.add_argument("--window", nargs=2, type=int, action="append", default=[])
parser.add_argument("--straddle", action="store_true", help="put the vias of the last window in two grid cells")
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
width, height = args.die
step_x = width / math.ceil(width / 10)
step_y = height / math.ceil(height / 10)

# Write each window with the die outline, vias inside it, a strap across the die and a tap beside it
for number, (column, row) in enumerate(args.window):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tiny")
    left, bottom = column * step_x, row * step_y
    top.shapes(layout.layer(235, 0)).insert(kdb.DBox(0, 0, width, height))
    top.shapes(layout.layer(70, 0)).insert(kdb.DBox(left + 1, 0, left + 1.2, height))
    top.shapes(layout.layer(19, 0)).insert(kdb.DBox(left + step_x + 0.5, bottom, left + step_x + 1.5, bottom + 2))
    top.shapes(layout.layer(1, 0)).insert(kdb.DBox(left + step_x + 0.5, bottom, left + step_x + 1.5, bottom + 2))
    places = [(left + 3, bottom + 3), (left + 5, bottom + 4), (left - 0.3, bottom + 2)]
    if args.straddle and number == len(args.window) - 1:
        places.append((left + step_x + 4, bottom + 4))
    for x, y in places:
        top.shapes(layout.layer(21, 0)).insert(kdb.DBox(x - 0.009, y - 0.009, x + 0.009, y + 0.009))
    layout.write(str(out / f"window{number}.gds"))
    print(f"wrote {out / f'window{number}.gds'} at column {column} row {row}")

# Write two markers for each window
with open(out / "violations.txt", "w") as handle:
    for column, row in args.window:
        left, bottom = column * step_x, row * step_y
        handle.write(f"M1.S.2 {left + 2} {bottom + 2} {left + 2.1} {bottom + 2.1}\n")
        handle.write(f"V4.M5.AUX.2 {left + 3} {bottom + 3} {left + 3.1} {bottom + 3.1}\n")
