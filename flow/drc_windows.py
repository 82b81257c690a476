"""DRC window sample summary"""

import argparse
import bisect
import collections
import csv
import hashlib
import math
import pathlib
import re
import statistics
import sys

import klayout.db as kdb

WINDOW_UM = 10.0
BOUNDARY_LAYER = 235
# ASAP7 GDS layers of V1 to V8, and a margin wider than the deck's cut around each window
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
CUT_MARGIN_UM = 1.0
CLASSES = ("macro", "channel", "cells")
SUPPORT_MASTERS = ("FILLER", "TAPCELL", "DECAP")
BAND_SETTINGS = ("bin_channel", "solver_band", "result_band")
SIDES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
MIRRORS = {"N": (1, 1), "FN": (-1, 1), "FS": (1, -1), "S": (-1, -1)}


def fail(message):
    sys.exit(f"drc windows: {message}")


def read_text(path, what):
    try:
        return pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {what} {path}: {error}")


def window_cells(folder, design):
    """Return the grid cells that the deck's windows cover in one folder."""
    if not folder.is_dir():
        fail(f"no drc folder {folder}")
    cells = set()
    windows = sorted(folder.glob("window*.gds"))
    if not windows:
        fail(f"no window*.gds in {folder}")
    for path in windows:
        layout = kdb.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells")

        # Check the outline against the die
        boundary = layout.find_layer(BOUNDARY_LAYER, 0)
        if boundary is None:
            fail(f"{path} has no outline on layer {BOUNDARY_LAYER}")
        outline = kdb.Region(tops[0].begin_shapes_rec(boundary)).bbox().to_dtype(layout.dbu)
        if max(abs(a - b) for a, b in zip((outline.left, outline.bottom, outline.right, outline.top), design.die)) > 0.002:
            fail(f"{path} has the outline {outline}, not the DEF's die area {design.die}, so its window cannot be placed")

        # Place the window by its vias, since the cut keeps whole straps reaching far beyond it and adds the nearest tap
        found = collections.Counter()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer not in VIA_LAYERS:
                continue
            for polygon in kdb.Region(tops[0].begin_shapes_rec(index)).each():
                centre = polygon.bbox().to_dtype(layout.dbu).center()
                column = grid_index(design.x_edges, centre.x)
                row = grid_index(design.y_edges, centre.y)
                if min(centre.x - design.x_edges[column], design.x_edges[column + 1] - centre.x,
                       centre.y - design.y_edges[row], design.y_edges[row + 1] - centre.y) > CUT_MARGIN_UM:
                    found[column, row] += 1
        if len(found) != 1:
            fail(f"{path} has vias well inside {len(found)} windows of the grid, so it cannot be placed")
        cells |= set(found)
    return cells, len(windows)


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            while block := handle.read(1 << 24):
                sha.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return sha.hexdigest()


