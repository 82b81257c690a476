#!/usr/bin/env python3
"""Netlist copy with every clock gate's test enable on scan_en"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find the nets of the tie-low cells
tied = set(re.findall(r"TIELOx\w+\s+\S+\s*\(\s*\.L\(([^)\s]+)\)\s*\)", text))

# Move each gate's test enable from a tie-low net to scan_en
moved = 0


def move(match):
    global moved
    body = match.group(0)
    net = re.search(r"\.SE\(([^)\s]+)\)", body)
    if net and net.group(1) in tied:
        moved += 1
        return body.replace(net.group(0), ".SE(scan_en)")
    return body


text = re.sub(r"^\s*ICG\w+\s+\S+\s*\(.*?\);", move, text, flags=re.S | re.M)
open(target, "w").write(text)
print(f"gates: {moved} clock gates moved from a tie-low test enable to scan_en")
