#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_patch.py
# Functional patch from a routed netlist to a new one
# ----------------------------------------------------------------------
"""Finds the logic that a functional ECO must add to a routed netlist.

Both netlists are simulated with the same random values on every port,
register, clock gate and macro output, which are matched by instance name.
An input of a register, clock gate or macro, or an output port, whose
value differs is a changed point. The new netlist's fan-in cone of each
changed point is copied, down to the nets whose values the routed netlist
already has, and the gates that the change leaves without a load are
listed for removal. The equivalence of the result is proved afterwards;
random values only pick the cut points.
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

WORDS = 16
BITS = 64 * WORDS
MASK = (1 << BITS) - 1

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.states = []
        self.sequential = False


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", liberty_text(path), flags=re.S)
    text = text.replace("\\\n", " ")
    cell = None
    depth = 0
    cell_depth = None
    pin = None
    pin_depth = None
    for raw in text.split("\n"):
        line = raw.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", line)
        if match and cell is None:
            cell = Cell(match.group(1))
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", line)
            if match and pin is None:
                pin = {"name": match.group(2), "direction": None, "function": None, "clock": False}
                pin_depth = depth
            match = re.match(r"(ff|latch|statetable)\s*\((.*)\)\s*\{", line)
            if match:
                cell.sequential = True
                if match.group(1) != "statetable":
                    cell.states = [name.strip().strip('"') for name in match.group(2).split(",")]
            if "clock_gating_integrated_cell" in line:
                cell.sequential = True
            if pin is not None:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r"function\s*:\s*\"(.*)\"", line)
                if match:
                    pin["function"] = match.group(1)
                if re.match(r"clock\s*:\s*true", line) or re.match(r"clock_gate_clock_pin\s*:\s*true", line):
                    pin["clock"] = True
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            if pin["direction"] == "input":
                cell.inputs.append(pin["name"])
                if pin["clock"]:
                    cell.clocks.add(pin["name"])
            elif pin["direction"] in ("output", "inout"):
                cell.outputs[pin["name"]] = pin["function"]
            pin = None
        if cell is not None and depth <= cell_depth:
            if cell.name not in cells:
                cells[cell.name] = cell
            cell = None
            pin = None


# Liberty Boolean functions: ! and ' invert, * & and juxtaposition are AND,
# + and | are OR, ^ is XOR
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def compile_function(text):
    tokens = [token for token in TOKEN.findall(text)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            left = ("or", left, right)
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            left = ("xor", left, right)
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = parse_not()
            left = ("and", left, right)
        return left

    def parse_not():
        if peek() == "!":
            take()
            node = ("not", parse_not())
        else:
            node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    found = set()
    for child in tree[1:]:
        found |= variables(child)
    return found


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.aliases = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        statements = re.split(r";\s*\n", text)
        for statement in statements:
            statement = " ".join(statement.split())
            if not statement:
                continue
            head = statement.split(" ", 1)[0]
            if head in ("input", "output", "inout"):
                self.read_port(head, statement)
            elif head in ("module", "endmodule", "wire"):
                continue
            elif head == "assign":
                match = re.match(r"assign (\\\S+ |\S+) = (\\\S+ |\S+)$", statement)
                if not match:
                    raise ValueError(f"unparsed assign: {statement[:120]}")
                self.aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            else:
                self.read_instance(statement)

    def read_port(self, direction, statement):
        match = re.match(r"\w+ (?:\[(\d+):(\d+)\] )?(\\\S+ |\S+)$", statement.replace(";", ""))
        if not match:
            raise ValueError(f"unparsed port: {statement[:120]}")
        name = net_name(match.group(3))
        if match.group(1) is None:
            self.ports[name] = direction
        else:
            high, low = int(match.group(1)), int(match.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction

    def read_instance(self, statement):
        match = re.match(r"(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
        if not match:
            if statement.startswith("endmodule"):
                return
            raise ValueError(f"unparsed instance: {statement[:120]}")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)", body):
            net = net_name(net)
            if net:
                pins[pin] = net
        self.instances[name] = (master, pins)


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

CONSTANTS = {"1'b0": 0, "1'b1": MASK}


class Model:
    """Values of every net of a netlist under one set of source values."""

    def __init__(self, netlist, cells, sources, held):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.points = {}
        for name, (master, pins) in list(netlist.instances.items()):
            cell = cells.get(master)
            if cell is None and not pins:
                # Fill, tap and decap cells have no signal pins
                del netlist.instances[name]
                continue
            if cell is None:
                raise ValueError(f"no Liberty cell for {master} ({name})")
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in netlist.aliases:
            self.driver[target] = ("=", source)
            self.loads[source].append(("=", target))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.values[port] = held.get(port, sources(("port", port)))
        self.sources = sources
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.cells[master].outputs[pin]
            self.compiled[key] = compile_function(text) if text else None
        return self.compiled[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in CONSTANTS:
            return CONSTANTS[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                # An undriven net reads 0, as in sign-off's equivalence check
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "=":
                if pin in self.values or pin in CONSTANTS:
                    self.values[current] = self.values.get(pin, CONSTANTS.get(pin))
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            if cell.sequential or not cell.outputs or self.function(master, pin) is None:
                self.values[current] = self.source_value(name, master, pin)
                stack.pop()
                continue
            tree = self.function(master, pin)
            missing = [pins[var] for var in variables(tree)
                       if var in pins and pins[var] not in self.values and pins[var] not in CONSTANTS]
            if missing:
                stack.extend(missing)
                continue
            inputs = {var: self.values.get(pins.get(var), CONSTANTS.get(pins.get(var), 0)) for var in variables(tree)}
            self.values[current] = evaluate(tree, inputs)
            stack.pop()
        return self.values[net]

    def source_value(self, name, master, pin):
        cell = self.cells[master]
        text = cell.outputs.get(pin)
        if cell.states and text:
            tree = compile_function(text)
            state = self.sources(("state", name))
            inverted = MASK ^ state
            values = {cell.states[0]: state}
            if len(cell.states) > 1:
                values[cell.states[1]] = inverted
            try:
                return evaluate(tree, values)
            except KeyError:
                pass
        return self.sources(("pin", name, pin))


def random_sources(seed):
    cache = {}

    def source(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            cache[key] = generator.getrandbits(BITS)
        return cache[key]

    return source


def sink_points(netlist, cells):
    """Inputs of every register, clock gate and macro, and every output port."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell.sequential or not any(cell.outputs.values()) and cell.outputs:
            for pin in cell.inputs:
                if pin in cell.clocks or pin not in pins:
                    continue
                points[(name, pin)] = pins[pin]
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------


