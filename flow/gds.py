# GDS merge of the routed block

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="^$")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Collect the cells that the kit's GDS files draw
drawn = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
print(f"cell layouts: {len(drawn)} from {len(args.gds)} files")

# Read the DEF over the LEF views, with the kit's layer map
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")
print(f"read {args.def_file}: {top.child_cells()} kinds of instances")

# Replace each cell's LEF view with its GDS layout
# Cells without a layout, such as the SRAM abstracts, are left empty and only the allowed names may be so.
allow_empty = re.compile(args.allow_empty)
placed = {layout.cell(index).name for index in top.each_child_cell()}
for name in placed:
    if name in drawn or allow_empty.search(name):
        layout.cell(name).clear()
for path in args.gds:
    layout.read(path)

# Check that every placed cell has a layout
missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.bbox().empty() and not allow_empty.search(name):
        missing.append(name)
    elif name not in drawn and not allow_empty.search(name) and not name.upper().startswith("VIA"):
        missing.append(name)
if missing:
    sys.exit("cells without a layout: " + " ".join(missing))
empty = sorted(name for name in placed if allow_empty.search(name))
print("empty cells allowed: " + " ".join(empty))

# Write the top cell and what it uses
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)
result.write(args.out)
print(f"wrote {args.out}")
