#!/usr/bin/env python3
"""Damaged copies of an abstract."""

import re
import sys

source, moved_target, unparsed_target = sys.argv[1:4]
text = open(source).read()


def damage(pattern, replacement, what):
    global text
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"damage_lef: no {what} in {source}")
    print(f"damage_lef: {what}")


# Move one bin bit along the west edge by one track
def moved(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{x1:g} {y1 + 0.144:g} {x2:g} {y2 + 0.144:g}"


damage(r"(PIN s_bin_tdata\[5\]\n.*?RECT\s+)([-0-9. ]+?)(?= ;)", moved, "s_bin_tdata[5] moved up 0.144 um")

# Turn the result ready into an output
damage(r"(PIN m_res_tready\n\s+DIRECTION )INPUT", r"\1OUTPUT", "m_res_tready made an output")

# Put one VDD strap on M8
damage(r"(PIN VDD\n.*?LAYER )M9", r"\1M8", "VDD straps put on M8")

# Cover the supply layer with an obstruction
damage(r"(\n  OBS\n)", r"\1    LAYER M9 ;\n     RECT  0 0 186.462 223.02 ;\n", "M9 obstruction over the supply straps")

# Drop a scan output
damage(r"  PIN scan_out\[3\]\n.*?END scan_out\[3\]\n", "", "scan_out[3] dropped")
open(moved_target, "w").write(text)

# Add a statement that the check does not know
text = open(source).read()
damage(r"(PIN core_clk\n)", r"\1    TAPERRULE wide ;\n", "unknown statement in core_clk")
open(unparsed_target, "w").write(text)
