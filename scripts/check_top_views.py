#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_top_views.py
# Top LEF and Liberty against layout and sign-off timing
# ----------------------------------------------------------------------

import argparse
import bisect
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

LEVEL = "mcs_top"
MODE = "func"

# Allowance beside the reference pin term of the tolerance. The Liberty
# views are written from the router's parasitics while sign-off times its
# own extraction, the port slews and drive delays are the driving cell's at
# the pin load without the port wire, and tables are read linearly.
RESIDUAL_PS = 10.0

# The port table comes from a session that times the routed layout with the
# sign-off run's parasitics and the source constraints, whose endpoint
# slacks agree with the run's within 10 fs. Its figures are rounded to 1 fs.
PORT_TOLERANCE_PS = 0.1

LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "OUTPUT TRISTATE": "output"}


class ParseError(Exception):
    pass


def opened(path):
    path = Path(path)
    if not path.is_file():
        raise ParseError(f"{path}: missing")
    if path.suffix == ".gz":
        return gzip.open(path, "rt", encoding="latin-1")
    return open(path, encoding="latin-1")


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

# Statements inside a macro, pin or port that carry nothing this check compares
LEF_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}


def read_lef(path, macro_name):
    """{size, origin, units, pins: {name: {direction, use, shapes: {layer: [rect]}}}} in microns"""
    macro = None
    pins = {}
    units = None
    state = "top"
    pin = None
    layer = None
    skipped = None
    with opened(path) as stream:
        lines = list(stream)
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{path}:{number}: {raw.strip()}"
        if state == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO" and len(words) == 2:
                if words[1] == macro_name:
                    macro = {"size": None, "origin": (0.0, 0.0)}
                    state = "macro"
                else:
                    skipped = words[1]
                    state = "other"
            elif line == "END LIBRARY":
                state = "end"
            else:
                raise ParseError(where)
        elif state == "units":
            if keyword == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                units = int(words[2])
            elif line == "END UNITS":
                state = "top"
            else:
                raise ParseError(where)
        elif state == "other":
            if words == ["END", skipped]:
                state = "top"
        elif state == "macro":
            if keyword in LEF_SKIPPED:
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and len(words) == 3:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": defaultdict(list)}
                if pin["name"] in pins:
                    raise ParseError(f"{where} (pin given twice)")
                state = "pin"
            elif line == "OBS":
                state = "obs"
            elif keyword == "END" and len(words) == 2 and words[1] == macro_name:
                state = "top"
            else:
                raise ParseError(where)
        elif state == "pin":
            if keyword in LEF_SKIPPED or keyword.startswith("ANTENNA"):
                continue
            if keyword == "DIRECTION" and len(words) >= 2:
                pin["direction"] = " ".join(words[1:])
            elif keyword == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif line == "PORT":
                state = "port"
                layer = None
            elif keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                state = "macro"
            else:
                raise ParseError(where)
        elif state == "port":
            if keyword == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif keyword == "RECT" and layer:
                numbers = words[1:]
                if numbers and numbers[0] == "MASK":
                    numbers = numbers[2:]
                if len(numbers) != 4:
                    raise ParseError(where)
                x1, y1, x2, y2 = map(float, numbers)
                pin["shapes"][layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "CLASS":
                continue
            elif line == "END":
                state = "pin"
            else:
                # Polygons and vias in a port are not compared, so they fail
                raise ParseError(where)
        elif state == "obs":
            if line == "END":
                state = "macro"
            elif keyword not in ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "DESIGNRULEWIDTH", "SPACING"):
                raise ParseError(where)
        elif state == "end":
            raise ParseError(f"{where} (after END LIBRARY)")
    if macro is None:
        raise ParseError(f"{path}: no MACRO {macro_name}")
    if state not in ("top", "end"):
        raise ParseError(f"{path}: ends inside a {state} block")
    if macro["size"] is None:
        raise ParseError(f"{path}: MACRO {macro_name} has no SIZE")
    macro["units"] = units
    macro["pins"] = pins
    return macro


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

# Pin shapes are placed about the pin's point, turned by its orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FE": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x),
}


def def_pin(statement, where):
    """One '- name ... ;' statement of the PINS section"""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-" or tokens[-1] != ";":
        raise ParseError(where)
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2

    def point(at):
        if tokens[at] != "(" or tokens[at + 3] != ")":
            raise ParseError(where)
        return int(tokens[at + 1]), int(tokens[at + 2])

    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise ParseError(where)
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            value = tokens[index]
            index += 1
            if keyword == "DIRECTION":
                pin["direction"] = value
                if value == "OUTPUT" and tokens[index] == "TRISTATE":
                    index += 1
            elif keyword == "USE":
                pin["use"] = value
        elif keyword == "SPECIAL":
            continue
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first, second = point(index), point(index + 4)
            index += 8
            port["shapes"].append((layer, first, second))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise ParseError(where)
            port["place"] = (point(index), tokens[index + 4])
            if port["place"][1] not in ORIENTATIONS:
                raise ParseError(where)
            index += 5
        else:
            # Polygons, vias and ground-sensitivity clauses are not compared, so they fail
            raise ParseError(f"{where} (+ {keyword})")
    return pin


