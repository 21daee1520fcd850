#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py
# Cell power by unit and by kind
# ----------------------------------------------------------------------
"""Splits the power of every cell of the block by unit and by kind.

Each run is given as NAME=PREFIX, where PREFIX.cells.json is the timer's
power of every cell, PREFIX.clock_pins.json that of the flip-flops with
only their clock pins moving, and PREFIX.groups.json its group totals.
NAME is ACTIVITY_CORNER (idle_ss, workload_tt). The activities are given
as ACTIVITY=SAIF for the counts of clocked flip-flops.

A cell named after a register or an instance of the RTL belongs to that
unit. Any other cell is shared among the units of the cells it drives, in
proportion to the named cells reached through it, or failing that among
the units of the cells that drive it. The clock trees of the top ahead of
the regional gates and of noc_clk stay rows of their own.
"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(SDF|DFF)")
GATE = re.compile(r"^ICG")
TREE = re.compile(r"^(BUF|INV|CKINV|HB)")
MACRO = re.compile(r"^fake")
HOLD = re.compile(r"^hold\d+$")
REGIONAL_GATE = re.compile(r"^u_slice_(\d+)\.u_gate_ctrl\.u_gate\.u_icg$")
SYNCHRONIZER = re.compile(r"\.u_\w+_sync\.")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}

PARTITION_UNITS = [
    (re.compile(r"^g_pc\[\d\]\.u_window\."), "window"),
    (re.compile(r"^g_pc\[\d\]\.u_bank_state\."), "bank state"),
    (re.compile(r"^g_pc\[\d\]\.u_refresh\."), "refresh"),
    (re.compile(r"^u_params\."), "parameter copy"),
    (re.compile(r"^u_cmd_out\."), "command output"),
    (re.compile(r"^(row_phase|wake_refresh)\b"), "row phase, wake request"),
]

TOP_UNITS = [
    (SYNCHRONIZER, "synchronizers"),
    (re.compile(r"^u_slice_\d+\.g_pc\[\d\]\.u_ingress\.u_write\."), "ingress write side"),
    (re.compile(r"^u_slice_\d+\.g_pc\[\d\]\.u_ingress\.u_read\."), "ingress read side"),
    (re.compile(r"^u_slice_\d+\.g_pc\[\d\]\.u_ingress\.u_ring\."), "ingress ring"),
    (re.compile(r"^u_slice_\d+\.g_pc\[\d\]\.u_retry\."), "retry list"),
    (re.compile(r"^u_slice_\d+\.u_credit\."), "credit arbiter"),
    (re.compile(r"^u_slice_\d+\.u_gate_ctrl\."), "gate control"),
    (re.compile(r"^u_slice_\d+\."), "slice registers"),
    (re.compile(r"^u_config\."), "configuration unit"),
    (re.compile(r"^u_cap_crossing\."), "cap crossing"),
    (re.compile(r"^u_reset_ctrl\.|^partition_rst_n\["), "reset control"),
]

PARTITION_PINS = "top to partition pins"
TOP_TREE = "clock trees ahead of the gates"

# Kinds, in the order of the tables
KINDS = [
    ("tree_free", "clock tree, mc_clk ahead of the gates"),
    ("tree_noc", "clock tree, noc_clk ahead of the gates"),
    ("gate_regional", "regional clock gates"),
    ("gate_other", "other clock gates"),
    ("tree_region", "clock tree after a regional gate"),
    ("tree_local", "clock tree after another gate"),
    ("flop_clock", "flip-flop clock pins"),
    ("flop_data", "flip-flop data and output"),
    ("hold", "hold buffers"),
    ("logic", "other logic"),
    ("leak_R", "leakage, RVT"),
    ("leak_L", "leakage, LVT"),
    ("leak_SL", "leakage, SLVT"),
]
KIND_NAMES = [kind for kind, _ in KINDS]


# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*$", re.S)
MODULE = re.compile(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", re.S)


def read_netlist(path):
    """Returns {module: (ports {name: direction}, [(master, name, [(pin, net)])])}."""
    with open(path) as netlist:
        text = netlist.read()
    modules = {}
    for match in MODULE.finditer(text):
        ports = {}
        cells = []
        for statement in match.group(3).split(";"):
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                    ports[name] = direction
                continue
            cell = STATEMENT.match(statement)
            if not cell or cell.group(1) in ("wire", "assign", "input", "output", "inout"):
                continue
            master, name, body = cell.groups()
            pins = []
            for pin, nets in CONNECTION.findall(body):
                for net in nets.strip("{}").split(","):
                    net = net.strip().lstrip("\\")
                    if net and not net[0].isdigit():
                        pins.append((pin, net))
            cells.append((master, name.lstrip("\\"), pins))
        modules[match.group(1)] = (ports, cells)
    return modules


class Level:
    """One module's cells with their nets, drivers and loads."""

    def __init__(self, name, ports, cells, sub_ports):
        self.name = name
        self.ports = ports
        self.cells = {}
        self.masters = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for master, cell, pins in cells:
            if PHYSICAL.match(master):
                continue
            self.masters[cell] = master
            for pin, net in pins:
                if master in sub_ports:
                    output = sub_ports[master].get(pin) == "output"
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    self.drivers[net].append((cell, pin))
                    self.outputs[cell].append(net)
                else:
                    self.loads[net].append((cell, pin))
                    self.inputs[cell].append((pin, net))
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port].append((None, port))
            else:
                self.loads[port].append((None, port))


# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

def trace_clocks(level, roots):
    """Walks each root net through buffers and gates.

    Returns {cell: (role, context)} for tree cells and gates, and
    {flop: context} for the registers clocked, where a context is
    (root, region, local gates passed).
    """
    roles = {}
    flops = {}
    pins = {}
    stack = [(net, context) for net, context in roots]
    while stack:
        net, context = stack.pop()
        root, region, local = context
        for cell, pin in level.loads[net]:
            if cell is None:
                pins[pin] = context
                continue
            master = level.masters[cell]
            if TREE.match(master) and pin == "A":
                roles[cell] = ("tree", context)
                stack.extend((out, context) for out in level.outputs[cell])
            elif GATE.match(master) and pin == "CLK":
                match = REGIONAL_GATE.match(cell)
                if match:
                    after = (root, int(match.group(1)), local)
                else:
                    after = (root, region, local + 1)
                roles[cell] = ("gate", context)
                stack.extend((out, after) for out in level.outputs[cell])
            elif FLOP.match(master) and pin == "CLK":
                flops[cell] = context
            elif not MACRO.match(master):
                pins[(cell, pin)] = context
    return roles, flops, pins


def tree_kind(cell, role, context):
    root, region, local = context
    if role == "gate":
        return "gate_regional" if REGIONAL_GATE.match(cell) else "gate_other"
    if local:
        return "tree_local"
    if region is not None:
        return "tree_region"
    return "tree_noc" if root == "noc_clk" else "tree_free"


# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

def named_unit(cell, rules):
    for pattern, unit in rules:
        if pattern.search(cell):
            return unit
    return None


