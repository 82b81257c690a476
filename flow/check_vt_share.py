#!/usr/bin/env python3
# SLVT share of a netlist's cells

import argparse
import collections
import re
import sys

LIMIT_PCT = 25.0
CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "defparam"}

parser = argparse.ArgumentParser()
parser.add_argument("netlists", nargs="+")
arguments = parser.parse_args()

failed = False
for path in arguments.netlists:
    print(f"vt share: reading {path}")
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        print(f"FAIL {path}: {error.strerror}")
        failed = True
        continue

    # Drop comments, then count leaf instances by master
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = set(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M))
    masters = collections.Counter(
        match.group(1) for match in INSTANCE.finditer(text)
        if match.group(1) not in KEYWORDS and match.group(1) not in modules
    )

    # Sort masters into flavours, fill and taps, and the rest (macros)
    flavours = collections.Counter()
    left_out = collections.Counter()
    for master, count in masters.items():
        flavour = CELL.search(master)
        if flavour and not FILL.match(master):
            flavours[flavour.group(1)] += count
        else:
            left_out[master] += count
    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL {path}: no standard cells found")
        failed = True
        continue

    share = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    failed |= verdict == "FAIL"
    others = ", ".join(f"{count} {master}" for master, count in sorted(left_out.items())) or "none"
    print(f"  cells {cells}: SLVT {flavours['SL']}, LVT {flavours['L']}, RVT {flavours['R']}")
    print(f"  left out: {others}")
    print(f"{verdict} {path}: SLVT {share:.1f}% of cells (limit {LIMIT_PCT:.0f}%)")

sys.exit(1 if failed else 0)