def read_def(path):
    """{design, units, die, pins} with pin shapes in database units from the die origin"""
    design = None
    units = None
    die = None
    pins = {}
    declared = None
    statement = ""
    start = 0
    in_pins = False
    with opened(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not in_pins:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [tuple(map(int, pair.split())) for pair in re.findall(r"\(\s*(-?\d+\s+-?\d+)\s*\)", line)]
                    if len(points) != 2:
                        raise ParseError(f"{path}:{number}: die area is not one rectangle: {line}")
                    die = (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                           max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))
                elif re.match(r"PINS \d+ ;$", line):
                    declared = int(line.split()[1])
                    in_pins = True
                continue
            if line == "END PINS":
                break
            if not statement:
                start = number
            statement += " " + line
            if line.endswith(";"):
                pin = def_pin(statement.strip(), f"{path}:{start}: {statement.strip()[:120]}")
                pins[pin["name"]] = pin
                statement = ""
        else:
            raise ParseError(f"{path}: no complete PINS section")
    if statement:
        raise ParseError(f"{path}:{start}: unfinished pin statement")
    if design is None or units is None or die is None:
        raise ParseError(f"{path}: no DESIGN, UNITS or DIEAREA ahead of PINS")
    if declared != len(pins):
        raise ParseError(f"{path}: PINS {declared} declared, {len(pins)} read")

    # Shapes from the die origin
    for pin in pins.values():
        shapes = defaultdict(list)
        for port in pin["ports"]:
            if port["place"] is None:
                raise ParseError(f"{path}: pin {pin['name']} has a port without a placement")
            (px, py), orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, first, second in port["shapes"]:
                ax, ay = turn(*first)
                bx, by = turn(*second)
                shapes[layer].append((min(ax, bx) + px - die[0], min(ay, by) + py - die[1],
                                      max(ax, bx) + px - die[0], max(ay, by) + py - die[1]))
        pin["shapes"] = shapes
    return {"design": design, "units": units, "die": die, "pins": pins}


# ----------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------

