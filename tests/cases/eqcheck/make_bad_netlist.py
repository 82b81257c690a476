#!/usr/bin/env python3
# Bad netlist for the equivalence check
#
# Writes a copy of a netlist in which its 1000th two-input NAND is replaced
# by a NOR, so that the check must report a difference.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
matches = list(re.finditer(r'^\s*NAND2xp33_ASAP7_75t_', text, re.M))
if len(matches) < 1000:
    sys.exit("fewer than 1000 NAND2xp33 cells in the netlist")
start = matches[999].start()
text = text[:start] + text[start:].replace('NAND2xp33', 'NOR2xp33', 1)
open(target, 'w').write(text)
print(f"replaced NAND2xp33 number 1000 by a NOR2xp33 in {target}")
