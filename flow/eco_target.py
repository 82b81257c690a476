#!/usr/bin/env python3
"""Functional ECO target netlist."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"QN", "Q", "Y", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
BUS_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", re.M)
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$")


def key(name):
    """Register or gate name without the escape and the synthesis suffix."""
    return name.lstrip("\\").split("$")[0] if not name.lstrip("\\").startswith("clockgate$") else name.lstrip("\\")


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "ASYNC"))


def is_gate(cell):
    return cell.startswith("ICG")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_macro(cell):
    return cell.startswith("fake")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        header_end = text.index(");") + 2
        self.header = text[:header_end]
        self.ports = {}
        for match in DECLARATION.finditer(text):
            self.ports[match.group(3)] = (match.group(1), match.group(2) or "")
        self.cells = {}
        for match in INSTANCE.finditer(text[header_end:]):
            cell, name, body = match.groups()
            if cell in ("input", "output", "wire", "module"):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = net.strip("{} \n").replace("\n", " ").split(",")
                    bits = [bit.strip() for bit in bits]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = net
            self.cells[name] = [cell, pins]
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (is_macro(cell) and pin.split("[")[0].endswith("_out")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def source(self, net):
        """Follow a net back through buffers to the pin that drives it."""
        while net in self.driver:
            name, pin = self.driver[net]
            cell, pins = self.cells[name]
            if not is_buffer(cell):
                return name, pin
            net = pins["A"]
        return None, net

    def inverted_source(self, net):
        """Follow a net back through buffers and inverters, counting the inverters."""
        inverted = False
        while net in self.driver:
            name, pin = self.driver[net]
            cell, pins = self.cells[name]
            if cell.startswith("INV"):
                inverted = not inverted
            elif not is_buffer(cell):
                return name, pin, inverted
            net = pins["A"]
        return None, net, inverted

    def clock_parent(self, name, clock_pin="CLK"):
        """The gate (or port) that clocks a register, macro or gate."""
        cell, pins = self.cells[name]
        driver, pin = self.source(pins[clock_pin])
        if driver is None:
            return ("port", pin)
        if not is_gate(self.cells[driver][0]):
            raise SystemExit(f"eco target: {name} is clocked from {driver}, which is no gate")
        return ("gate", driver)


MACRO_CLOCKS = ("clk", "rclk", "wclk")


def clock_sinks(netlist):
    sinks = {}
    for name, (cell, pins) in netlist.cells.items():
        if is_register(cell) or is_gate(cell):
            sinks[name] = netlist.clock_parent(name)
        elif is_macro(cell):
            for pin in MACRO_CLOCKS:
                if pin in pins:
                    sinks[(name, pin)] = netlist.clock_parent(name, pin)
    return sinks


def emit_name(name):
    return name if PLAIN.match(name) else name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    new = Netlist(args.new)
    start = Netlist(args.start)
    report = open(args.report, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    # Match registers, macros and gates by name; gates of inferred banks by the registers they clock
    start_by_key = {key(n): n for n, (c, _) in start.cells.items() if is_register(c) or is_macro(c) or is_gate(c)}
    new_registers = [n for n, (c, _) in new.cells.items() if is_register(c)]
    added = sorted(n for n in new_registers if key(n) not in start_by_key)
    new_keys = {key(m) for m in new_registers}
    lost = sorted(n for n, (c, _) in start.cells.items() if is_register(c) and key(n) not in new_keys)
    if lost:
        raise SystemExit(f"eco target: {len(lost)} registers of the start layout are gone, such as {lost[:3]}")
    say(f"registers: {len(new_registers)} in the new netlist, {len(added)} new")
    for name in added:
        say(f"new register {key(name)}")

    start_sinks = clock_sinks(start)
    new_sinks = clock_sinks(new)

    # Each start gate takes the enable of the new gate that clocks its registers
    start_gates = {n for n, (c, _) in start.cells.items() if is_gate(c)}
    members = collections.defaultdict(list)
    for sink, (kind, parent) in start_sinks.items():
        if kind == "gate":
            members[parent].append(sink)
    gate_map = {}
    for gate in sorted(start_gates):
        candidates = set()
        for sink in members[gate]:
            sink_name, pin = sink if isinstance(sink, tuple) else (sink, None)
            if pin is None and is_gate(start.cells[sink_name][0]):
                continue
            new_name = start_by_key_inverse(new, key(sink_name))
            if new_name is None:
                raise SystemExit(f"eco target: {sink} of gate {gate} is not in the new netlist")
            kind, parent = new_sinks[(new_name, pin) if pin else new_name]
            if kind != "gate":
                raise SystemExit(f"eco target: {sink} lost its gate {gate}")
            candidates.add(parent)
        if not candidates and not gate.startswith("\\clockgate$") and gate in new.cells:
            candidates.add(gate)
        enables = {new.cells[c][1]["ENA"] for c in candidates}
        if len(enables) != 1:
            raise SystemExit(f"eco target: the registers of {gate} take {len(enables)} enables in the new netlist")
        gate_map[gate] = sorted(candidates)[0]

    # New registers hang on a start gate of the same enable and parent, else on a gate of their own
    enable_owner = collections.defaultdict(list)
    for gate, new_gate in gate_map.items():
        enable_owner[new.cells[new_gate][1]["ENA"]].append(gate)
    placement_gate = {}
    new_gates = {}
    for name in added:
        kind, parent = new_sinks[name]
        if kind == "port":
            placement_gate[name] = ("port", parent)
            continue
        owners = enable_owner.get(new.cells[parent][1]["ENA"], [])
        owners = [g for g in owners if same_parent(start, new, start_sinks, new_sinks, g, gate_map[g], gate_map)]
        if owners:
            chosen = min(owners, key=lambda g: (len(members[g]), g))
            members[chosen].append(name)
            placement_gate[name] = ("gate", chosen)
        else:
            gate_name = "eco_" + parent.lstrip("\\").replace("$", "_")
            new_gates[parent] = gate_name
            placement_gate[name] = ("gate", gate_name)
    for name in added:
        say(f"new register {key(name)} on {placement_gate[name][1]}")
    for parent, gate_name in sorted(new_gates.items()):
        say(f"new gate {gate_name} for {parent}")

    # Build the target: the new logic, the start layout's gates, masters and scan chains
    scan_enable = "scan_en"
    out_cells = {}
    gclk = {}
    for gate in start_gates:
        gclk[gate] = "eco_gclk_" + gate.lstrip("\\").replace("$", "_").replace(".", "_").replace("[", "_").replace("]", "_")
    for parent, gate_name in new_gates.items():
        gclk[gate_name] = "eco_gclk_" + gate_name

    def new_clock(kind, parent):
        if kind == "port":
            return parent
        return gclk[parent]

    def start_parent_clock(name):
        kind, parent = start_sinks[name]
        return new_clock(kind, parent)

    shift_inverters = {}
    for name, (cell, pins) in new.cells.items():
        if is_gate(cell):
            continue
        pins = dict(pins)
        start_name = start_by_key.get(key(name))
        if is_register(cell):
            if start_name is not None:
                start_cell, start_pins = start.cells[start_name]
                pins["CLK"] = start_parent_clock(start_name)
                cell = start_cell
                name = start_name
                if "SI" in start_pins:
                    source, pin, inverted = start.inverted_source(start_pins["SI"])
                    if source is None:
                        pins["SI"] = pin
                    else:
                        previous = start_by_key_inverse(new, key(source))
                        if previous is None:
                            raise SystemExit(f"eco target: the shift input of {start_name} comes from {source} ({start.cells[source][0]})")
                        pins["SI"] = new.cells[previous][1]["QN"]
                        if inverted:
                            shift_inverters[pins["SI"]] = "eco_shift_inverted_" + str(len(shift_inverters))
                            pins["SI"] = shift_inverters[pins["SI"]]
                    pins["SE"] = scan_enable
            else:
                kind, parent = placement_gate[name]
                pins["CLK"] = new_clock(kind, parent)
                match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(L|SL)$", cell)
                if match is None:
                    raise SystemExit(f"eco target: new register {name} is a {cell}, which has no scan twin")
                cell = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
                pins["SE"] = scan_enable
                pins["SI"] = pins["QN"]
        elif is_macro(cell):
            start_name = start_by_key[key(name)]
            for clock_pin in MACRO_CLOCKS:
                if clock_pin in pins:
                    kind, parent = start_sinks[(start_name, clock_pin)]
                    pins[clock_pin] = new_clock(kind, parent)
        out_cells[name] = [cell, pins]

    # Inverters that the start layout's repairs put into some shift paths
    for source_net, inverted_net in shift_inverters.items():
        out_cells[inverted_net.replace("_inverted_", "_inverter_")] = ["INVx1_ASAP7_75t_L", {"A": source_net, "Y": inverted_net}]

    # Gates: the start layout's, each with the enable of its new counterpart, and the new ones
    for gate in start_gates:
        cell = start.cells[gate][0]
        new_gate = gate_map[gate]
        out_cells[gate] = [cell, {"CLK": start_parent_clock(gate), "ENA": new.cells[new_gate][1]["ENA"],
                                  "SE": scan_enable, "GCLK": gclk[gate]}]
    for parent, gate_name in new_gates.items():
        kind, grand = new_sinks[parent]
        clock = new_clock(kind, grand) if kind == "port" else gclk[gate_map_inverse(gate_map, grand)]
        out_cells["\\" + gate_name if not PLAIN.match(gate_name) else gate_name] = [
            "ICGx2_ASAP7_75t_L", {"CLK": clock, "ENA": new.cells[parent][1]["ENA"], "SE": scan_enable,
                                  "GCLK": gclk[gate_name]}]

    # Scan outputs: the start layout's gates on the last flop of each chain
    for name, (cell, pins) in start.cells.items():
        if name.startswith("scan_out_gate_"):
            source, pin = start.source(pins["A"])
            chain_end = new.cells[start_by_key_inverse(new, key(source))][1]["QN"]
            index = name.rsplit("_", 1)[1]
            out_cells[name] = [cell, {"A": chain_end, "B": scan_enable, "Y": f"scan_out[{index}]"}]
    for name in list(out_cells):
        pins = out_cells[name][1]
        if any(net.startswith("scan_out[") for pin, net in pins.items() if pin in OUTPUT_PINS) and not name.startswith("scan_out_gate_"):
            del out_cells[name]

    # Drop what drives nothing, ties of the gates' test enables among them
    while True:
        used = collections.Counter()
        for cell, pins in out_cells.values():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    used[net] += 1
        dead = [n for n, (c, pins) in out_cells.items()
                if not is_register(c) and not is_macro(c) and not is_gate(c)
                and all(used[net] == 0 and net not in new.ports and "[" not in net for p, net in pins.items() if p in OUTPUT_PINS)]
        if not dead:
            break
        for name in dead:
            del out_cells[name]

    # Write the target
    nets = set()
    for cell, pins in out_cells.values():
        nets.update(pins.values())
    with open(args.out, "w") as out:
        out.write("// Target netlist of the functional ECO, written by flow/eco_target.py\n")
        out.write(new.header + "\n")
        for port, (direction, width) in new.ports.items():
            out.write(f"  {direction} {width}{port};\n")
        for net in sorted(nets):
            base = net.split("[")[0]
            if base in new.ports:
                continue
            out.write(f"  wire {emit_name(net)};\n")
        for name, (cell, pins) in sorted(out_cells.items()):
            buses = collections.defaultdict(dict)
            for pin, net in pins.items():
                match = BUS_BIT.match(pin)
                if match and is_macro(cell):
                    buses[match.group(1)][int(match.group(2))] = net
                else:
                    buses[pin] = net
            connections = []
            for pin, net in sorted(buses.items()):
                if isinstance(net, dict):
                    net = "{" + ", ".join(emit_name(net[index]) for index in sorted(net, reverse=True)) + "}"
                else:
                    net = emit_name(net)
                connections.append(f".{pin}({net})")
            body = ", ".join(connections)
            out.write(f"  {cell} {emit_name(name)} ({body});\n")
        out.write("endmodule\n")
    say(f"target: {len(out_cells)} cells, {len(added)} new registers, {len(new_gates)} new gates")


_inverse_cache = {}


def start_by_key_inverse(netlist, name_key):
    table = _inverse_cache.get(id(netlist))
    if table is None:
        table = {key(n): n for n, (c, _) in netlist.cells.items() if is_register(c) or is_macro(c) or is_gate(c)}
        _inverse_cache[id(netlist)] = table
    return table.get(name_key)


def gate_map_inverse(gate_map, new_gate):
    for gate, mapped in gate_map.items():
        if mapped == new_gate:
            return gate
    raise SystemExit(f"eco target: no start gate for {new_gate}")


def same_parent(start, new, start_sinks, new_sinks, gate, new_gate, gate_map):
    kind, parent = start_sinks[gate]
    new_kind, new_parent = new_sinks[new_gate]
    if kind != new_kind:
        return False
    if kind == "port":
        return parent == new_parent
    return gate_map.get(parent) == new_parent


if __name__ == "__main__":
    sys.exit(main())