def attribute(level, rules, fixed, boundary=()):
    """Returns {cell: {unit: share}} for every cell of the level."""
    own = {}
    for cell, master in level.masters.items():
        if master in boundary:
            own[cell] = {PARTITION_PINS: 1.0}
            continue
        unit = fixed.get(cell) or named_unit(cell, rules)
        if unit:
            own[cell] = {unit: 1.0}

    weight = {}
    share = {}
    for cell, units in own.items():
        weight[cell] = 1.0
        share[cell] = units

    # Forward, through the loads, in reverse order of a depth-first walk
    entered = set()
    for start in level.masters:
        if start in share:
            continue
        stack = [(start, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in share or (not expanded and cell in entered):
                continue
            loads = [load for net in level.outputs[cell] for load, _ in level.loads[net] if load is not None]
            if not expanded:
                entered.add(cell)
                stack.append((cell, True))
                stack.extend((load, False) for load in loads if load not in share)
                continue
            total = Counter()
            count = 0.0
            for load in loads:
                if load in share and weight.get(load, 0.0) > 0.0:
                    for unit, part in share[load].items():
                        total[unit] += part * weight[load]
                    count += weight[load]
            weight[cell] = count
            share[cell] = {unit: part / count for unit, part in total.items()} if count else {}

    # Backward, through the drivers, for what drives no named cell
    for _ in range(64):
        open_cells = [cell for cell in level.masters if not share.get(cell)]
        if not open_cells:
            break
        changed = False
        for cell in open_cells:
            total = Counter()
            for _, net in level.inputs[cell]:
                for driver, _ in level.drivers[net]:
                    if driver is not None and share.get(driver):
                        for unit, part in share[driver].items():
                            total[unit] += part
            if total:
                norm = sum(total.values())
                share[cell] = {unit: part / norm for unit, part in total.items()}
                changed = True
        if not changed:
            break
    return share


# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

SAIF_INSTANCE = re.compile(r"^\(INSTANCE\s+(\S+)\s*$")
SAIF_NET = re.compile(r"^\((\w+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)")


def read_clock_toggles(path, scope):
    """Returns {(partition or None, cell): CLK toggles} and {clock port: toggles}."""
    toggles = {}
    ports = {}
    stack = []
    with open(path) as saif:
        for line in saif:
            line = line.strip()
            match = SAIF_INSTANCE.match(line)
            if match:
                stack.append(match.group(1).replace("\\", ""))
                continue
            if line.startswith("(") and not line.endswith(")"):
                stack.append(None)
                continue
            if line == ")":
                if stack:
                    stack.pop()
                continue
            match = SAIF_NET.match(line)
            if not match:
                continue
            names = [name for name in stack if name is not None]
            if names[:len(scope)] != scope:
                continue
            inner = names[len(scope):]
            if match.group(1) == "CLK" and len(inner) == 1:
                toggles[(None, inner[0])] = int(match.group(2))
            elif match.group(1) == "CLK" and len(inner) == 2:
                toggles[(inner[0], inner[1])] = int(match.group(2))
            elif not inner and match.group(1) in ("mc_clk", "noc_clk"):
                ports[match.group(1)] = int(match.group(2))
    return toggles, ports


# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

def read_power(path):
    with open(path) as report:
        entries = json.load(report)
    power = {}
    for entry in entries:
        name = entry["name"].replace("\\", "")
        partition, _, cell = name.rpartition("/")
        power[(partition or None, cell)] = entry
    return power


def cell_total(groups):
    return groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]


# ----------------------------------------------------------------------
# Reasons a clock runs in idle
# ----------------------------------------------------------------------

# Free-running registers by the reason the RTL gives them, checked in the
# order listed. A register that matches none is listed by name.
FREE_REASONS = [
    (re.compile(r"u_refresh\.step_count\[|^row_phase\$"),
     "a", "refresh interval counters and row phase"),
    (re.compile(r"u_gate_ctrl\.enable\$|gate_rst_n\$|cfg_wake_q\$|partition_rst_n\[|u_ingress\.u_read\.ring_nonempty\$"),
     "a", "wake path: gate enables, wake and reset copies, ring flags"),
    (re.compile(r"^u_config\.(request_q|taken|taken_q|granting|bcast_valid|caps_write)[\[$]|^u_cap_crossing\.dirty\$"),
     "a", "configuration handshake"),
    (re.compile(r"u_ingress\.u_write\.(desc_ready|write_pending)\$|noc_busy_q\$|^u_cap_crossing\.acknowledge\$"),
     "a", "noc_clk valid, ready and busy registers"),
    (re.compile(r"\$_SDFFE_|u_gate_ctrl\.hold_count\[|^u_config\.(pending|pending_timing)\$|^u_cap_crossing\.(settle\[|request\$)"),
     "b", "synchronous reset outside the enable"),
    (re.compile(r"u_refresh\.(debt|refresh_due|urgent|initial_pending|debt_clear|wake_reached|sequence_done|toggle_seen|"
                r"refresh_seen|refresh_bank|busy_start_seen)[\[$]|u_rfcpb\.done\$|^wake_refresh\$"),
     "e", "refresh state rewritten in every cycle"),
]


def clock_reason(cell, context):
    root, region, local = context
    if region is not None:
        return "d", "region awake for refresh"
    if SYNCHRONIZER.search(cell) or cell.startswith("u_reset_ctrl."):
        if root == "noc_clk":
            return "c", "noc_clk synchronizer stages"
        return "e", "mc_clk synchronizer stages"
    if local and "u_rfcpb.count" in cell:
        return "e", "refresh busy timers behind their own gates"
    if local:
        return "e", f"behind a local gate on {root}"
    for pattern, letter, reason in FREE_REASONS:
        if pattern.search(cell):
            return letter, reason
    return "e", f"unexplained on {root}: {cell}"


# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

class Design:
    """Both levels with the kind and units of every cell."""

    def __init__(self, partition_path, top_path, partition_module, top_module):
        partition_modules = read_netlist(partition_path)
        top_modules = read_netlist(top_path)
        if partition_module not in partition_modules or top_module not in top_modules:
            raise ValueError(f"no module {partition_module} in {partition_path} or {top_module} in {top_path}")
        sub_ports = {partition_module: partition_modules[partition_module][0]}
        self.partition = Level(partition_module, *partition_modules[partition_module], sub_ports)
        self.top = Level(top_module, *top_modules[top_module], sub_ports)
        self.copies = sorted(cell for cell, master in self.top.masters.items() if master == partition_module)
        if not self.copies:
            raise ValueError(f"no instance of {partition_module} in {top_path}")

        top_roles, top_flops, top_pins = trace_clocks(
            self.top, [("mc_clk", ("mc_clk", None, 0)), ("noc_clk", ("noc_clk", None, 0))])
        partition_roles, partition_flops, _ = trace_clocks(
            self.partition, [("mc_clk", ("mc_clk", None, 0)), ("gclk", ("mc_clk", "gclk", 0))])
        gates = [cell for cell in self.top.masters if REGIONAL_GATE.match(cell)]
        if len(gates) != len(self.copies):
            raise ValueError(f"{len(gates)} regional gates for {len(self.copies)} partitions")
        for copy in self.copies:
            if top_pins.get((copy, "mc_clk"), ("", 0, 0))[1:] != (None, 0):
                raise ValueError(f"{copy}/mc_clk is not on the free mc_clk tree")
            if top_pins.get((copy, "gclk"), ("", None, 0))[1] is None or top_pins[(copy, "gclk")][2]:
                raise ValueError(f"{copy}/gclk is not right after a regional gate")

        # Kind and clock of every cell, by level
        self.kinds = {}
        self.contexts = {}
        for level, roles, flops in ((self.top, top_roles, top_flops), (self.partition, partition_roles, partition_flops)):
            kinds = {}
            for cell, master in level.masters.items():
                if MACRO.match(master) or master == partition_module:
                    continue
                if cell in roles:
                    kinds[cell] = tree_kind(cell, *roles[cell])
                elif FLOP.match(master):
                    if cell not in flops:
                        raise ValueError(f"flip-flop {cell} of {level.name} has no traced clock")
                    kinds[cell] = "flop"
                elif HOLD.match(cell):
                    kinds[cell] = "hold"
                else:
                    kinds[cell] = "logic"
            self.kinds[level.name] = kinds
            self.contexts[level.name] = flops

        # Units, with the top's shared trees and synchronizers by clock
        fixed = {}
        for cell, (role, context) in top_roles.items():
            if role == "tree" and context[1] is None and not context[2]:
                fixed[cell] = TOP_TREE
        for cell, context in top_flops.items():
            if SYNCHRONIZER.search(cell):
                fixed[cell] = f"synchronizers, {context[0]}"
        self.units = {
            top_module: attribute(self.top, TOP_UNITS, fixed, boundary=(partition_module,)),
            partition_module: attribute(self.partition, PARTITION_UNITS, {}),
        }

    def cells(self):
        """(copy or None, cell, level name, master) of every cell with power of its own."""
        for cell in self.kinds[self.top.name]:
            yield None, cell, self.top.name, self.top.masters[cell]
        for copy in self.copies:
            for cell in self.kinds[self.partition.name]:
                yield copy, cell, self.partition.name, self.partition.masters[cell]


# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

def breakdown(design, prefix, tolerance, reasons=None):
    """Returns (figures, failures) of one run.

    With the reason each flip-flop is clocked in idle, keyed by copy and
    cell, the clock pin power of each reason is summed as well.
    """
    failures = []
    with open(f"{prefix}.groups.json") as groups_file:
        groups = json.load(groups_file)
    power = read_power(f"{prefix}.cells.json")
    clock_pins = read_power(f"{prefix}.clock_pins.json")

    kinds = {level: Counter() for level in ("top", "partitions")}
    units = defaultdict(Counter)
    copies = defaultdict(Counter)
    hold = Counter()
    flavors = Counter()
    by_reason = Counter()
    trees = defaultdict(Counter)
    seen = set()
    missing = []
    for copy, cell, level, master in design.cells():
        key = (copy, cell)
        entry = power.get(key)
        if entry is None:
            missing.append(f"{copy}/{cell}" if copy else cell)
            continue
        seen.add(key)
        column = "partitions" if copy else "top"
        kind = design.kinds[level][cell]
        dynamic = entry["internal"] + entry["switching"]
        leakage = entry["leakage"]
        if kind == "flop":
            clock = clock_pins.get(key)
            if clock is None:
                missing.append(f"clock pins of {copy + '/' if copy else ''}{cell}")
                continue
            kinds[column]["flop_clock"] += clock["internal"]
            kinds[column]["flop_data"] += dynamic - clock["internal"]
            if reasons is not None:
                by_reason[reasons.get(key, "(-) not clocked in idle")] += clock["internal"]
        else:
            kinds[column][kind] += dynamic
        if kind.startswith(("tree", "gate")):
            trees[f"{column} {kind} {master}"]["cells"] += 1
            trees[f"{column} {kind} {master}"]["mw"] += 1e3 * dynamic
        flavor = FLAVOR.search(master)
        if not flavor:
            missing.append(f"threshold voltage of {master}")
            continue
        kinds[column][f"leak_{flavor.group(1)}"] += leakage
        flavors[flavor.group(1)] += 1
        if kind == "hold":
            hold["cells", column] += 1
            hold["dynamic", column] += dynamic
            hold["leakage", column] += leakage
        share = design.units[level][cell]
        if not share:
            missing.append(f"unit of {cell}")
            continue
        for unit, part in share.items():
            row = (f"{design.partition.name}: {unit}" if copy else f"{design.top.name}: {unit}")
            units[row]["dynamic"] += part * dynamic
            units[row]["leakage"] += part * leakage
            if copy:
                copies[copy][unit] += part * (dynamic + leakage)

    macros = [key for key in power if key[0] is None and MACRO.match(design.top.masters.get(key[1], ""))]
    extra = [key for key in power if key not in seen and key not in macros]
    cells = len(seen)
    expected = sum(1 for _ in design.cells())
    if missing or extra:
        failures.append(f"power_breakdown_cells: {cells} of {expected} cells classified, "
                        f"{len(missing)} missing ({', '.join(missing[:3])}), "
                        f"{len(extra)} reported but not in the netlists ({', '.join('/'.join(filter(None, key)) for key in extra[:3])})")

    classes = sum(sum(column.values()) for column in kinds.values())
    total = cell_total(groups)
    difference = 100.0 * (classes - total) / total if total else float("inf")
    if abs(difference) > tolerance:
        failures.append(f"power_breakdown_sum: classes {1e3 * classes:.3f} mW against the cell total "
                        f"{1e3 * total:.3f} mW ({difference:+.2f}%, limit {tolerance:g}%)")
    figures = {
        "cells": cells, "expected": expected, "macros": len(macros),
        "classes_mw": 1e3 * classes, "total_mw": 1e3 * total, "difference_pct": difference,
        "groups_mw": {group: 1e3 * values["total"] for group, values in groups.items()},
        "kinds_mw": {column: {kind: 1e3 * kinds[column][kind] for kind in KIND_NAMES} for column in kinds},
        "units_mw": {row: {"dynamic": 1e3 * values["dynamic"], "leakage": 1e3 * values["leakage"]}
                     for row, values in units.items()},
        "copies_mw": {copy: {unit: 1e3 * value for unit, value in values.items()} for copy, values in copies.items()},
        "hold": {f"{name}_{column}": (value if name == "cells" else 1e3 * value) for (name, column), value in hold.items()},
        "flavors": dict(flavors),
        "clock_pins_by_reason_mw": {reason: 1e3 * value for reason, value in by_reason.items()},
        "trees": {row: dict(values) for row, values in trees.items()},
    }
    return figures, failures


# ----------------------------------------------------------------------
# Clocked flip-flops
# ----------------------------------------------------------------------

def clocked_flops(design, saif, scope):
    """Returns the counts of flip-flops by reason and by rate, and failures."""
    toggles, ports = read_clock_toggles(saif, scope)
    failures = []
    reasons = defaultdict(Counter)
    rates = defaultdict(Counter)
    rows = []
    keyed = {}
    for copy, cell, level, master in design.cells():
        if design.kinds[level][cell] != "flop":
            continue
        key = (copy, cell)
        if key not in toggles:
            failures.append(f"power_breakdown_flops: no CLK activity of {copy + '/' if copy else ''}{cell} in {saif}")
            continue
        context = design.contexts[level][cell]
        count = toggles[key]
        column = "partitions" if copy else "top"
        unit = max(design.units[level][cell].items(), key=lambda item: item[1])[0]
        full = ports.get(context[0])
        if full is None:
            failures.append(f"power_breakdown_flops: no toggles of port {context[0]} in {saif}")
            return {}, failures
        if count == 0:
            rate = "stopped"
        elif count >= full:
            rate = "full"
        elif context[1] is not None and not context[2]:
            rate = "wakes"
        else:
            rate = "events"
        rates[f"{level}: {unit}"][rate] += 1
        if count:
            letter, reason = clock_reason(cell, context)
            reasons[(letter, reason)][column] += 1
            reasons[(letter, reason)][rate] += 1
            rows.append((letter, reason, column, copy, cell, count))
            keyed[key] = f"({letter}) {reason}"
    return {"reasons": reasons, "rates": rates, "ports": ports, "rows": rows, "keyed": keyed,
            "copies": len(design.copies)}, failures


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def print_kinds(name, figures):
    kinds = figures["kinds_mw"]
    print(f"{name}: by kind (mW)")
    print(f"  {'kind':<40}{'top':>9}{'partitions':>12}{'total':>9}{'share':>8}")
    for kind, label in KINDS:
        top = kinds["top"][kind]
        partitions = kinds["partitions"][kind]
        print(f"  {label:<40}{top:>9.3f}{partitions:>12.3f}{top + partitions:>9.3f}"
              f"{100.0 * (top + partitions) / figures['classes_mw']:>7.1f}%")
    top = sum(kinds["top"].values())
    partitions = sum(kinds["partitions"].values())
    print(f"  {'total':<40}{top:>9.3f}{partitions:>12.3f}{top + partitions:>9.3f}")


def print_units(name, figures):
    print(f"{name}: by unit (mW)")
    print(f"  {'unit':<52}{'dynamic':>9}{'leakage':>9}{'total':>9}")
    for row, values in sorted(figures["units_mw"].items(), key=lambda item: -sum(item[1].values())):
        print(f"  {row:<52}{values['dynamic']:>9.3f}{values['leakage']:>9.3f}{sum(values.values()):>9.3f}")


def print_reasons(name, figures):
    print(f"{name}: flip-flop clock pins by the reason they run in idle (mW)")
    for reason, value in sorted(figures["clock_pins_by_reason_mw"].items()):
        print(f"  {reason:<66}{value:>9.3f}")


def print_flops(counts):
    print("flip-flops whose clock pin toggles in the idle window")
    copies = counts["copies"]
    print(f"  {'reason':<62}{'each':>6}{'all':>7}{'top':>6}{'full':>7}{'wakes':>7}{'events':>8}")
    for (letter, reason), values in sorted(counts["reasons"].items()):
        print(f"  ({letter}) {reason:<58}{values['partitions'] / copies:>6.0f}{values['partitions']:>7}{values['top']:>6}"
              f"{values['full']:>7}{values['wakes']:>7}{values['events']:>8}")
    print("flip-flops by unit and clock rate in the idle window")
    print(f"  {'unit':<52}{'full':>7}{'wakes':>7}{'events':>8}{'stopped':>9}")
    for unit, values in sorted(counts["rates"].items()):
        print(f"  {unit:<52}{values['full']:>7}{values['wakes']:>7}{values['events']:>8}{values['stopped']:>9}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="NAME=PREFIX of each run of power_breakdown.tcl")
    parser.add_argument("--partition", required=True, help="netlist of the partition")
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--partition-module", default="chan_sched")
    parser.add_argument("--top-module", default="mcs_top")
    parser.add_argument("--idle-saif", help="SAIF of the idle window, for the clocked flip-flops")
    parser.add_argument("--saif-scope", default="mcs_tb/dut")
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--json", help="file for every figure")
    args = parser.parse_args()

    try:
        design = Design(args.partition, args.top, args.partition_module, args.top_module)
    except (OSError, ValueError) as error:
        print(f"FAIL power_breakdown: {error}")
        return 1

    passed = True
    summary = {"runs": {}}
    counts = {}
    if args.idle_saif:
        scope = args.saif_scope.split("/")
        try:
            counts, failures = clocked_flops(design, args.idle_saif, scope)
        except OSError as error:
            counts, failures = {}, [f"power_breakdown_flops: {error}"]
        for failure in failures[:10]:
            print(f"FAIL {failure}")
        passed &= not failures

    for run in args.runs:
        name, _, prefix = run.partition("=")
        try:
            figures, failures = breakdown(design, prefix, args.tolerance_pct, counts.get("keyed"))
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL power_breakdown_{name}: {error}")
            passed = False
            continue
        summary["runs"][name] = figures
        print_kinds(name, figures)
        print_units(name, figures)
        if counts:
            print_reasons(name, figures)
        for failure in failures:
            print(f"FAIL {failure.replace('power_breakdown_', f'power_breakdown_{name}_', 1)}")
        if not failures:
            print(f"PASS power_breakdown_{name}: {figures['cells']} of {figures['expected']} cells classified, "
                  f"classes {figures['classes_mw']:.3f} mW against the cell total {figures['total_mw']:.3f} mW "
                  f"({figures['difference_pct']:+.3f}%, limit {args.tolerance_pct:g}%)")
        passed &= not failures

    if counts:
        print_flops(counts)
        summary["flops"] = {
            "reasons": {f"({letter}) {reason}": dict(values) for (letter, reason), values in counts["reasons"].items()},
            "rates": {unit: dict(values) for unit, values in counts["rates"].items()},
            "ports": counts["ports"],
            "rows": counts["rows"],
        }

    if args.json:
        with open(args.json, "w") as out:
            json.dump(summary, out, indent=1)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
