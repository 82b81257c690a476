#!/usr/bin/env python3
# Solver cells by function

import argparse
import collections
import gzip
import re
import sys


class NetlistError(Exception):
    pass


# Functions in table order. Names below are the flat netlist's, with "." between levels.
FUNCTIONS = [
    ("estimate datapath", "Estimate engine datapath"),
    ("equalizer datapath", "Equalizer engine datapath"),
    ("estimate root", "Estimate engine root unit"),
    ("equalizer root", "Equalizer engine root unit"),
    ("entry registers", "Entry registers"),
    ("entry writes", "Entry write selection"),
    ("operand multiplexers", "Entry operand multiplexers"),
    ("pivot registers", "Other working registers"),
    ("loader", "Loader"),
    ("rounding and output", "Rounding and output"),
    ("control", "Control and sequencing"),
    ("unassigned", "Unassigned"),
]

TABLE_ORDER = [key for key, _ in FUNCTIONS]

# Modules kept in synthesis, every cell of which goes to one function
MODULES = [
    (r"u_engine_estimate\.u_datapath\.", "estimate datapath"),
    (r"u_engine_equalizer\.u_datapath\.", "equalizer datapath"),
    (r"u_engine_estimate\.u_root\.", "estimate root"),
    (r"u_engine_equalizer\.u_root\.", "equalizer root"),
    (r"u_loader\.", "loader"),
]

ENGINE = r"u_engine_(estimate|equalizer)\."

# Registers outside those modules, by name, the first match counting
REGISTERS = [
    (ENGINE + r"entry\[", "entry registers"),
    (ENGINE + r"(reciprocal|reciprocal_exponent|diagonal_original|gram_diagonal|column_max|gram_shift)\[", "pivot registers"),
    (ENGINE + r"column_tracking\.final_held_(value|column)\[", "pivot registers"),
    (ENGINE, "control"),
    (r"(estimate_(valid|index|value|rounding_held)|scratch_write_\w+|solution_held\w*|coefficient\w*|mat_wdata"
     r"|writer_(row|request)|out_\w+|b_(exponent|scale))\b", "rounding and output"),
    (r"(a_\w+|b_(subcarrier|pass|slot|estimate_zero|estimate_singular)|lock_(valid|writer))\b", "control"),
]

# Input ports of the unit, by the function that takes them
INPUTS = [
    (r"job_\w+|mat_rdata", "loader"),
    (r"scratch_read_data|est_ready", "rounding and output"),
    (r"\w+", "control"),
]

# Output ports of the unit, by the function that drives them
PORTS = [
    (r"scratch_\w+|est_\w+|mat_wdata|done_\w+", "rounding and output"),
    (r"job_ready", "loader"),
    (r"\w+", "control"),
]

# The datapath and root inputs that the entries feed
OPERAND_TARGETS = ("estimate datapath", "equalizer datapath", "estimate root", "equalizer root")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Read cell areas, pin directions and which cells store state
def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open_text(path) as stream:
            for line in stream:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cells[name] = {"area": None, "outputs": set(), "inputs": set(), "state": False, "gate": False}
                    pin = None
                    continue
                if name is None:
                    continue
                match = re.match(r"area\s*:\s*([0-9.eE+-]+)", line)
                if match and cells[name]["area"] is None:
                    cells[name]["area"] = float(match.group(1))
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    cells[name]["outputs" if match.group(1) == "output" else "inputs"].add(pin)
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", line):
                    cells[name]["state"] = True
                if line.startswith("clock_gating_integrated_cell"):
                    cells[name]["state"] = True
                    cells[name]["gate"] = True
    for name, cell in cells.items():
        if cell["area"] is None:
            raise NetlistError(f"no area for cell {name} in the Liberty files")
    return cells