def markers(folder):
    """Count the markers of violations.txt by rule."""
    path = folder / "violations.txt"
    counts = collections.Counter()
    for number, line in enumerate(read_text(path, "markers").splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not re.fullmatch(r"[A-Za-z0-9_.\-]+", fields[0]):
            fail(f"{path}:{number} unparsed: {line}")
        counts[fields[0]] += 1
    return counts


def read_settings(path, names):
    text = read_text(path, "settings")
    values = {}
    for name in names:
        found = re.search(rf"^set {name} (\S+)\s*$", text, re.M)
        if not found:
            fail(f"{path} sets no {name}")
        values[name] = float(found[1])
    return values


def read_macros(paths):
    """Size and pin edge of each block macro in the LEFs."""
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
            if not re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                continue
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            if not size:
                fail(f"{path}: macro {name} has no SIZE")
            width, height = float(size[1]), float(size[2])

            # Find the pin edge from the signal pins' centres
            xs = []
            ys = []
            for _, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                if re.search(r"^\s*USE (POWER|GROUND) ;", pin_body, re.M):
                    continue
                for x0, y0, x1, y1 in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", pin_body):
                    xs.append((float(x0) + float(x1)) / 2)
                    ys.append((float(y0) + float(y1)) / 2)
            if not xs:
                fail(f"{path}: macro {name} has no signal pins")
            x, y = statistics.mean(xs), statistics.mean(ys)
            distances = {"west": x, "east": width - x, "south": y, "north": height - y}
            macros[name] = (width, height, min(distances, key=distances.get))
    if not macros:
        fail(f"no block macro in {' '.join(map(str, paths))}")
    return macros


def grid_index(edges, value):
    return min(max(bisect.bisect_right(edges, value) - 1, 0), len(edges) - 2)


class Design:
    """Die, core, macros, placed cells and signal wire per window, from the final DEF."""

    def __init__(self, path, macro_masters, default_halo):
        self.path = path
        self.macros = []
        self.cells = []
        rows = []
        section = None
        entry = []
        units = None
        die = None
        nets = []
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read DEF {path}: {error}")
        with handle:
            for line in handle:
                word = line.split(maxsplit=1)[0] if line.strip() else ""
                if word == "END" and section and line.split()[1] == section:
                    section = None
                elif section == "COMPONENTS":
                    self._component(line, macro_masters, default_halo)
                elif section == "NETS":
                    entry.append(line)
                    if line.rstrip().endswith(";"):
                        nets.append("".join(entry))
                        entry = []
                elif word in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "PINS", "NONDEFAULTRULES"):
                    section = word
                elif word == "UNITS":
                    units = self.units = int(line.split()[3])
                elif word == "DIEAREA":
                    points = [tuple(map(int, pair)) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
                    die = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))
                elif word == "ROW":
                    fields = line.split()
                    rows.append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
        if units is None or die is None:
            fail(f"{path} has no UNITS or DIEAREA")
        if not rows:
            fail(f"{path} has no ROW")
        if not nets:
            fail(f"{path} has no routed NETS")
        if not self.macros:
            fail(f"{path} places no macro of the LEFs")
        self.die = tuple(value / units for value in die)

        # Take the core as the rows' extent
        heights = sorted({y for _, y, _, _ in rows})
        pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
        if pitch <= 0:
            fail(f"{path} has too few rows to give their height")
        self.core = (min(x for x, _, _, _ in rows), heights[0], max(x + count * step for x, _, count, step in rows), heights[-1] + pitch)

        # Set up the deck's grid of equal windows over the die
        x0, y0, x1, y1 = self.die
        self.columns = math.ceil((x1 - x0) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((y1 - y0) / WINDOW_UM - 1e-9)
        self.x_edges = [x0 + (x1 - x0) * i / self.columns for i in range(self.columns + 1)]
        self.y_edges = [y0 + (y1 - y0) * j / self.rows for j in range(self.rows + 1)]
        self.wire = collections.defaultdict(float)
        self.segments = collections.Counter()
        self.net_windows = collections.defaultdict(set)
        for text in nets:
            self._net_name = text.split(maxsplit=2)[1].replace("\\", "")
            self._net(text)

    def _component(self, line, macro_masters, default_halo):
        found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not found:
            if re.match(r"\s*- ", line) and "UNPLACED" not in line:
                fail(f"{self.path}: unparsed component: {line.strip()}")
            return
        name, master, x, y, orient = found[1], found[2], int(found[3]), int(found[4]), found[5]
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", line)
        if master in macro_masters:
            width, height, pin_side = macro_masters[master]
            if orient not in MIRRORS:
                fail(f"{self.path}: macro {name} is turned {orient}, and only N, S, FN and FS are handled")
            flip_x, flip_y = MIRRORS[orient]
            dx, dy = SIDES[pin_side]
            pin_side = next(side for side, vector in SIDES.items() if vector == (dx * flip_x, dy * flip_y))
            margins = tuple(int(value) for value in halo.groups()) if halo else (round(default_halo * self.units),) * 4
            self.macros.append((name, (x, y, x + round(width * self.units), y + round(height * self.units)), margins, pin_side))
        elif halo:
            fail(f"{self.path}: {name} has a halo, but its master {master} is no block macro of the LEFs")
        elif not master.startswith(SUPPORT_MASTERS):
            self.cells.append((x, y))

    def _net(self, text):
        """Add a net's routed segments, vias and patches to the windows."""
        for path in re.split(r"\n\s*NEW |\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", text)[1:]:
            words = iter(re.findall(r"\([^)]*\)|\S+", path.split(" + ")[0].rstrip().rstrip(";")))
            if next(words, None) is None:
                fail(f"{self.path}: empty wire in {text.split(chr(10))[0].strip()[:100]}")
            last = None
            drawn = True
            for word in words:
                if word[0] == "(":
                    values = word[1:-1].split()
                    if len(values) < 2 or last is None and "*" in values[:2]:
                        fail(f"{self.path}: unparsed point {word} in {path.strip()[:100]}")
                    point = tuple(last[i] if values[i] == "*" else int(values[i]) / self.units for i in (0, 1))
                    if last and drawn and point != last:
                        self._segment(last, point, path)
                    last, drawn = point, True
                elif word == "RECT" and last:
                    offsets = [int(value) / self.units for value in next(words)[1:-1].split()]
                    self._count(last[0] + min(offsets[0], offsets[2]), last[1] + min(offsets[1], offsets[3]))
                elif word in ("MASK", "TAPERRULE", "STYLE"):
                    next(words)
                elif word == "TAPER":
                    continue
                elif word == "VIRTUAL":
                    drawn = False
                elif last is None:
                    fail(f"{self.path}: unparsed wire: {path.strip()[:100]}")
                else:
                    self._count(*last)

    def _count(self, x, y):
        key = grid_index(self.x_edges, x), grid_index(self.y_edges, y)
        self.segments[key] += 1
        self.net_windows[self._net_name].add(key)

    def _segment(self, start, end, path):
        (xa, ya), (xb, yb) = sorted([start, end])
        self._count(xa, ya)
        if ya == yb:
            row = grid_index(self.y_edges, ya)
            for column in range(grid_index(self.x_edges, xa), grid_index(self.x_edges, xb) + 1):
                self.wire[column, row] += max(0.0, min(xb, self.x_edges[column + 1]) - max(xa, self.x_edges[column]))
                self.net_windows[self._net_name].add((column, row))
        elif xa == xb:
            ya, yb = sorted([ya, yb])
            column = grid_index(self.x_edges, xa)
            for row in range(grid_index(self.y_edges, ya), grid_index(self.y_edges, yb) + 1):
                self.wire[column, row] += max(0.0, min(yb, self.y_edges[row + 1]) - max(ya, self.y_edges[row]))
                self.net_windows[self._net_name].add((column, row))
        else:
            fail(f"{self.path}: slanted wire in {path.strip()[:100]}")


def class_regions(design, pin_channel, widest):
    """Macro zones, channels and standard-cell area, clipped to the core, in DEF units."""
    x0, y0, x1, y1 = design.core
    core = kdb.Region(kdb.Box(x0, y0, x1, y1))
    zones = []
    for name, (left, bottom, right, top), (west, south, east, north), pin_side in design.macros:
        zones.append((name, kdb.Box(left - west, bottom - south, right + east, top + north), pin_side))
    macro = kdb.Region([zone for _, zone, _ in zones]).merged() & core

    # Draw each free strip between two facing halos, or a halo and the core edge, up to the widest band
    limit = round(widest * design.units)
    channel_boxes = []
    for name, zone, pin_side in zones:
        for side, (dx, dy) in SIDES.items():
            along = (zone.bottom, zone.top) if dx else (zone.left, zone.right)
            edge = {"west": zone.left, "east": zone.right, "south": zone.bottom, "north": zone.top}[side]
            core_edge = {"west": x0, "east": x1, "south": y0, "north": y1}[side]
            others = []
            for other_name, other, _ in zones:
                span = (other.bottom, other.top) if dx else (other.left, other.right)
                near = {"west": other.right, "east": other.left, "south": other.top, "north": other.bottom}[side]
                if other_name != name and (near - edge) * (dx + dy) >= 0 and span[0] < along[1] and span[1] > along[0]:
                    others.append((span, near))
            cuts = sorted({along[0], along[1], *(value for span, _ in others for value in span if along[0] < value < along[1])})
            for low, high in zip(cuts, cuts[1:]):
                facing = [near for span, near in others if span[0] < high and span[1] > low]
                far = min(facing, key=lambda near: abs(near - edge)) if facing else core_edge
                gap = (far - edge) * (dx + dy)
                if 0 < gap <= limit:
                    channel_boxes.append(kdb.Box(min(edge, far), low, max(edge, far), high) if dx else kdb.Box(low, min(edge, far), high, max(edge, far)))

        # Keep the pin channel in front of each pin edge, whatever lies beyond it
        reach = round(pin_channel * design.units)
        strip = {
            "west": kdb.Box(zone.left - reach, zone.bottom, zone.left, zone.top),
            "east": kdb.Box(zone.right, zone.bottom, zone.right + reach, zone.top),
            "south": kdb.Box(zone.left, zone.bottom - reach, zone.right, zone.bottom),
            "north": kdb.Box(zone.left, zone.top, zone.right, zone.top + reach),
        }[pin_side]
        channel_boxes.append(strip)
    channel = (kdb.Region(channel_boxes).merged() & core) - macro
    cells = core - macro - channel
    return {"macro": macro, "channel": channel, "cells": cells}


def inside(region, points):
    """Count the points that lie in a region, with the region cut into boxes first."""
    boxes = [polygon.bbox() for polygon in region.decompose_trapezoids_to_region(kdb.Polygon.TD_simple).each()]
    boxes = sorted((box.left, box.bottom, box.right, box.top) for box in boxes)
    count = 0
    for x, y in points:
        for left, bottom, right, top in boxes[:bisect.bisect_right(boxes, (x, math.inf))]:
            if left <= x < right and bottom <= y < top:
                count += 1
                break
    return count


def spread(values):
    if not values:
        return "none"
    return f"{min(values):.1f} / {statistics.median(values):.1f} / {max(values):.1f}"


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def component_places(path):
    """Return each placed component's master and lower-left corner in microns."""
    places = {}
    units = None
    inside_components = False
    for line in read_text(path, "DEF").splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside_components:
            match = COMPONENT.match(line)
            if match:
                if units is None:
                    fail(f"{path} gives no units before its components")
                places[match.group(1)] = (match.group(2), (int(match.group(3)) / units, int(match.group(4)) / units))
    if not places:
        fail(f"no placed components in {path}")
    return places


def window_of(design, x, y):
    return grid_index(design.x_edges, x), grid_index(design.y_edges, y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, one a seed")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the runs judged")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the SRAM macros (repeat for each)")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with the floorplan's bands")
    parser.add_argument("--out", required=True, help="folder for summary.txt and windows.csv")
    parser.add_argument("--start-def", help="DEF that an ECO started from, to tell the windows of the cells it added")
    parser.add_argument("--changed-nets", help="list of the nets that a metal-only ECO touched, to tell the windows of their wires")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    # Read the floorplan
    settings = read_settings(args.settings, ("macro_halo", "pin_channel", *BAND_SETTINGS))
    masters = read_macros(args.lef)
    print(f"reading {args.def_file}", flush=True)
    design = Design(args.def_file, masters, settings["macro_halo"])
    regions = class_regions(design, settings["pin_channel"], max(settings[name] for name in BAND_SETTINGS))

    # Collect the judged windows of each draw
    judged = collections.Counter()
    totals = collections.Counter()
    grid = design.columns * design.rows
    layout_digest = digest(args.def_file)
    for name in args.folders:
        folder = pathlib.Path(name)

        # Hold each run's own layout, where it kept one, to the DEF
        beside = folder.parent / "layout" / "final.def"
        if beside.exists():
            if digest(beside) != layout_digest:
                fail(f"{folder} judged {beside}, which differs from {args.def_file}")
            layout_note = f"layout {layout_digest[:8]} as the DEF"
        else:
            layout_note = f"no {beside}, so its layout is not checked"
        cells, count = window_cells(folder, design)
        counts = markers(folder)
        if len(cells) != count:
            fail(f"{count} windows in {folder} fall on {len(cells)} places of the grid")
        new = len(cells - set(judged))
        judged.update(cells)
        totals.update(counts)
        say(f"{folder}: {count} of {grid} windows, {new} not judged before, {sum(counts.values())} markers in {len(counts)} rules ({layout_note})")
    say(f"windows judged in total: {len(judged)} of {grid}")
    for rule, count in sorted(totals.items()):
        say(f"rule {rule}: {count}")

    # Class each window by the largest share of its core area
    units = design.units
    windows = []
    for column in range(design.columns):
        for row in range(design.rows):
            box = kdb.Box(*(round(value * units) for value in (design.x_edges[column], design.y_edges[row], design.x_edges[column + 1], design.y_edges[row + 1])))
            shares = {name: (region & kdb.Region(box)).area() / box.area() for name, region in regions.items()}
            ranked = sorted(shares.values(), reverse=True)
            if ranked[0] == 0:
                fail(f"window {column} {row} ({box.to_dtype(1 / units)}) holds no core area, so it has no class")
            if ranked[0] == ranked[1]:
                fail(f"window {column} {row} ({box.to_dtype(1 / units)}) is split evenly between two classes")
            windows.append({
                "column": column, "row": row,
                "box": box,
                "class": max(shares, key=shares.get),
                "shares": shares,
                "wire": design.wire[column, row],
                "segments": design.segments[column, row],
                "draws": judged[column, row],
            })

    # Count the placed logic cells in each window and each class's area
    per_window = collections.Counter((grid_index(design.x_edges, x / units), grid_index(design.y_edges, y / units)) for x, y in design.cells)
    cells_in = {name: inside(region, design.cells) for name, region in regions.items()}

    # Write the window table
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "windows.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["column", "row", "x0_um", "y0_um", "x1_um", "y1_um", "class", "macro_share", "channel_share", "cells_share",
                         "wire_um", "segments", "logic_cells", "draws_judged"])
        for window in windows:
            box = window["box"].to_dtype(1 / units)
            writer.writerow([window["column"], window["row"], f"{box.left:.3f}", f"{box.bottom:.3f}", f"{box.right:.3f}", f"{box.top:.3f}",
                             window["class"], *(f"{window['shares'][name]:.3f}" for name in CLASSES),
                             f"{window['wire']:.1f}", window["segments"], per_window[window["column"], window["row"]], window["draws"]])

    # Summarize by class, judged against unjudged
    say("")
    say(f"windows by class on {args.def_file} (die {design.die[2]:.3f} x {design.die[3]:.3f} um, {design.columns} x {design.rows} windows)")
    say("wire is signal wire length in um, segments count wires, vias and patches by their lower-left corner")
    say(f"{'class':8} {'area um2':>9} {'windows':>8} {'judged':>7} {'unjudged':>9} {'wire judged':>12} {'wire unjudged':>14} {'seg judged':>11} {'seg unjudged':>13}")
    groups = {name: [w for w in windows if w["class"] == name] for name in CLASSES}
    groups["all"] = windows
    for name, group in groups.items():
        seen = [w for w in group if w["draws"]]
        unseen = [w for w in group if not w["draws"]]
        area = sum(region.area() for region in regions.values()) if name == "all" else regions[name].area()
        say(f"{name:8} {area / units ** 2:9.0f} {len(group):8} {len(seen):7} {len(unseen):9} {sum(w['wire'] for w in seen):12.0f} {sum(w['wire'] for w in unseen):14.0f}"
            f" {sum(w['segments'] for w in seen):11} {sum(w['segments'] for w in unseen):13}")
    say("")
    say("wire per window in um, min / median / max")
    for name, group in groups.items():
        seen = [w["wire"] for w in group if w["draws"]]
        unseen = [w["wire"] for w in group if not w["draws"]]
        say(f"{name:8} judged {spread(seen):24} unjudged {spread(unseen)}")
    say("")
    for polygon in regions["channel"].merged().each():
        say(f"channel area {polygon.to_dtype(1 / units)}")
    say("logic cells placed in each class's area: " + ", ".join(f"{name} {cells_in[name]}" for name in CLASSES))

    # Tell which windows hold the cells that an ECO added, and how many of them were judged
    if args.start_def:
        before = component_places(args.start_def)
        after = component_places(args.def_file)
        added = [place for name, (master, place) in after.items() if name not in before and not master.startswith(SUPPORT_MASTERS)]
        if not added:
            fail(f"{args.def_file} adds no cell to {args.start_def}")
        holding = collections.Counter(window_of(design, x, y) for x, y in added)
        seen = [key for key in holding if judged[key]]
        say("")
        say(f"cells added since {args.start_def}: {len(added)} in {len(holding)} windows, {len(seen)} of them judged "
            f"({sum(holding[key] for key in seen)} of the cells)")

    # Tell which windows hold the wires of the nets that a metal-only ECO touched, and which of them were not judged
    if args.changed_nets:
        names = [line.strip() for line in read_text(args.changed_nets, "changed nets").splitlines() if line.strip()]
        if not names:
            fail(f"{args.changed_nets} names no net")
        routed = [name for name in names if design.net_windows.get(name)]
        holding = set().union(*(design.net_windows[name] for name in routed)) if routed else set()
        if not holding:
            fail(f"no net of {args.changed_nets} has a wire in {args.def_file}")
        unseen = sorted(key for key in holding if not judged[key])
        say("")
        say(f"changed nets: {len(names)}, {len(routed)} with wires, in {len(holding)} windows, {len(holding) - len(unseen)} of them judged")
        for column, row in unseen:
            say(f"unjudged window of changed nets: column {column} row {row} "
                f"({design.x_edges[column]:.1f} {design.y_edges[row]:.1f} {design.x_edges[column + 1]:.1f} {design.y_edges[row + 1]:.1f} um)")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print(f"wrote {out / 'summary.txt'} and {out / 'windows.csv'}")


if __name__ == "__main__":
    main()