def read_netlist_ports(path, module):
    """{port bit: direction} of the module's declarations"""
    ports = {}
    inside = False
    with opened(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not inside:
                inside = re.match(rf"module\s+{re.escape(module)}\b", line) is not None
                continue
            if line.startswith("endmodule"):
                break
            match = re.match(r"(input|output|inout)\b\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);$", line)
            if match:
                direction, high, low, names = match.groups()
                for name in (word.strip() for word in names.split(",")):
                    if high is None:
                        ports[name] = direction
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        for bit in range(int(low), int(high) + step, step):
                            ports[f"{name}[{bit}]"] = direction
            elif re.match(r"(input|output|inout)\b", line):
                raise ParseError(f"{path}:{number}: {line}")
    if not inside:
        raise ParseError(f"{path}: no module {module}")
    if not ports:
        raise ParseError(f"{path}: module {module} declares no ports")
    return ports


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    line = 1
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError(f"{path}:{line}: cannot read {text[position:match.start()][:60]!r}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            line += token.count("\n")
            continue
        yield token, line
        line += token.count("\n")
    if position != len(text):
        raise ParseError(f"{path}:{line}: cannot read {text[position:][:60]!r}")


def read_liberty(path):
    with opened(path) as stream:
        return parse_liberty(stream.read(), path)


def parse_liberty(text, path):
    tokens = list(liberty_tokens(text, path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ParseError(f"{path}: ends inside a group")
        token, line = tokens[index]
        if expected is not None and token != expected:
            raise ParseError(f"{path}:{line}: '{expected}' expected, found '{token}'")
        index += 1
        return token, line

    def body(group):
        while True:
            token, line = take()
            if token == "}":
                return
            name = token
            following, _ = take()
            if following == ":":
                # Some kit files end an attribute with its line, not a ';'
                words = []
                while tokens[index][0] not in (";", "}"):
                    words.append(take()[0])
                    if tokens[index][1] != line:
                        break
                if not words:
                    raise ParseError(f"{path}:{line}: attribute {name} without a value")
                if tokens[index][0] == ";":
                    take()
                group.attributes[name] = " ".join(words).strip('"')
            elif following == "(":
                arguments = []
                while tokens[index][0] != ")":
                    word, _ = take()
                    if word != ",":
                        arguments.append(word.strip('"'))
                take(")")
                closing, _ = take()
                if closing == "{":
                    child = Group(name, arguments, line)
                    body(child)
                    group.groups.append(child)
                elif closing == ";":
                    group.complex[name].append(arguments)
                elif closing == "}":
                    group.complex[name].append(arguments)
                    return
                else:
                    raise ParseError(f"{path}:{line}: '{closing}' after {name}(...)")
            else:
                raise ParseError(f"{path}:{line}: '{following}' after {name}")

    token, line = take()
    if token != "library":
        raise ParseError(f"{path}:{line}: no library group")
    take("(")
    name, _ = take()
    take(")")
    take("{")
    library = Group("library", [name.strip('"')], line)
    body(library)
    if index != len(tokens):
        raise ParseError(f"{path}:{tokens[index][1]}: text after the library group")
    return library


def numbers(text):
    return [float(word) for word in text.replace("\\", " ").replace('"', " ").replace(",", " ").split()]


class Table:
    """A lookup table of one or two variables, read by linear interpolation"""

    def __init__(self, group, templates, where):
        template = group.arguments[0] if group.arguments else "scalar"
        if template == "scalar":
            self.variables, self.indices = [], []
        elif template in templates:
            self.variables, self.indices = templates[template]
        else:
            raise ParseError(f"{where}: table on unknown template {template}")
        self.indices = list(self.indices)
        for number in (1, 2, 3):
            given = group.complex.get(f"index_{number}")
            if given:
                self.indices[number - 1:number] = [numbers(" ".join(given[0]))]
        rows = [numbers(row) for row in group.complex.get("values", [[]])[0]]
        if not rows or not rows[0]:
            raise ParseError(f"{where}: table without values")
        if len(self.variables) == 2:
            if len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows):
                raise ParseError(f"{where}: table size differs from its indices")
            self.rows = rows
        else:
            values = [value for row in rows for value in row]
            if len(self.variables) == 1 and len(values) != len(self.indices[0]):
                raise ParseError(f"{where}: table size differs from its index")
            self.rows = [values]

    @staticmethod
    def line(axis, values, at):
        if len(axis) == 1:
            return values[0]
        upper = min(max(bisect.bisect_left(axis, at), 1), len(axis) - 1)
        low, high = axis[upper - 1], axis[upper]
        return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - low) / (high - low)

    def value(self, **given):
        if not self.variables:
            return self.rows[0][0]
        coordinates = []
        for variable in self.variables:
            if variable not in given:
                raise ParseError(f"no value for table variable {variable}")
            coordinates.append(given[variable])
        if len(self.variables) == 1:
            return self.line(self.indices[0], self.rows[0], coordinates[0])
        column = [self.line(self.indices[1], row, coordinates[1]) for row in self.rows]
        return self.line(self.indices[0], column, coordinates[0])


def liberty_templates(library):
    templates = {}
    for group in library.find("lu_table_template"):
        variables = [group.attributes[f"variable_{number}"] for number in (1, 2, 3)
                     if f"variable_{number}" in group.attributes]
        indices = [numbers(" ".join(group.complex[f"index_{number}"][0]))
                   for number in range(1, len(variables) + 1)]
        templates[group.arguments[0]] = (variables, indices)
    return templates


def time_scale(library, path):
    """Picoseconds in one unit of the library's time"""
    unit = library.attributes.get("time_unit", "1ns")
    match = re.fullmatch(r"(\d+)(ps|ns)", unit)
    if not match:
        raise ParseError(f"{path}: time_unit {unit}")
    return int(match.group(1)) * (1 if match.group(2) == "ps" else 1000)


def liberty_pins(cell, templates, path):
    """{pin: {direction, clock, capacitance, arcs: [...]}} of a cell, bus bits included"""
    pins = {}
    groups = list(cell.find("pin"))
    for bus in cell.find("bus"):
        groups += bus.find("pin")
    for group in groups:
        for name in group.arguments:
            arcs = []
            for timing in group.find("timing"):
                tables = {}
                for table in timing.groups:
                    tables[table.kind] = Table(table, templates, f"{path}:{table.line}")
                arcs.append({"related": timing.attributes.get("related_pin", ""),
                             "type": timing.attributes.get("timing_type", "combinational"),
                             "early": "sdf_cond" in timing.attributes, "tables": tables, "line": timing.line})
            pins[name] = {"direction": group.attributes.get("direction"),
                          "clock": group.attributes.get("clock") == "true",
                          "capacitance": float(group.attributes.get("capacitance", "0")),
                          "arcs": arcs}
    return pins


def driving_tables(directory, cell_name, pin_name, corner):
    """({"delay": [...], "transition": [...]} tables of the driving cell's output, picoseconds per unit)"""
    candidates = sorted(Path(directory).glob(f"*_{corner}_*.lib*"))
    if not candidates:
        raise ParseError(f"{directory}: no Liberty file of corner {corner}")
    pattern = re.compile(rf"^\s*cell\s*\(\s*\"?{re.escape(cell_name)}\"?\s*\)", re.M)
    for path in candidates:
        with opened(path) as stream:
            text = stream.read()
        found = pattern.search(text)
        if not found:
            continue
        # The library's header and this one cell, parsed alone
        first_cell = re.search(r"^\s*cell\s*\(", text, re.M)
        excerpt = text[:first_cell.start()] + text[found.start():block_end(text, found.start(), path)] + "\n}\n"
        library = parse_liberty(excerpt, f"{path} ({cell_name})")
        templates = liberty_templates(library)
        cell = library.find("cell")[0]
        pins = {name: group for group in cell.find("pin") for name in group.arguments}
        if pin_name not in pins:
            raise ParseError(f"{path}: {cell_name} has no pin {pin_name}")
        tables = {"delay": [], "transition": []}
        for timing in pins[pin_name].find("timing"):
            for table in timing.groups:
                kind = {"cell_rise": "delay", "cell_fall": "delay", "rise_transition": "transition",
                        "fall_transition": "transition"}.get(table.kind)
                if kind:
                    tables[kind].append(Table(table, templates, f"{path}:{table.line}"))
        if not tables["delay"] or not tables["transition"]:
            raise ParseError(f"{path}: {cell_name}/{pin_name} has no delay or transition table")
        return tables, time_scale(library, path)
    raise ParseError(f"{directory}: no corner {corner} library holds {cell_name}")


def block_end(text, start, path):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    raise ParseError(f"{path}: unbalanced braces")


# ----------------------------------------------------------------------
# Sign-off timing of one corner
# ----------------------------------------------------------------------

SDC_DELAY = re.compile(r"set_(input|output)_delay (-?[\d.e+-]+) -clock \[get_clocks \{([^}]+)\}\](?: -(min|max))?"
                       r"(?: -add_delay)?(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]$")
SDC_UNCERTAINTY = re.compile(r"set_clock_uncertainty -(setup|hold) ([\d.e+-]+) (\S+)$")
SDC_DERATE = re.compile(r"set_timing_derate (?:-(cell_delay|net_delay) )?-(early|late) (?:-(cell_delay|net_delay) )?"
                        r"([\d.]+)( \[.*\])?$")
SDC_DRIVE = re.compile(r"set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}? -input_transition_rise ([\d.]+) "
                       r"-input_transition_fall ([\d.]+) \[get_ports \{([^}]+)\}\]$")
SDC_LOAD = re.compile(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]$")
SDC_TRANSITION = re.compile(r"set_input_transition (?:-(?:rise|fall|min|max) )*([\d.]+) \[get_ports \{([^}]+)\}\]$")
SDC_EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")

# Commands whose lines the comparison reads; any other command only needs
# no reading
SDC_READ = {"set_input_delay": None, "set_output_delay": None, "set_clock_uncertainty": SDC_UNCERTAINTY,
            "set_timing_derate": SDC_DERATE, "set_driving_cell": SDC_DRIVE, "set_load": SDC_LOAD,
            "set_input_transition": SDC_TRANSITION}


def read_effective_sdc(path):
    """Port delays, uncertainties, design derates, drives, loads and the ports named by path exceptions"""
    with opened(path) as stream:
        text = stream.read().replace("\\\n", " ")
    found = {"delays": defaultdict(list), "uncertainty": {}, "derate": {}, "drive": {}, "load": {},
             "transition": {}, "excepted": defaultdict(set)}
    for number, raw in enumerate(text.splitlines(), 1):
        line = " ".join(raw.split())
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        where = f"{path}: {line[:160]}"
        if command in ("set_input_delay", "set_output_delay"):
            match = SDC_DELAY.match(line)
            if not match:
                raise ParseError(where)
            side, value, clock, bound, reference, ports = match.groups()
            for port in ports.split():
                for each in [bound] if bound else ["min", "max"]:
                    found["delays"][port].append({"side": side, "value": float(value) * 1000, "clock": clock,
                                                  "bound": each, "reference": reference})
        elif command in SDC_READ:
            match = SDC_READ[command].match(line)
            if command == "set_timing_derate" and match and match.group(5):
                continue
            if not match:
                raise ParseError(where)
            if command == "set_clock_uncertainty":
                found["uncertainty"][(match.group(3), match.group(1))] = float(match.group(2)) * 1000
            elif command == "set_timing_derate":
                kind = match.group(1) or match.group(3)
                for each in [kind] if kind else ["cell_delay", "net_delay"]:
                    found["derate"][(match.group(2), each)] = float(match.group(4))
            elif command == "set_driving_cell":
                cell, pin, rise, fall, ports = match.groups()
                for port in ports.split():
                    found["drive"][port] = (cell, pin, max(float(rise), float(fall)) * 1000)
            elif command == "set_load":
                for port in match.group(2).split():
                    found["load"][port] = float(match.group(1))
            else:
                for port in match.group(2).split():
                    found["transition"][port] = float(match.group(1)) * 1000
        elif command in SDC_EXCEPTIONS:
            for ports in re.findall(r"get_ports \{([^}]+)\}", line):
                for port in ports.split():
                    found["excepted"][port].add(command + (" -hold" if " -hold" in line else "")
                                                + (" -setup" if " -setup" in line else ""))
    return found


def read_facts(path):
    """Clocks, reference pin arrivals, ports and port path slacks of the sign-off run's timing table"""
    facts = {"clocks": {}, "references": {}, "ports": {}, "slacks": defaultdict(list), "on_port": set()}
    ended = False
    widths = {"clock": 4, "reference": 4, "port": 6, "slack": 7}
    with opened(path) as stream:
        for number, raw in enumerate(stream, 1):
            fields = raw.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "end":
                ended = True
                continue
            if kind not in widths:
                continue
            if len(fields) < widths[kind]:
                raise ParseError(f"{path}:{number}: {raw.strip()[:160]}")
            try:
                if kind == "clock":
                    facts["clocks"][fields[1]] = {"period": float(fields[2]) * 1000, "master": fields[3],
                                                  "sources": fields[4:]}
                elif kind == "reference":
                    facts["references"][(fields[1], fields[2])] = float(fields[3]) * 1000
                elif kind == "port":
                    facts["ports"][fields[1]] = {"direction": fields[2], "constant": fields[4] == "1",
                                                 "clock": fields[5] == "1"}
                else:
                    side, _, on_port, slack, pin, start = fields[1:7]
                    if on_port == "1":
                        facts["slacks"][(side, pin)].append(float(slack) * 1000)
                        facts["on_port"].add((side, pin))
                    else:
                        facts["slacks"][(side, start)].append(float(slack) * 1000)
            except ValueError:
                raise ParseError(f"{path}:{number}: {raw.strip()[:160]}") from None
    if not ended:
        raise ParseError(f"{path}: no end line, the table is incomplete")
    for kind in ("clocks", "ports"):
        if not facts[kind]:
            raise ParseError(f"{path}: no {kind[:-1]} lines")
    return facts


def read_port_slacks(path):
    """Worst slack of each port's own paths, {(side, port): ps or None}"""
    slacks = {}
    ended = False
    with opened(path) as stream:
        for number, raw in enumerate(stream, 1):
            fields = raw.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 2 and fields[1] == str(len(slacks)):
                ended = True
                continue
            if ended or fields[0] != "port" or len(fields) != 4 or fields[2] not in ("max", "min"):
                raise ParseError(f"{path}:{number}: {raw.strip()[:160]}")
            try:
                slacks[(fields[2], fields[1])] = None if fields[3] == "none" else float(fields[3]) * 1000
            except ValueError:
                raise ParseError(f"{path}:{number}: {raw.strip()[:160]}") from None
    if not ended:
        raise ParseError(f"{path}: no end line with the count of its {len(slacks)} lines, the table is incomplete")
    return slacks


def root_port(clock, clocks):
    seen = set()
    while clock in clocks and clocks[clock]["master"] and clock not in seen:
        seen.add(clock)
        clock = clocks[clock]["master"]
    if clock not in clocks or len(clocks[clock]["sources"]) != 1:
        return None
    return clocks[clock]["sources"][0]


# ----------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------

def compare_lef_def(lef, layout, failures):
    units = layout["units"]
    die = layout["die"]

    def scaled(rect):
        ox, oy = lef["origin"]
        return tuple(round((value + offset) * units) for value, offset in zip(rect, (ox, oy, ox, oy)))

    width, height = die[2] - die[0], die[3] - die[1]
    size = tuple(round(value * units) for value in lef["size"])
    if size != (width, height):
        failures.append(f"lef_size: {size[0] / units:g} by {size[1] / units:g} um, "
                        f"the routed die {width / units:g} by {height / units:g} um")

    for name, pin in sorted(layout["pins"].items()):
        if name not in lef["pins"]:
            failures.append(f"lef_pin {name}: a {pin['use'].lower()} pin of the routed DEF, missing in the LEF")
            continue
        view = lef["pins"][name]
        if view["direction"] != pin["direction"]:
            failures.append(f"lef_direction {name}: {view['direction']} in the LEF, {pin['direction']} in the DEF")
        if view["use"] != pin["use"]:
            failures.append(f"lef_use {name}: {view['use']} in the LEF, {pin['use']} in the DEF")
        drawn = {layer: sorted(scaled(rect) for rect in rects) for layer, rects in view["shapes"].items()}
        routed = {layer: sorted(rects) for layer, rects in pin["shapes"].items()}
        if drawn != routed:
            layers = sorted(set(drawn) | set(routed))
            for layer in layers:
                ours, theirs = drawn.get(layer, []), routed.get(layer, [])
                if ours == theirs:
                    continue
                extra = [rect for rect in ours if rect not in theirs]
                missing = [rect for rect in theirs if rect not in ours]
                show = lambda rects: " ".join("(" + " ".join(f"{value / units:g}" for value in rect) + ")"
                                              for rect in rects[:2]) or "none"
                failures.append(f"lef_shape {name}: on {layer} {len(ours)} LEF and {len(theirs)} DEF shapes; "
                                f"LEF only {show(extra)}, DEF only {show(missing)}")
                break

    for name, view in sorted(lef["pins"].items()):
        if name not in layout["pins"]:
            failures.append(f"lef_extra {name}: a {view['use'].lower()} pin of the LEF, not in the routed DEF")
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in lef["pins"].values()):
            failures.append(f"lef_supply: no {use.lower()} pin in the LEF")


def compare_ports(lef, netlist, failures):
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) - set(netlist)):
        failures.append(f"netlist_port {name}: a LEF pin that the netlist does not declare")
    for name in sorted(set(netlist) - set(signals)):
        failures.append(f"netlist_port {name}: a netlist port without a LEF signal pin")
    for name in sorted(set(signals) & set(netlist)):
        if LEF_DIRECTIONS.get(signals[name]["direction"]) != netlist[name]:
            failures.append(f"netlist_direction {name}: {netlist[name]} in the netlist, "
                            f"{signals[name]['direction']} in the LEF")


