"""DRC sample summary: windows judged and markers by rule, over one or more sign-off DRC folders."""

import argparse
import collections
import math
import pathlib
import re
import statistics
import sys

import klayout.db as kdb

WINDOW_UM = 10.0
BOUNDARY_LAYER = 235


def window_cells(folder):
    """Return the 10 um grid cells that the deck's windows cover in one folder."""
    cells = set()
    windows = sorted(folder.glob("window*.gds"))
    if not windows:
        sys.exit(f"drc windows: no window*.gds in {folder}")
    for path in windows:
        layout = kdb.Layout()
        layout.read(str(path))
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"drc windows: {path} has {len(tops)} top cells")

        # Take the median of the layers' centres, since long straps and sparse vias reach past the window
        xs = []
        ys = []
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == BOUNDARY_LAYER:
                continue
            region = kdb.Region(tops[0].begin_shapes_rec(index))
            if region.is_empty():
                continue
            centre = region.bbox().to_dtype(layout.dbu).center()
            xs.append(centre.x)
            ys.append(centre.y)
        if not xs:
            sys.exit(f"drc windows: {path} has no shapes")
        centre = kdb.DPoint(statistics.median(xs), statistics.median(ys))
        # Split the outline into equal windows of at most 10 um, as the deck's sample does
        outline = kdb.Region(tops[0].begin_shapes_rec(layout.find_layer(BOUNDARY_LAYER, 0))).bbox().to_dtype(layout.dbu)
        columns = math.ceil(outline.width() / WINDOW_UM - 1e-9)
        rows = math.ceil(outline.height() / WINDOW_UM - 1e-9)
        cells.add((int(centre.x // (outline.width() / columns)), int(centre.y // (outline.height() / rows))))
        grid = columns * rows
    return cells, len(windows), grid


def markers(folder):
    """Count the markers of violations.txt by rule."""
    path = folder / "violations.txt"
    if not path.exists():
        sys.exit(f"drc windows: no {path}")
    counts = collections.Counter()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not re.fullmatch(r"[A-Za-z0-9_.\-]+", fields[0]):
            sys.exit(f"drc windows: {path}:{number} unparsed: {line}")
        counts[fields[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, one a seed")
    args = parser.parse_args()

    union = set()
    totals = collections.Counter()
    for name in args.folders:
        folder = pathlib.Path(name)
        cells, count, grid = window_cells(folder)
        counts = markers(folder)
        new = len(cells - union)
        union |= cells
        totals.update(counts)
        if len(cells) != count:
            sys.exit(f"drc windows: {count} windows in {folder} fall on {len(cells)} places of the grid")
        print(f"{folder}: {count} of {grid} windows, {new} not judged before, {sum(counts.values())} markers in {len(counts)} rules")
    print(f"windows judged in total: {len(union)} of {grid}")
    for rule, count in sorted(totals.items()):
        print(f"rule {rule}: {count}")


if __name__ == "__main__":
    main()
