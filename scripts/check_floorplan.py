#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Placed floorplan and scan held to the plan
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

# ----------------------------------------------------------------------
# Plan targets
# ----------------------------------------------------------------------

PARTITION_UTIL_PCT = (47.0, 53.0)
LEAST_HALO_UM = 1.0
SCAN_EN_FANOUT = 64
BUFFER_PREFIXES = ("BUF", "INV", "HB")
SKIPPED_AREA = ("TAPCELL", "FILLER", "DECAP")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Rank of each interface in a channel's group on the top's south edge:
# completions, commands phase 0 and 1, credits, descriptors of pseudo-channel
# 0 and then 1
TOP_GROUP_RANKS = [
    ("cpl_", None), ("cmd_", 0), ("cmd_", 1), ("credit_", None),
    ("desc_", 0), ("desc_", 1),
]
TOP_CLOCK_PINS = ("mc_clk", "noc_clk")
PARTITION_CLOCK_PINS = ("gclk", "mc_clk")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Settings file
# ----------------------------------------------------------------------

def tcl_words(text):
    """Split a Tcl list into its words, keeping braced words whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index + 1
            while True:
                if index >= len(text):
                    raise CheckError(f"unbalanced braces in {text!r}")
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    """Read a settings file made only of comments and 'set NAME VALUE'."""
    settings = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        number += 1
        if not line or line.startswith("#"):
            continue
        while line.count("{") > line.count("}"):
            if number >= len(lines):
                raise CheckError(f"{path}: unbalanced braces")
            line += "\n" + lines[number]
            number += 1
        words = tcl_words(line)
        if len(words) != 3 or words[0] != "set":
            raise CheckError(f"{path}:{number}: not a plain setting: {line!r}")
        settings[words[1]] = words[2]
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"setting {name} is missing")
    return settings[name]


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lef(path, masters):
    with open(path) as handle:
        lines = handle.readlines()
    master = None
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"name": words[1], "size": (0.0, 0.0), "class": "", "pins": {}}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None:
            master["class"] = words[1]
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "direction": "", "shapes": []}
            master["pins"][words[1]] = pin
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] in master["pins"]:
                pin = None
            elif words[1] == master["name"]:
                master = None


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def def_sections(path):
    """Yield (section, statement words) for each statement of the DEF."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    continue
                yield None, words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                yield section, statement
                statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "routed_layers": set(),
              "rows": [], "die": None, "units": 1000.0}
    for section, words in def_sections(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]),
                                       int(words[7]), int(words[9]), float(words[11])))
        elif section == "COMPONENTS":
            name, master = plain(words[1]), words[2]
            component = {"master": master, "status": None, "at": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["at"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
            design["components"][name] = component
        elif section == "PINS":
            name = plain(words[1])
            pin = {"net": plain(words[4]), "use": "SIGNAL", "direction": "",
                   "shapes": [], "at": None, "orient": "N"}
            layer = None
            index = 0
            while index < len(words):
                word = words[index]
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER":
                    layer = words[index + 1]
                    box = [float(words[index + offset]) for offset in (3, 4, 7, 8)]
                    pin["shapes"].append((layer, tuple(box)))
                    index += 9
                    continue
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["at"] = (float(words[index + 2]), float(words[index + 3]))
                    pin["orient"] = words[index + 5]
                index += 1
            design["pins"][name] = pin
        elif section == "NETS":
            name = plain(words[1])
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((plain(words[index + 1]), words[index + 2]))
                index += 4
            design["nets"][name] = connections
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                    design["routed_layers"].add(words[position + 1])
    if design["die"] is None:
        raise CheckError(f"{path}: no DIEAREA")
    return design


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def placed_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x / units, y / units, x / units + width, y / units + height)


def pin_box(pin, units):
    """Absolute box of a port's first shape, in microns."""
    layer, (x1, y1, x2, y2) = pin["shapes"][0]
    x, y = pin["at"]
    if pin["orient"] in ("S", "FS"):
        y1, y2 = -y2, -y1
    if pin["orient"] in ("S", "FN"):
        x1, x2 = -x2, -x1
    return layer, ((x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units)


def pin_edge(pin, die, units):
    layer, (x1, y1, x2, y2) = pin_box(pin, units)
    left, bottom, right, top = (value / units for value in die)
    tolerance = 0.002
    if abs(y1 - bottom) < tolerance:
        return "bottom"
    if abs(y2 - top) < tolerance:
        return "top"
    if abs(x1 - left) < tolerance:
        return "left"
    if abs(x2 - right) < tolerance:
        return "right"
    return "inside"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bus_bits(pins, name):
    """Bits of bus NAME as (index, port), lowest first; a scalar gives one."""
    if name in pins:
        return [(0, name)]
    bits = []
    for port in pins:
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        if match and match.group(1) == name:
            bits.append((int(match.group(2)), port))
    if not bits:
        raise CheckError(f"no port {name}")
    return sorted(bits)


def ordered_ports(pins, groups, channel, slots):
    """The flow's pin order, as flow/pins.tcl expands it."""
    ports = []
    for group in groups:
        words = tcl_words(group)
        for name in words[1:]:
            bits = bus_bits(pins, name)
            if words[0] == "-":
                ports.extend(port for _, port in bits)
                continue
            slot = 2 * channel + int(words[0])
            width = len(bits) // slots
            ports.extend(port for _, port in bits[slot * width:(slot + 1) * width])
    return ports


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Checker:
    def __init__(self, level, design, masters, settings, limits):
        self.level = level
        self.design = design
        self.masters = masters
        self.settings = settings
        self.limits = limits
        self.units = design["units"]
        self.results = []

    def record(self, name, ok, detail):
        self.results.append((name, ok, detail))
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    def run(self, name, function):
        try:
            function()
        except CheckError as error:
            self.record(name, False, str(error))
        except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
            self.record(name, False, f"could not be judged ({type(error).__name__}: {error})")

    def is_block(self, master):
        return self.masters[master]["class"] in ("BLOCK", "RING")

    def master_of(self, instance):
        return self.design["components"][instance]["master"]

    # Utilization ---------------------------------------------------------

    def utilization(self):
        cell_area = 0.0
        for component in self.design["components"].values():
            master = component["master"]
            if master not in self.masters:
                raise CheckError(f"no LEF for {master}")
            if self.is_block(master) or master.startswith(SKIPPED_AREA):
                continue
            width, height = self.masters[master]["size"]
            cell_area += width * height
        rows = self.design["rows"]
        if not rows:
            raise CheckError("the design has no rows")
        row_height = self.row_height()
        core_area = sum(row[3] * row[5] / self.units * row_height for row in rows)
        routed = bool(self.design["routed_layers"] - {"M1"})
        growth = 1.0 if routed else float(setting(self.settings, "route_growth"))
        util = 100.0 * cell_area * growth / core_area
        stage = "routed" if routed else f"placed {100.0 * cell_area / core_area:.1f}%, times {growth} to route"
        detail = f"{util:.1f}% of {core_area:.0f} um2 of rows ({stage})"
        if self.level != "chan_sched":
            self.record("utilization", True, detail + ", not bounded at this level")
            return
        low, high = PARTITION_UTIL_PCT
        target = float(setting(self.settings, "target_util_pct"))
        tolerance = float(setting(self.settings, "util_tolerance_pct"))
        if (target - tolerance, target + tolerance) != (low, high):
            raise CheckError(f"settings aim at {target} +/- {tolerance}%, the plan at {low} to {high}%")
        self.record("utilization", low <= util <= high, detail + f", plan {low} to {high}%")

    def row_height(self):
        for master in self.masters.values():
            if master["name"].startswith("TAPCELL"):
                return master["size"][1]
        raise CheckError("no tap cell LEF to give the row height")

    # Keep-outs -----------------------------------------------------------

    def keepouts(self):
        blocks = [name for name, component in self.design["components"].items()
                  if self.is_block(component["master"])]
        if not blocks:
            self.record("keepouts", True, "no macros at this level")
            return
        halo = float(setting(self.settings, "macro_row_halo_um"))
        if halo < LEAST_HALO_UM:
            raise CheckError(f"halo of {halo} um, under the least of {LEAST_HALO_UM} um")
        zones = []
        for name in blocks:
            component = self.design["components"][name]
            if component["at"] is None:
                raise CheckError(f"macro {name} is not placed")
            x1, y1, x2, y2 = placed_box(component, self.masters, self.units)
            zones.append((name, (x1 - halo, y1 - halo, x2 + halo, y2 + halo)))
        intruders = []
        for name, component in self.design["components"].items():
            if self.is_block(component["master"]) or component["at"] is None:
                continue
            box = placed_box(component, self.masters, self.units)
            for macro, zone in zones:
                if overlaps(box, zone):
                    intruders.append(f"{name} in {macro}")
        self.record("keepouts", not intruders,
                    f"{len(blocks)} macros with {halo} um halos"
                    + (f", {len(intruders)} cells inside, such as {intruders[0]}" if intruders else ", clear"))

    # Pins ----------------------------------------------------------------

    def signal_pins(self):
        return {name: pin for name, pin in self.design["pins"].items()
                if pin["use"] not in ("POWER", "GROUND")}

    def edge_pins(self, edge):
        pins = self.signal_pins()
        placed = []
        for name, pin in pins.items():
            if pin["at"] is None or not pin["shapes"]:
                raise CheckError(f"port {name} is not placed")
            if pin_edge(pin, self.design["die"], self.units) == edge:
                box = pin_box(pin, self.units)[1]
                placed.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, name))
        return sorted(placed)

    def pins(self):
        pins = self.signal_pins()
        south = self.edge_pins("bottom")
        width = (self.design["die"][2] - self.design["die"][0]) / self.units
        groups = tcl_words(setting(self.settings, "pin_order"))
        slots = int(setting(self.settings, "pin_slots"))
        if self.level == "chan_sched":
            misplaced = sorted(set(pins) - {name for _, _, name in south})
            if misplaced:
                raise CheckError(f"{len(misplaced)} ports off the south edge, such as {misplaced[0]}")
            expected = ordered_ports(pins, groups, 0, slots)
            self.compare_order("pins", [name for _, _, name in south], expected)
            for clock in PARTITION_CLOCK_PINS:
                x = next(x for x, _, name in south if name == clock)
                if not width / 3 <= x <= 2 * width / 3:
                    raise CheckError(f"{clock} at {x:.1f} um, outside the middle third")
            self.record("pins", True, f"{len(south)} ports on the south edge in the flow's order, clocks in the middle")
            return
        self.top_pins(pins, south, groups, slots, width)

    def compare_order(self, name, actual, expected):
        if len(actual) != len(expected):
            raise CheckError(f"{len(actual)} ports where the order names {len(expected)}")
        for index, (got, want) in enumerate(zip(actual, expected)):
            if got != want:
                raise CheckError(f"position {index}: {got} where the order puts {want}")

    def top_pins(self, pins, south, groups, slots, width):
        clocks = [entry for entry in south if entry[2] in TOP_CLOCK_PINS]
        if sorted(name for _, _, name in clocks) != sorted(TOP_CLOCK_PINS):
            raise CheckError("the clock ports are not on the south edge")
        wide = [entry for entry in south if entry[2] not in TOP_CLOCK_PINS]
        channel_bits = tcl_words(setting(self.settings, "channel_bit_pins"))
        expected = []
        for channel in range(8):
            expected.extend(ordered_ports(pins, groups, channel, slots))
            expected.extend(f"{name}[{channel}]" for name in channel_bits)
        self.compare_order("pins", [name for _, _, name in wide], expected)

        # The plan's order within each group, from the buses' own indexes
        ranks = []
        for x, _, name in wide:
            match = re.fullmatch(r"(.*)\[(\d+)\]", name)
            base, index = (match.group(1), int(match.group(2))) if match else (name, 0)
            if base in channel_bits:
                ranks.append((index, len(TOP_GROUP_RANKS), x, name))
                continue
            per_slot = len(bus_bits(pins, base)) // 16
            slot = index // per_slot
            channel, half = divmod(slot, 2)
            rank = None
            for position, (prefix, which) in enumerate(TOP_GROUP_RANKS):
                if base.startswith(prefix) and which in (None, half):
                    rank = position
                    break
            if rank is None:
                raise CheckError(f"{name} belongs to no interface of the plan's groups")
            ranks.append((channel, rank, x, name))
        previous = (-1, -1)
        for channel, rank, x, name in ranks:
            if (channel, rank) < previous:
                raise CheckError(f"{name} at {x:.1f} um breaks the plan's order")
            previous = (channel, rank)

        # Each group under its own partition, clocks between groups 3 and 4
        spans = defaultdict(list)
        for channel, _, x, _ in ranks:
            spans[channel].append(x)
        pattern = setting(self.settings, "partition_pattern")
        channel_um = float(setting(self.settings, "channel_um"))
        for name, component in self.design["components"].items():
            match = re.fullmatch(pattern, name)
            if not match:
                continue
            x1, _, x2, _ = placed_box(component, self.masters, self.units)
            channel = int(match.group(1))
            low, high = min(spans[channel]), max(spans[channel])
            if low < x1 - channel_um / 2 or high > x2 + channel_um / 2:
                raise CheckError(f"group {channel} spans {low:.1f} to {high:.1f} um, outside the slice of {name}")
        for x, _, name in clocks:
            if not max(spans[3]) < x < min(spans[4]):
                raise CheckError(f"{name} at {x:.1f} um is not between groups 3 and 4")

        west = {name for _, _, name in self.edge_pins("left")}
        stray = [name for name in tcl_words(setting(self.settings, "side_pins")) if name not in west]
        if stray:
            raise CheckError(f"{len(stray)} reset and scan ports off the west edge, such as {stray[0]}")
        self.record("pins", True, f"{len(wide)} ports in eight channel groups in the plan's order, "
                                  f"clocks in the middle, {len(west)} on the west edge")

    # Macro orientation ---------------------------------------------------

    def orientation(self):
        srams = [name for name, component in self.design["components"].items()
                 if self.is_block(component["master"]) and self.masters[component["master"]]["class"] == "BLOCK"
                 and component["master"] != self.settings.get("partition_master")]
        if not srams:
            self.record("orientation", True, "no SRAMs at this level")
            return
        partitions = []
        pattern = setting(self.settings, "partition_pattern")
        for name, component in self.design["components"].items():
            if re.fullmatch(pattern, name):
                box = placed_box(component, self.masters, self.units)
                partitions.append((box[0], box[2]))
        if not partitions:
            raise CheckError("no partitions to give the slice centers")
        channel_um = float(setting(self.settings, "channel_um"))
        wrong = []
        for name in srams:
            component = self.design["components"][name]
            master = self.masters[component["master"]]
            width, height = master["size"]
            xs = [(shape[1][0] + shape[1][2]) / 2 for pin in master["pins"].values()
                  if pin["use"] == "SIGNAL" for shape in pin["shapes"]]
            if not xs:
                raise CheckError(f"{component['master']} has no signal pins in its LEF")
            pins_west = sum(xs) / len(xs) < width / 2
            if component["orient"] in ("FN", "S"):
                pins_west = not pins_west
            if component["orient"] in ("E", "W", "FE", "FW"):
                wrong.append(f"{name} turned {component['orient']}")
                continue
            x1, _, x2, _ = placed_box(component, self.masters, self.units)
            center = (x1 + x2) / 2
            slice_center = None
            for left, right in partitions:
                if left - channel_um / 2 <= center <= right + channel_um / 2:
                    slice_center = (left + right) / 2
            if slice_center is None:
                raise CheckError(f"{name} lies under no partition")
            if pins_west != (slice_center < center):
                wrong.append(f"{name} faces {'west' if pins_west else 'east'}")
        self.record("orientation", not wrong,
                    f"{len(srams)} SRAMs" + (f", {len(wrong)} with pins away from the slice logic, such as {wrong[0]}"
                                            if wrong else ", pins facing the slice logic"))

    # Scan ----------------------------------------------------------------

    def connectivity(self):
        pins_of = defaultdict(dict)
        ports_of = defaultdict(list)
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    ports_of[net].append(pin)
                else:
                    pins_of[instance][pin] = net
        return pins_of, ports_of

    def loads(self, net, pins_of, wanted):
        """Pins named WANTED and ports reached from NET through buffers."""
        found, ports, seen, queue = [], [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            ports.extend(plain(port) for instance, port in self.design["nets"].get(current, [])
                         if instance == "PIN")
            for instance, pin in self.design["nets"].get(current, []):
                if instance == "PIN":
                    continue
                master = self.master_of(instance)
                if master.startswith(BUFFER_PREFIXES) and pin == "A":
                    output = pins_of[instance].get("Y")
                    if output:
                        queue.append(output)
                elif pin == wanted:
                    found.append(instance)
        return found, ports

    def clock_root(self, instance, pins_of, drivers):
        net = pins_of[instance].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in self.port_nets:
                return self.port_nets[net]
            driver = drivers.get(net)
            if driver is None:
                return None
            inputs = pins_of[driver[0]]
            net = inputs.get("CLK") if "CLK" in inputs else inputs.get("A")
        return None

    def scan(self):
        pins_of, ports_of = self.connectivity()
        self.port_nets = {}
        for name, pin in self.design["pins"].items():
            self.port_nets[pin["net"]] = name
        drivers = {}
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                if instance != "PIN" and pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                    drivers[net] = (instance, pin)

        scan_flops = {name for name, component in self.design["components"].items()
                      if component["master"].startswith("SDFH")}
        excluded = tcl_words(setting(self.settings, "scan_exclude"))
        chains = [tcl_words(chain) for chain in tcl_words(setting(self.settings, "scan_chains"))]
        stitched = set()
        summary = []
        for in_port, out_port, clocks in chains:
            net = self.design["pins"][in_port]["net"]
            order = []
            for _ in range(len(scan_flops) + 1):
                found, ports = self.loads(net, pins_of, "SI")
                found = [name for name in found if name in scan_flops]
                if out_port in ports and not found:
                    break
                if len(found) != 1:
                    raise CheckError(f"chain {in_port} splits or stops after {len(order)} flops")
                flop = found[0]
                if flop in stitched or flop in order:
                    raise CheckError(f"{flop} is stitched twice")
                order.append(flop)
                net = pins_of[flop].get("QN")
                if net is None:
                    raise CheckError(f"{flop} drives no net from QN")
            else:
                raise CheckError(f"chain {in_port} never reaches {out_port}")
            if not order:
                raise CheckError(f"chain {in_port} holds no flops")
            stitched.update(order)
            for flop in order:
                for pattern in excluded:
                    if fnmatch.fnmatchcase(flop, pattern):
                        raise CheckError(f"synchronizer stage {flop} is in chain {in_port}")
            roots = {self.clock_root(flop, pins_of, drivers) for flop in order}
            ports = [word for word in tcl_words(clocks) if word in self.design["pins"]]
            if ports and roots != set(ports):
                raise CheckError(f"chain {in_port} runs on {sorted(map(str, roots))}, not {ports}")
            summary.append(f"{in_port} {len(order)} flops")
        left = scan_flops - stitched
        if left:
            raise CheckError(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")

        # scan_en reaches every scan flop and clock gate through a buffer tree
        enables, _ = self.loads(self.design["pins"]["scan_en"]["net"], pins_of, "SE")
        gates = {name for name, component in self.design["components"].items()
                 if component["master"].startswith("ICG")}
        missing = (scan_flops | gates) - set(enables)
        if missing:
            raise CheckError(f"{len(missing)} scan flops or clock gates off scan_en, such as {sorted(missing)[0]}")
        widest = max(len(self.design["nets"][net]) - 1 for net in self.scan_enable_nets(pins_of))
        if widest > SCAN_EN_FANOUT:
            raise CheckError(f"a scan_en net drives {widest} pins, more than {SCAN_EN_FANOUT}")
        self.record("scan", True, ", ".join(summary) + f", scan_en tree at most {widest} loads a net")

    def scan_enable_nets(self, pins_of):
        nets, queue = [], [self.design["pins"]["scan_en"]["net"]]
        while queue:
            net = queue.pop()
            nets.append(net)
            for instance, pin in self.design["nets"].get(net, []):
                if instance != "PIN" and pin == "A" and self.master_of(instance).startswith(BUFFER_PREFIXES):
                    queue.append(pins_of[instance]["Y"])
        return nets

    # Routing layers ------------------------------------------------------

    def layers(self):
        routing = self.limits.get("routing", {})
        top, supply = routing.get("top_layer"), routing.get("top_supply_layer")
        if not top or not supply:
            raise CheckError("the limits name no routing layers")
        if setting(self.settings, "top_layer") != top:
            raise CheckError(f"settings route to {setting(self.settings, 'top_layer')}, the limits to {top}")
        ceiling = LAYER_ORDER.index(top)
        high = [name for name, pin in self.signal_pins().items()
                if any(LAYER_ORDER.index(shape[0]) > ceiling for shape in pin["shapes"])]
        if high:
            raise CheckError(f"{len(high)} signal ports above {top}, such as {high[0]}")
        wires = [layer for layer in self.design["routed_layers"] if layer in LAYER_ORDER
                 and LAYER_ORDER.index(layer) > ceiling]
        if wires:
            raise CheckError(f"signal wires on {sorted(wires)}, above {top}")
        supplies = {name: {shape[0] for shape in pin["shapes"]} for name, pin in self.design["pins"].items()
                    if pin["use"] in ("POWER", "GROUND")}
        if not supplies:
            raise CheckError("no supply ports")
        for name, layers in supplies.items():
            if layers != {supply}:
                raise CheckError(f"supply port {name} on {sorted(layers)}, the limits ask for {supply}")
        self.record("layers", True, f"signals up to {top}, supply ports {', '.join(sorted(supplies))} on {supply}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["chan_sched", "mcs_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", help="default flow/LEVEL.cfg")
    parser.add_argument("--limits", help="default signoff/LEVEL.limits.toml")
    parser.add_argument("--build-dir", default=os.environ.get("BUILD_DIR", "build"))
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings or f"flow/{args.level}.cfg")
        with open(args.limits or f"signoff/{args.level}.limits.toml", "rb") as handle:
            limits = tomllib.load(handle)
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        masters = {}
        for flavor in ("R", "L", "SL"):
            read_lef(os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"), masters)
        for macro in tcl_words(setting(settings, "macro_masters")):
            read_lef(os.path.join(platform, f"{macro}.lef"), masters)
        for block in tcl_words(setting(settings, "block_masters")):
            read_lef(os.path.join(args.build_dir, block, "abstract", f"{block}.lef"), masters)
        design = read_def(args.def_file)
    except (OSError, KeyError, CheckError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    checker = Checker(args.level, design, masters, settings, limits)
    checker.run("utilization", checker.utilization)
    checker.run("keepouts", checker.keepouts)
    checker.run("pins", checker.pins)
    checker.run("orientation", checker.orientation)
    checker.run("scan", checker.scan)
    checker.run("layers", checker.layers)

    failed = sum(1 for _, ok, _ in checker.results if not ok)
    print(f"{len(checker.results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