def read_def_locations(path):
    locations = {}
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = component.match(line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return locations


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports added in layout, such as scan outputs")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="patch, one edit a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0

    routed = Netlist(args.routed)
    new = Netlist(args.new)
    sources = random_sources(args.seed)
    old_model = Model(routed, cells, sources, held)
    new_model = Model(new, cells, sources, held)

    old_points = sink_points(routed, cells)
    new_points = sink_points(new, cells)
    report = []
    missing = sorted(key for key in new_points if key not in old_points and key[0] != "port"
                     and not key[0].startswith("scan"))
    if missing:
        print(f"FAIL eco_patch: {len(missing)} inputs of registers or macros of the new netlist have no match, "
              f"first {missing[:5]}")
        return 1

    changed = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            continue
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.ignore):
            continue
        if new_model.value(net) != old_model.value(old_points[key]):
            changed.append(key)
    report.append(f"matched points {len(new_points)}, changed {len(changed)}")
    for key in changed:
        report.append(f"changed {key[0]}/{key[1]}")

    # Every net of the routed netlist by value, to stop the cones
    for net in list(old_model.driver) + [port for port, d in routed.ports.items() if d == "input"]:
        old_model.value(net)
    by_value = defaultdict(list)
    for net, value in old_model.values.items():
        if value not in (0, MASK):
            by_value[value].append(net)

    locations = read_def_locations(args.def_file)

    def net_location(net):
        driver = old_model.driver.get(net)
        if driver and driver[0] in locations:
            return locations[driver[0]]
        loads = [locations[name] for name, _ in old_model.loads.get(net, []) if name in locations]
        return loads[0] if loads else (0, 0)

    edits = []
    copies = {}
    counter = [0]

    def cover(net, near):
        """Net of the patched design that carries the new netlist's net"""
        if net in CONSTANTS:
            return net
        if new.ports.get(net) == "input":
            return net
        value = new_model.value(net)
        if value in by_value:
            candidates = by_value[value]
            return min(candidates, key=lambda candidate: (
                abs(net_location(candidate)[0] - near[0]) + abs(net_location(candidate)[1] - near[1]), candidate))
        if net in copies:
            return copies[net]
        driver = new_model.driver.get(net)
        if driver is None or driver[0] == "=":
            raise ValueError(f"net {net} of the new netlist has no gate to copy")
        name, pin = driver
        master, pins = new.instances[name]
        if cells[master].sequential or not cells[master].outputs.get(pin):
            raise ValueError(f"net {net} comes from register or macro {name}, whose value the routed netlist lacks")
        counter[0] += 1
        instance = f"{args.prefix}{counter[0]}"
        output = f"{args.prefix}net_{counter[0]}"
        copies[net] = output
        connections = []
        for input_pin, input_net in pins.items():
            if input_pin in cells[master].outputs:
                continue
            connections.append((input_pin, cover(input_net, near)))
        edits.append(f"net {output}")
        edits.append(f"inst {instance} {master}")
        for input_pin, source in connections:
            edits.append(f"connect {instance} {input_pin} {source}")
        edits.append(f"connect {instance} {pin} {output}")
        report.append(f"added {instance} {master} from {name}")
        return output

    rewired = []
    for key in changed:
        if key[0] == "port":
            raise ValueError(f"output port {key[1]} changed; ports are patched by hand")
        name, pin = key
        near = locations.get(name, (0, 0))
        source = cover(new_points[key], near)
        edits.append(f"rewire {name} {pin} {source}")
        rewired.append((name, pin, old_points[key]))

    # Gates left without a load
    loads = {net: list(items) for net, items in old_model.loads.items()}
    for edit in edits:
        words = edit.split()
        if words[0] == "connect":
            loads.setdefault(words[3], []).append((words[1], words[2]))
    for name, pin, net in rewired:
        loads[net] = [item for item in loads.get(net, []) if item != (name, pin)]
    removed = set()
    queue = [net for _, _, net in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or routed.ports.get(net) == "output":
            continue
        driver = old_model.driver.get(net)
        if driver is None or driver[0] == "=" or driver[0] in removed:
            continue
        name = driver[0]
        master, pins = routed.instances[name]
        cell = cells[master]
        if cell.sequential or not any(cell.outputs.values()):
            continue
        if any(loads.get(pins[out]) for out in cell.outputs if out in pins):
            continue
        removed.add(name)
        for input_pin, input_net in pins.items():
            if input_pin in cell.outputs:
                continue
            loads[input_net] = [item for item in loads.get(input_net, []) if item[0] != name]
            queue.append(input_net)
    for name in sorted(removed):
        edits.append(f"remove {name}")
        report.append(f"removed {name} {routed.instances[name][0]}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    report.append(f"cells added {counter[0]}, removed {len(removed)}, pins rewired {len(rewired)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if not changed:
        print("FAIL eco_patch: no changed point; the new netlist equals the routed one")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
