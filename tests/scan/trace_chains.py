#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^(){},]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
CHAIN_RECORD = re.compile(r"^chain (\d+): (\d+) flops", re.M)
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
AND_GATE = re.compile(r"^AND2")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = clean(name)
        pins = {pin: clean(net) for pin, net in PIN.findall(body) if net}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Fold each assign into one net name, so that scan_out[i] is found on its driver's net
    aliases = {}
    for target, source in ASSIGN.findall(text):
        aliases[clean(target)] = clean(source)
    return cells, loads, drivers, aliases


def follow(net, cells, loads, drivers, ports):
    """Walk the loads of a net through buffers, inverters and the scan_en output gates to the next scan input or port."""
    found = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        current, inversions, depth = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ports:
            found.append(("port", ports[current], inversions))
        for cell, pin in loads.get(current, []):
            master = cells[cell][0]
            # A cell that a metal-only change left dead keeps its input but drives nothing
            if not SCAN_FLOP.match(master) and "Y" not in cells[cell][1]:
                continue
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", cell, inversions))
            elif BUFFER.match(master) and pin == "A":
                stack.append((cells[cell][1]["Y"], inversions, depth + 1))
            elif INVERTER.match(master) and pin == "A":
                stack.append((cells[cell][1]["Y"], inversions + 1, depth + 1))
            elif AND_GATE.match(master) and pin in ("A", "B"):
                other = cells[cell][1].get("B" if pin == "A" else "A")
                if enable_port(other, cells, drivers) == "scan_en":
                    stack.append((cells[cell][1]["Y"], inversions, depth + 1))
    return found


def source_port(net, cells, drivers, inputs):
    """Walk a net back through buffers, inverters and clock gates to an input port."""
    for _ in range(200):
        if net in inputs:
            return net
        if net not in drivers:
            return None
        cell, _pin = drivers[net]
        master, pins = cells[cell]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A")
        elif CLOCK_GATE.match(master):
            net = pins.get("CLK")
        else:
            return None
    return None


def closed_gates(net, cells, drivers, inputs, cache):
    """List the clock gates on a clock path whose test enable is not on scan_en."""
    if net in cache:
        return cache[net]
    found = []
    current = net
    for _ in range(200):
        if current not in drivers:
            break
        cell, _pin = drivers[current]
        master, pins = cells[cell]
        if BUFFER.match(master) or INVERTER.match(master):
            current = pins.get("A")
        elif CLOCK_GATE.match(master):
            if enable_port(pins.get("SE"), cells, drivers) != "scan_en":
                found.append(cell)
            current = pins.get("CLK")
        else:
            break
    cache[net] = found
    return found


def enable_port(net, cells, drivers):
    """Walk a net back through buffers and pairs of inverters to the port that drives it."""
    inverted = False
    for _ in range(200):
        if net not in drivers:
            return None if inverted else net
        cell, _pin = drivers[net]
        master, pins = cells[cell]
        if BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            net = pins.get("A")
            inverted = not inverted
        else:
            return master
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--ring-chain", type=int, default=15)
    parser.add_argument("--record", help="layout log with the stitched chain lengths")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"trace: reading {args.netlist}")
    cells, loads, drivers, aliases = read_netlist(args.netlist)
    inputs = {f"scan_in[{i}]" for i in range(args.chains)} | {"core_clk", "ring_clk", "scan_en"}

    # Map the net on each scan output to its chain
    ports = {}
    for index in range(args.chains):
        port = f"scan_out[{index}]"
        ports[aliases.get(port, port)] = index
    flops = {name for name, (master, _pins) in cells.items() if SCAN_FLOP.match(master)}
    print(f"trace: {len(cells)} cells, {len(flops)} scan flops")

    record = {}
    if args.record:
        record = {int(index): int(length) for index, length in CHAIN_RECORD.findall(open(args.record).read())}
        print(f"trace: {len(record)} chain lengths recorded in {args.record}")

    misses = []
    on_chain = set()
    gate_cache = {}
    closed = set()
    rows = []
    for index in range(args.chains):
        clock = "ring_clk" if index == args.ring_chain else "core_clk"
        net = f"scan_in[{index}]"
        length = 0
        inversions = 0
        wrong_clock = 0
        wrong_enable = 0
        gated = 0
        end = None
        while True:
            found = follow(net, cells, loads, drivers, ports)
            if len(found) != 1:
                where = f"after {length} flops" if length else "at its input"
                misses.append(f"chain {index} forks or stops {where} ({len(found)} successors)")
                break
            kind, target, steps = found[0]
            inversions += steps
            if kind == "port":
                end = target
                break
            if target in on_chain:
                misses.append(f"chain {index} reaches {target} twice or from another chain")
                break
            on_chain.add(target)
            length += 1
            inversions += 1
            pins = cells[target][1]
            if source_port(pins.get("CLK"), cells, drivers, inputs) != clock:
                wrong_clock += 1
            if enable_port(pins.get("SE"), cells, drivers) != "scan_en":
                wrong_enable += 1
            gates = closed_gates(pins.get("CLK"), cells, drivers, inputs, gate_cache)
            if gates:
                gated += 1
                closed.update(gates)
            net = pins["QN"]
        if end is not None and end != index:
            misses.append(f"chain {index} ends on scan_out[{end}]")
        if wrong_clock:
            misses.append(f"chain {index} has {wrong_clock} flops not clocked from {clock}")
        if wrong_enable:
            misses.append(f"chain {index} has {wrong_enable} flops whose SE is not on scan_en")
        if gated:
            misses.append(f"chain {index} has {gated} flops behind clock gates whose test enable is not on scan_en")
        expected = record.get(index, length)
        if expected != length:
            misses.append(f"chain {index} has {length} flops, the layout stitched {expected}")
        print(f"trace: chain {index} on {clock}: {length} flops, {inversions} inversions")
        rows.append((index, expected, inversions))

    # Every scan flop belongs to exactly one chain
    left = flops - on_chain
    if left:
        misses.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")

    if closed:
        example = sorted(closed)[0]
        source = enable_port(cells[example][1].get("SE"), cells, drivers)
        misses.append(f"{len(closed)} clock gates on chain clocks stay shut in shift, such as {example} with its test enable on {source}")

    # Write the table for the testbench even with misses, so that the simulation shows them too
    with open(args.out, "w") as table:
        for index, length, inversions in rows:
            table.write(f"chain {index} length {length} inversions {inversions}\n")
    for miss in misses:
        print(f"trace: MISS {miss}")
    print(f"trace: {'FAIL' if misses else 'PASS'}, {len(on_chain)} of {len(flops)} scan flops on {args.chains} chains")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