# Split a structural netlist into statements, keeping escaped names whole
def statements(text):
    def blank(match):
        return "\n" * match.group(0).count("\n")

    text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"^(\s*)endmodule\b", r"\1endmodule;", text, flags=re.M)
    current = []
    started = False
    line_number = 1
    start = 1
    index = 0
    while index < len(text):
        char = text[index]
        if not started and not char.isspace() and char != ";":
            started = True
            start = line_number
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            yield start, "".join(current).strip()
            current = []
            started = False
        else:
            current.append(char)
        if char == "\n":
            line_number += 1
        index += 1
    rest = "".join(current).strip()
    if rest and rest != "endmodule":
        raise NetlistError(f"line {start}: statement without ';': {rest[:80]}")


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
NET = re.compile(r"^\s*(" + IDENTIFIER + r")\s*(\[\s*\d+\s*\])?\s*$")
CONSTANT = re.compile(r"^\s*\d*'[bBhHdD][0-9a-fA-FxXzZ_]+\s*$")


def net_name(text, line):
    if CONSTANT.match(text):
        return None
    match = NET.match(text)
    if not match:
        raise NetlistError(f"line {line}: cannot read the connection '{text.strip()[:60]}'")
    name = match.group(1).strip()
    if name.startswith("\\"):
        name = name[1:]
    index = match.group(2)
    if index:
        name += "[" + index.strip()[1:-1].strip() + "]"
    return name