# The run reports a reference pin's arrival as the midpoint of its early
# and late times, while a setup check takes the late one and a hold check
# the early one. The derates alone put each half a derate step of the
# latency from the midpoint, and the late path's slower slews add to that,
# so twice the derate step is allowed.
def clock_path_tolerance(reference, derate):
    early, late = derate
    return (late - early) / ((late + early) / 2) * reference + RESIDUAL_PS


def compare_liberty(corner, library_path, lef, netlist, facts, port_slacks, sdc, cell_libraries, failures):
    """Returns ({check: [(difference, allowed)]}, ports whose paths sign-off did not report)"""
    label = f"{corner.lower()}"
    library = read_liberty(library_path)
    scale = time_scale(library, library_path)
    cap_unit = library.complex.get("capacitive_load_unit", [["1", "ff"]])[0]
    if [word.lower() for word in cap_unit] != ["1", "ff"]:
        raise ParseError(f"{library_path}: capacitive_load_unit {cap_unit}, not 1 fF")
    templates = liberty_templates(library)
    cells = [cell for cell in library.find("cell") if cell.arguments == [LEVEL]]
    if len(cells) != 1:
        raise ParseError(f"{library_path}: no single cell {LEVEL}")
    pins = liberty_pins(cells[0], templates, library_path)

    # Ports and their directions
    ports = dict(netlist)
    for name, pin in lef["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            ports.setdefault(name, LEF_DIRECTIONS.get(pin["direction"]))
    for name in sorted(ports):
        if name not in pins:
            failures.append(f"liberty_pin {label} {name}: a port of the LEF and netlist, missing in the Liberty")
        elif pins[name]["direction"] != ports[name]:
            failures.append(f"liberty_direction {label} {name}: {pins[name]['direction']} in the Liberty, "
                            f"{ports[name]} in the LEF and netlist")
    for name in sorted(set(pins) - set(ports)):
        failures.append(f"liberty_extra {label} {name}: a Liberty pin that is no port of the LEF or netlist")

    # Clocks as the sign-off run found them
    clock_ports = {name for name, port in facts["ports"].items() if port["clock"]}
    if not clock_ports:
        raise ParseError(f"the {corner} timing table marks no port as a clock")
    for name in sorted(clock_ports):
        if name in pins and not pins[name]["clock"]:
            failures.append(f"liberty_clock {label} {name}: a clock in the sign-off run, not a clock pin in the Liberty")
    for name in sorted(name for name, pin in pins.items() if pin["clock"] and name not in clock_ports):
        failures.append(f"liberty_clock {label} {name}: a clock pin in the Liberty, no clock in the sign-off run")

    derate = tuple(min(sdc["derate"].get((bound, kind), 1.0) for kind in ("cell_delay", "net_delay"))
                   if bound == "early" else
                   max(sdc["derate"].get((bound, kind), 1.0) for kind in ("cell_delay", "net_delay"))
                   for bound in ("early", "late"))
    early, late = derate

    # Slew and delay of each port's driving cell at the pin's own load. The
    # run's times count from the driving cell's input, the Liberty's from
    # the pin.
    drives = {}

    def driven(port, kind, unloaded=False):
        if port not in sdc["drive"]:
            return []
        cell, output, given = sdc["drive"][port]
        if (cell, output) not in drives:
            drives[(cell, output)] = driving_tables(cell_libraries, cell, output, corner)
        tables, unit = drives[(cell, output)]
        load = pins[port]["capacitance"] if port in pins and not unloaded else 0.0
        return [table.value(input_net_transition=given / unit, total_output_net_capacitance=load) * unit
                for table in tables[kind]]

    def slew(port):
        if port in sdc["transition"]:
            return sdc["transition"][port]
        return max(driven(port, "transition"), default=0.0)

    # The timer counts only the part of the driving cell's delay that the
    # port's load adds to its delay unloaded
    def drive_delay(port, bound):
        if port in sdc["transition"]:
            return 0.0
        added = [loaded - unloaded for loaded, unloaded in zip(driven(port, "delay"), driven(port, "delay", True))]
        if not added:
            return 0.0
        return max(added) * late if bound == "late" else min(added) * early

    # The capture clock of an input path is not in the table, so the
    # uncertainty of every clock on one clock port must agree
    uncertainty = {}
    for clock in facts["clocks"]:
        root = root_port(clock, facts["clocks"])
        for check in ("setup", "hold"):
            value = sdc["uncertainty"].get((clock, check), 0.0)
            if uncertainty.setdefault((root, check), value) != value:
                raise ParseError(f"clocks of port {root} differ in {check} uncertainty, "
                                 f"so an input path's capture uncertainty is unknown")

    compared = defaultdict(list)
    unreported = []
    hidden = []
    for name in sorted(ports):
        if name not in pins or name in clock_ports:
            continue
        port = facts["ports"].get(name)
        if port is None:
            failures.append(f"signoff_port {label} {name}: not in the sign-off run's timing table")
            continue
        if port["constant"]:
            continue
        pin = pins[name]
        delays = {delay["bound"]: delay for delay in sdc["delays"].get(name, [])}
        if "max" not in delays:
            failures.append(f"signoff_port {label} {name}: no {ports[name]} delay in the sign-off run's constraints")
            continue
        clock = delays["max"]["clock"]
        if clock not in facts["clocks"]:
            raise ParseError(f"clock {clock} of port {name} is not in the {corner} timing table")
        related = root_port(clock, facts["clocks"])
        period = facts["clocks"][clock]["period"]
        inputs = ports[name] == "input"
        kinds = (("setup_rising", "max"), ("hold_rising", "min")) if inputs else \
                (("rising_edge", "max"), ("rising_edge", "min"))
        for timing_type, side in kinds:
            # The port's own worst slack, which the run's endpoint lines
            # bound from above and give exactly where the port is the endpoint
            reported = facts["slacks"].get((side, name))
            if (side, name) not in port_slacks:
                failures.append(f"port_table {label} {name}: no {side} line in the port table")
                continue
            own = port_slacks[(side, name)]
            if reported and own is None:
                failures.append(f"port_table {label} {name}: no {side} path in the port table, though the sign-off "
                                f"run's endpoints give {min(reported):.1f} ps")
                continue
            if reported and (own > min(reported) + PORT_TOLERANCE_PS or ((side, name) in facts["on_port"]
                                                                         and own < min(reported) - PORT_TOLERANCE_PS)):
                failures.append(f"port_table {label} {name}: {side} slack {own:.1f} ps in the port table, "
                                f"{min(reported):.1f} ps at the sign-off run's endpoints")
                continue
            if own is not None and (not reported or own < min(reported) - PORT_TOLERANCE_PS):
                hidden.append((own - min(reported) if reported else None, side, name))

            arcs = [arc for arc in pin["arcs"] if arc["type"] == timing_type and arc["related"] == related
                    and (inputs or arc["early"] == (side == "min"))]
            what = {"setup_rising": "setup", "hold_rising": "hold"}.get(timing_type,
                                                                        f"{side} clock-to-output")
            if not arcs:
                if side == "max" or own is not None:
                    failures.append(f"liberty_arc {label} {name}: no {what} arc from {related}")
                continue
            if side not in delays or own is None:
                unreported.append(name)
                continue
            if sdc["excepted"].get(name):
                continue

            # Liberty value at the sign-off run's slews and load
            clock_slew = slew(related)
            values = []
            for arc in arcs:
                for kind, table in arc["tables"].items():
                    if kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                        values.append(table.value(related_pin_transition=clock_slew / scale,
                                                  constrained_pin_transition=slew(name) / scale,
                                                  input_net_transition=clock_slew / scale,
                                                  total_output_net_capacitance=sdc["load"].get(name, 0.0)) * scale)
            if not values:
                failures.append(f"liberty_arc {label} {name}: {what} arc from {related} without tables")
                continue
            liberty = min(values) if (not inputs and side == "min") else max(values)

            # The same figure from the sign-off run's worst slack of the port
            delay = delays[side]
            reference = 0.0
            if delay["reference"]:
                key = (delay["clock"], delay["reference"])
                if key not in facts["references"]:
                    raise ParseError(f"no arrival of reference pin {delay['reference']} in the {corner} timing table")
                reference = facts["references"][key]
            slack = own
            setup = uncertainty[(related, "setup")]
            hold = uncertainty[(related, "hold")]
            if inputs and side == "max":
                signoff = period - setup - reference - delay["value"] - slack \
                    - drive_delay(name, "late") + drive_delay(related, "early")
            elif inputs:
                signoff = reference + delay["value"] - hold - slack \
                    + drive_delay(name, "early") - drive_delay(related, "late")
            elif side == "max":
                signoff = period + reference - delay["value"] - setup - slack - drive_delay(related, "late")
            else:
                signoff = slack + reference - delay["value"] + hold - drive_delay(related, "early")

            allowed = clock_path_tolerance(reference, derate)
            difference = liberty - signoff
            compared[what].append((difference, allowed))
            if abs(difference) > allowed:
                failures.append(f"liberty_value {label} {name}: {what} from {related} {liberty:.1f} ps in the Liberty, "
                                f"{signoff:.1f} ps from the sign-off run's slack {slack:.1f} ps; "
                                f"{difference:+.1f} ps against {allowed:.1f} ps allowed")
    if hidden:
        known = sorted(item for item in hidden if item[0] is not None)
        worst = f", worst {known[0][0]:+.1f} ps at the {known[0][1]} side of {known[0][2]}" if known else ""
        print(f"ports    {label}  {len(hidden)} port sides whose worst path the sign-off run's endpoint lines "
              f"name no slack for or a higher one{worst}")
    for name in sorted(clock_ports):
        print(f"liberty  {label}  {name} slew {slew(name):.1f} ps, delay {drive_delay(name, 'early'):.1f} to "
              f"{drive_delay(name, 'late'):.1f} ps from its driving cell")
    return compared, sorted(set(unreported))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Top LEF and Liberty views against the routed DEF and sign-off timing")
    parser.add_argument("--views", required=True, help="hand-off folder of the top's views")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the top")
    parser.add_argument("--run", required=True, help="the top's sign-off run folder")
    parser.add_argument("--cell-libraries", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--port-slacks", required=True,
                        help="port table of each corner, with %% standing for the corner, such as ports_%%.tsv")
    args = parser.parse_args()

    views = Path(args.views)
    failures = []
    summaries = []
    try:
        lef = read_lef(views / f"{LEVEL}.lef", LEVEL)
        layout = read_def(args.layout)
        if layout["design"] != LEVEL:
            raise ParseError(f"{args.layout}: DESIGN {layout['design']}, not {LEVEL}")
        netlist = read_netlist_ports(views / f"{LEVEL}.v", LEVEL)
        compare_lef_def(lef, layout, failures)
        compare_ports(lef, netlist, failures)
        supplies = " ".join(f"{name} {pin['use'].lower()}" for name, pin in sorted(lef["pins"].items())
                            if pin["use"] in ("POWER", "GROUND"))
        signals = sum(pin["use"] not in ("POWER", "GROUND") for pin in lef["pins"].values())
        print(f"lef      {signals} signal pins and {supplies} on the routed DEF's die "
              f"{lef['size'][0]:g} by {lef['size'][1]:g} um")

        summaries = []
        for corner in args.corners:
            upper = corner.upper()
            timing = Path(args.run) / "timing" / MODE / upper
            facts = read_facts(timing / "sta.tsv")
            port_slacks = read_port_slacks(args.port_slacks.replace("%", corner))
            sdc = read_effective_sdc(timing / "effective.sdc")
            compared, unreported = compare_liberty(upper, views / f"{LEVEL}_{corner}.lib", lef, netlist,
                                                   facts, port_slacks, sdc, args.cell_libraries, failures)
            arcs = sum(len(rows) for rows in compared.values())
            if arcs == 0:
                failures.append(f"liberty_value {corner}: no arc compared with the sign-off run")
            for what, rows in sorted(compared.items()):
                differences = [difference for difference, _ in rows]
                allowed = [limit for _, limit in rows]
                share = max(abs(difference) / limit for difference, limit in rows)
                print(f"liberty  {corner}  {what:20} {len(rows):5} arcs, Liberty less sign-off "
                      f"{min(differences):+6.1f} to {max(differences):+6.1f} ps, allowed {min(allowed):.1f} to "
                      f"{max(allowed):.1f} ps, worst {share:.0%} of it")
            if unreported:
                print(f"liberty  {corner}  {len(unreported)} ports without a reported path, arcs checked only: "
                      f"{' '.join(unreported[:8])}")
            summaries.append(f"{corner} {arcs} arcs")
    except ParseError as error:
        failures.append(f"read: {error}")
    except (ValueError, IndexError, KeyError, OSError, EOFError) as error:
        failures.append(f"read: {type(error).__name__} {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS top views: LEF matches the routed DEF in {len(lef['pins'])} pins; Liberty "
          f"{', '.join(summaries)} within tolerance of the sign-off run's {MODE} timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
