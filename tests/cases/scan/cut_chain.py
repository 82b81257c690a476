#!/usr/bin/env python3
"""Netlist copy with one flop taken out of a scan chain"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../scan"))
import trace_chains

source, target = sys.argv[1], sys.argv[2]
chain = int(sys.argv[3]) if len(sys.argv) > 3 else 3
cells, loads, drivers, aliases = trace_chains.read_netlist(source)

# Walk the chain to its middle flop and the one after it
ports = {aliases.get(f"scan_out[{i}]", f"scan_out[{i}]"): i for i in range(16)}
order = []
net = f"scan_in[{chain}]"
while True:
    found = trace_chains.follow(net, cells, loads, drivers, ports)
    if len(found) != 1 or found[0][0] != "flop":
        break
    order.append(found[0][1])
    net = cells[found[0][1]][1]["QN"]
middle = len(order) // 2
removed, successor = order[middle], order[middle + 1]
removed_in = cells[removed][1]["SI"]
removed_out = cells[removed][1]["QN"]


# Rewrite one pin of one instance
def reconnect(text, instance, pin, net):
    pattern = re.compile(r"(\s" + re.escape(instance) + r"\s*\(.*?\." + pin + r"\()([^)]*)(\))", re.S)
    text, count = pattern.subn(lambda m: m.group(1) + net + m.group(3), text, count=1)
    if count != 1:
        sys.exit(f"cut: no pin {pin} on {instance}")
    return text


def verilog_name(name):
    return name if re.fullmatch(r"\w+", name) else "\\" + name + " "


# Feed the successor from the removed flop's input, and loop the removed flop on itself
text = open(source).read()
text = reconnect(text, verilog_name(successor), "SI", verilog_name(removed_in))
text = reconnect(text, verilog_name(removed), "SI", verilog_name(removed_out))
open(target, "w").write(text)
print(f"cut: chain {chain} of {len(order)} flops loses {removed} (position {middle})")