def bits(declaration, line):
    match = re.match(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", declaration, re.S)
    if not match:
        raise NetlistError(f"line {line}: cannot read the declaration '{declaration[:60]}'")
    names = [name.strip() for name in match.group(5).split(",") if name.strip()]
    result = []
    for name in names:
        if name.startswith("\\"):
            name = name[1:]
        if match.group(2):
            high = int(match.group(3))
            low = int(match.group(4))
            for bit in range(min(low, high), max(low, high) + 1):
                result.append(f"{name}[{bit}]")
        else:
            result.append(name)
    return match.group(1), result


# Read one flat module: ports and cell instances with their connections
def read_netlist(path, top):
    with open_text(path) as stream:
        text = stream.read()
    module = None
    found = False
    ports = {}
    instances = {}
    assigns = []
    for line, statement in statements(text):
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if module == top:
                found = True
            module = None
            if not statement:
                continue
        if statement.startswith("module"):
            match = re.match(r"module\s+(\S+)\s*\(", statement)
            if not match:
                raise NetlistError(f"line {line}: cannot read the module header")
            module = match.group(1).lstrip("\\")
            continue
        if module is None:
            raise NetlistError(f"line {line}: statement outside a module: {statement[:60]}")
        if module != top:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            direction, names = bits(statement, line)
            for name in names:
                ports[name] = direction
            continue
        if keyword == "wire":
            bits(statement, line)
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise NetlistError(f"line {line}: cannot read the assignment")
            assigns.append((net_name(match.group(1), line), net_name(match.group(2), line)))
            continue
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError(f"line {line}: cannot read the statement '{statement[:80]}'")
        cell_type = match.group(1)
        name = match.group(2).strip().lstrip("\\")
        pins = {}
        body = match.group(3).strip()
        if body:
            for connection in re.split(r",\s*(?=\.)", body):
                pin_match = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                if not pin_match:
                    raise NetlistError(f"line {line}: cannot read the pin connection '{connection.strip()[:60]}'")
                pins[pin_match.group(1)] = net_name(pin_match.group(2), line) if pin_match.group(2).strip() else None
        if name in instances:
            raise NetlistError(f"line {line}: instance {name} appears twice")
        instances[name] = (cell_type, pins)
    if not found:
        raise NetlistError(f"module {top} not found or not closed in {path}")
    return ports, instances, assigns


def first_match(rules, name):
    for pattern, function in rules:
        if re.match(pattern, name):
            return function
    return None


class Design:
    def __init__(self, ports, instances, assigns, library):
        self.ports = ports
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        alias = {target: source for target, source in assigns if target is not None and source is not None}

        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        self.connections = {}
        for name, (cell_type, pins) in instances.items():
            if cell_type not in library:
                raise NetlistError(f"cell {name} is of type {cell_type}, which no Liberty file given defines")
            cell = library[cell_type]
            self.connections[name] = {pin: resolve(net) for pin, net in pins.items() if net is not None}
            for pin, net in self.connections[name].items():
                if pin in cell["outputs"]:
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif pin in cell["inputs"]:
                    self.loads[net].append((name, pin))
                else:
                    raise NetlistError(f"cell {name} ({cell_type}) has no pin {pin}")
        self.port_loads = collections.defaultdict(list)
        self.input_ports = set()
        for port, direction in ports.items():
            if direction == "output":
                self.port_loads[resolve(port)].append(port)
            else:
                self.input_ports.add(resolve(port))

    def is_state(self, name):
        return self.library[self.instances[name][0]]["state"]

    def is_gate(self, name):
        return self.library[self.instances[name][0]]["gate"]

    def outputs(self, name):
        cell = self.library[self.instances[name][0]]
        return [net for pin, net in self.connections[name].items() if pin in cell["outputs"]]

    def inputs(self, name):
        cell = self.library[self.instances[name][0]]
        return [net for pin, net in self.connections[name].items() if pin in cell["inputs"]]

    def fanout(self, name):
        for net in self.outputs(name):
            for load, _ in self.loads.get(net, []):
                yield load

    def fanout_ports(self, name):
        for net in self.outputs(name):
            yield from self.port_loads.get(net, [])

    def fanin_ports(self, name):
        for net in self.inputs(name):
            if net in self.input_ports:
                yield net

    def fanin(self, name):
        for net in self.inputs(name):
            if net in self.driver:
                yield self.driver[net][0]


def attribute(design):
    function = {}
    how = {}
    module_of = {}

    # Give whole modules and named registers their function
    for name in design.instances:
        module = first_match(MODULES, name)
        if module:
            module_of[name] = module
            function[name] = module
            how[name] = "module"
        elif design.is_state(name) and not design.is_gate(name):
            register = first_match(REGISTERS, name)
            if register:
                function[name] = register
                how[name] = "register name"

    # Give each clock gate the function of most registers behind it, the first in table order on a tie
    for name in design.instances:
        if name in function or not design.is_gate(name):
            continue
        behind = collections.Counter(function.get(load) for load in design.fanout(name))
        if behind and None not in behind:
            role = max(behind, key=lambda key: (behind[key], -TABLE_ORDER.index(key)))
            function[name] = "entry writes" if role == "entry registers" else role
            how[name] = "clock gate" if len(behind) == 1 else "clock gate, most registers"

    logic = [name for name in design.instances if name not in function and not design.is_state(name)]
    logic_set = set(logic)
    order = topological(design, logic, logic_set)

    # Collect what each cell of logic feeds, through logic, in reverse order
    sinks = {}
    for name in reversed(order):
        found = {first_match(PORTS, port.split("[")[0]) for port in design.fanout_ports(name)}
        for load in design.fanout(name):
            if load in logic_set:
                found |= sinks[load]
            elif load in function:
                found.add(function[load])
            else:
                found.add("unassigned")
        sinks[name] = found

    # Collect what feeds each cell of logic, through logic, in order
    sources = {}
    for name in order:
        found = {first_match(INPUTS, port.split("[")[0]) for port in design.fanin_ports(name)}
        for source in design.fanin(name):
            if source in logic_set:
                found |= sources[source]
            elif source in function:
                found.add(function[source])
            else:
                found.add("unassigned")
        sources[name] = found

    # Mark the logic on paths from the entries to the datapath and root inputs
    from_entries = set()
    for name in order:
        if any(function.get(source) == "entry registers" or source in from_entries for source in design.fanin(name)):
            from_entries.add(name)
    to_operands = set()
    for name in reversed(order):
        if any(module_of.get(load) in OPERAND_TARGETS or load in to_operands for load in design.fanout(name)):
            to_operands.add(name)

    multiplexers = from_entries & to_operands
    selects = set()
    for name in reversed(order):
        loads = list(design.fanout(name))
        if name not in multiplexers and loads and not list(design.fanout_ports(name)) \
                and all(load in multiplexers or load in selects for load in loads):
            selects.add(name)

    for name in logic:
        fed = {"entry writes" if role == "entry registers" else role for role in sinks[name]}
        fed_by = sources[name]
        if name in multiplexers:
            function[name] = "operand multiplexers"
            how[name] = "entry to operand"
        elif name in selects:
            function[name] = "operand multiplexers"
            how[name] = "operand select"
        elif len(fed) == 1 and fed <= set(OPERAND_TARGETS):
            function[name] = "pivot registers" if "pivot registers" in fed_by else "control"
            how[name] = "datapath input"
        elif len(fed) == 1 and "unassigned" not in fed:
            function[name] = fed.pop()
            how[name] = "fan-out"
        elif len(fed_by) == 1 and "unassigned" not in fed_by:
            function[name] = fed_by.pop()
            how[name] = "fan-in"
        elif "control" in fed_by or "control" in fed:
            function[name] = "control"
            how[name] = "mixed, with control"
        elif not design.inputs(name):
            function[name] = "control"
            how[name] = "constant"

    for name in design.instances:
        if name not in function:
            function[name] = "unassigned"
            how[name] = "none"
    return function, how


# Order the logic so that every cell comes after the cells that feed it
def topological(design, logic, logic_set):
    waiting = {name: sum(1 for source in design.fanin(name) if source in logic_set) for name in logic}
    ready = [name for name in logic if waiting[name] == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for load in design.fanout(name):
            if load in logic_set:
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
    if len(order) != len(logic):
        looped = sorted(name for name in logic if waiting[name] > 0)
        raise NetlistError(f"{len(looped)} cells lie on combinational loops, such as {looped[0]}")
    return order


def main():
    parser = argparse.ArgumentParser(description="Attribute the cells of a flat solver netlist to its functions.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ceq_solver")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--complete", action="store_true", help="fail if any cell stays unassigned")
    parser.add_argument("--cells", help="write each cell's function and rule to this file")
    arguments = parser.parse_args()

    try:
        print(f"reading {len(arguments.liberty)} Liberty files", flush=True)
        library = read_liberty(arguments.liberty)
        print(f"reading {arguments.netlist}", flush=True)
        ports, instances, assigns = read_netlist(arguments.netlist, arguments.top)
        design = Design(ports, instances, assigns, library)
        function, how = attribute(design)
    except (NetlistError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    print(f"{len(instances)} cells, {len(ports)} port bits", flush=True)

    # Refuse a netlist whose names do not show the kept modules' logic and the entries
    found = {function[name] for name in instances if how[name] == "module" and not design.is_state(name)}
    found |= {function[name] for name in instances if how[name] == "register name"}
    missing = [key for key in [role for _, role in MODULES] + ["entry registers"] if key not in found]
    if missing:
        print(f"error: no cell of {', '.join(missing)} in {arguments.netlist}; the netlist must be the solver's, "
              "written flat from a synthesis that kept those modules, with their paths in its names", file=sys.stderr)
        return 2

    count = collections.Counter()
    area = collections.Counter()
    flops = collections.Counter()
    flop_area = collections.Counter()
    for name, role in function.items():
        cell = library[instances[name][0]]
        count[role] += 1
        area[role] += cell["area"]
        if cell["state"] and not cell["gate"]:
            flops[role] += 1
            flop_area[role] += cell["area"]

    print(f"{'function':<62} {'cells':>7} {'area':>9} {'flops':>6} {'flop area':>9}")
    for key, label in FUNCTIONS:
        print(f"{label:<62} {count[key]:>7} {area[key]:>9.1f} {flops[key]:>6} {flop_area[key]:>9.1f}")
    print(f"{'Total':<62} {sum(count.values()):>7} {sum(area.values()):>9.1f} {sum(flops.values()):>6} {sum(flop_area.values()):>9.1f}")

    # Show which rule placed the cells of each function
    print()
    print(f"{'function':<28} cells by rule")
    for key, label in FUNCTIONS:
        placed = collections.Counter(how[name] for name, role in function.items() if role == key)
        if placed:
            print(f"{key:<28} " + ", ".join(f"{rule} {number}" for rule, number in placed.most_common()))

    if arguments.cells:
        with open(arguments.cells, "w") as stream:
            for name in sorted(function):
                stream.write(f"{name}\t{instances[name][0]}\t{function[name]}\t{how[name]}\n")

    if count["unassigned"] and arguments.complete:
        print(f"error: {count['unassigned']} cells could not be assigned", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
