#!/usr/bin/env python3
# ----------------------------------------------------------------------
# saif_activity.py
# Window of a bench SAIF for the power run
# ----------------------------------------------------------------------
"""Checks the SAIF of a gate-level run against its activity window.

A VCD dumped from the window start is first counted by vcd_counts.c and
written out as SAIF, with the scopes of the dump. Given the netlists, a
cell without a scope of its own takes the activity of the nets at its pins.

A SAIF recorded from the window start is copied as it is. Where toggles and
high times count from the window start but DURATION and low times run from
time zero, a power tool would spread the window's toggles over the whole
run, so DURATION becomes the window length and each low time the window
less the high and unknown times. The mc_clk port must toggle twice a cycle
of the window, or the window is taken as broken. A JSON summary gives the
window for the report.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

ENTRY = re.compile(r"^\s*\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)\s*$")
DURATION = re.compile(r"^\s*\(DURATION\s+(\d+)\)")
TIMESCALE = re.compile(r"^\s*\(TIMESCALE\s+(\d+)\s*(\w+)\)")
BEGIN = re.compile(r"^ACTIVITY BEGIN ([0-9.]+) ns, test (\S+), (\d+) cycles")
END = re.compile(r"^ACTIVITY END ([0-9.]+) ns")

CELL = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\(")
MODULE = re.compile(r"^\s*module\s+(\w+)")

ARRAY = re.compile(r"^(.*?[^\]]+)((?:\[\d+\]){2,})$")

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def fail(message):
    print(f"FAIL activity: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# SAIF
# ----------------------------------------------------------------------

def read_saif(path, scope):
    """Returns {dotted name below scope: (T1 ps, TC)} and the duration in ps."""
    signals = {}
    stack = []
    in_net = False
    duration = None
    unit_ps = None
    scope_parts = scope.split("/")
    with open(path) as saif:
        for line in saif:
            match = ENTRY.match(line)
            if match and in_net:
                if stack[:len(scope_parts)] == scope_parts:
                    below = stack[len(scope_parts):]
                    name = ".".join(below + [unescape(match.group(1))])
                    signals[name] = (int(match.group(3)), int(match.group(4)))
                continue
            match = INSTANCE.match(line)
            if match:
                stack.append(unescape(match.group(1)))
                continue
            stripped = line.strip()
            if stripped == "(NET":
                in_net = True
            elif stripped == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif duration is None and DURATION.match(line):
                duration = int(DURATION.match(line).group(1))
            elif unit_ps is None and TIMESCALE.match(line):
                number, unit = TIMESCALE.match(line).groups()
                unit_ps = int(number) * UNITS_PS[unit]
    if duration is None or unit_ps is None:
        fail(f"{path} has no DURATION or TIMESCALE")
    add_flat_arrays(signals)
    return signals, duration * unit_ps, unit_ps


def add_flat_arrays(signals):
    """Adds the names that synthesis gives the bits of unpacked arrays.

    An array a[N] of W bits becomes one register a[N*W-1:0], element 0 in
    the lowest bits, where the SAIF names the bit a[e][b].
    """
    arrays = defaultdict(list)
    for name in signals:
        match = ARRAY.match(name)
        if match:
            indices = [int(index) for index in re.findall(r"\[(\d+)\]", match.group(2))]
            arrays[match.group(1)].append((indices, name))
    for base, bits in arrays.items():
        ranks = {len(indices) for indices, name in bits}
        if len(ranks) != 1:
            continue
        rank = ranks.pop()
        lowest = [min(indices[dim] for indices, name in bits) for dim in range(rank)]
        sizes = [max(indices[dim] for indices, name in bits) - lowest[dim] + 1 for dim in range(rank)]
        for indices, name in bits:
            flat = 0
            for dim in range(rank):
                flat = flat * sizes[dim] + indices[dim] - lowest[dim]
            signals.setdefault(f"{base}[{flat}]", signals[name])


def read_window(path):
    begin = end = test = cycles = None
    with open(path) as log:
        for line in log:
            match = BEGIN.match(line)
            if match:
                begin = float(match.group(1)) * 1000.0
                test = match.group(2)
                cycles = int(match.group(3))
            match = END.match(line)
            if match:
                end = float(match.group(1)) * 1000.0
    if begin is None or end is None:
        fail(f"{path} has no complete activity window")
    return test, begin, end, cycles


# ----------------------------------------------------------------------
# VCD
# ----------------------------------------------------------------------

VAR = re.compile(r"^\$var\s+\w+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end")
SCOPE = re.compile(r"^\$scope\s+\w+\s+(\S+)\s+\$end")


def saif_name(name):
    return re.sub(r"([^\w])", r"\\\1", name)


def var_bits(width, msb, lsb):
    """Bit indices of a variable, most significant first."""
    if width == 1 and msb is None:
        return [None]
    if msb is None:
        msb, lsb = width - 1, 0
    elif lsb is None:
        lsb = msb
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def vcd_to_saif(vcd_path, saif_path, begin_ps, end_ps, counter):
    """Writes the SAIF of a VCD dumped from the window start.

    The counter gives each bit its 0/1 transitions and its time at 1 and
    at X from its value at the start to the window end. Scopes and names
    are those of the VCD, so cell scopes give the cell pins.
    """
    unit_ps = None
    with open(vcd_path) as vcd:
        for line in vcd:
            if line.startswith("$timescale"):
                text = line if "$end" in line else line + next(vcd)
                match = re.search(r"(\d+)\s*(\w+)", text[len("$timescale"):])
                unit_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
                break
    if unit_ps is None:
        fail(f"{vcd_path} has no timescale")
    begin = round(begin_ps / unit_ps)
    end = round(end_ps / unit_ps)

    result = subprocess.run([counter, vcd_path, str(begin), str(end)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{counter} failed: {(result.stdout + result.stderr).strip()[-500:]}")
    counts = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) != 5:
            fail(f"unparsed count line: {line}")
        counts[(words[0], int(words[1]))] = (int(words[2]), int(words[3]), int(words[4]))
    if not counts:
        fail(f"no signal counted in {vcd_path}")

    # Scopes in the order of the VCD header
    duration = end - begin
    with open(vcd_path) as vcd, open(saif_path, "w") as out:
        out.write(f"(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n"
                  f"(DIVIDER / )\n(TIMESCALE {round(unit_ps)} ps)\n(DURATION {duration})\n")
        entries = []
        for line in vcd:
            if line.startswith("$var"):
                match = VAR.match(line)
                width = int(match.group(1))
                msb = int(match.group(4)) if match.group(4) else None
                lsb = int(match.group(5)) if match.group(5) else None
                for offset, bit in enumerate(var_bits(width, msb, lsb)):
                    count = counts.get((match.group(2), offset))
                    if count is None:
                        fail(f"no count of {match.group(3)} in {vcd_path}")
                    high, unknown, toggles = count
                    name = saif_name(match.group(3) if bit is None else f"{match.group(3)}[{bit}]")
                    entries.append(f"({name} (T0 {duration - high - unknown}) (T1 {high}) "
                                   f"(TX {unknown}) (TC {toggles}))\n")
            elif line.startswith("$scope"):
                if entries:
                    out.write("(NET\n" + "".join(entries) + ")\n")
                    entries = []
                out.write(f"(INSTANCE {saif_name(SCOPE.match(line).group(1))}\n")
            elif line.startswith("$upscope"):
                if entries:
                    out.write("(NET\n" + "".join(entries) + ")\n")
                    entries = []
                out.write(")\n")
            elif line.startswith("$enddefinitions"):
                break
        out.write(")\n")


# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

def read_netlist(path):
    """Returns {module: [(master, instance, [pins])]} of a structural netlist."""
    modules = defaultdict(list)
    module = None
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                continue
            match = CELL.match(line)
            if match and match.group(1) not in ("input", "output", "wire", "inout", "assign", "module"):
                current = [match.group(1), match.group(2).lstrip("\\"), []]
                modules[module].append(current)
            if current is not None:
                current[2].extend(PIN.findall(line))
                if line.rstrip().endswith(");"):
                    current = None
    return modules


CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w$]+(?:\[\d+\])?)\s*\)")


def read_connections(paths):
    """Returns {module: [(master, instance, [(pin, net)])]} of netlists.

    Only single-bit connections are kept, which is every pin of a cell.
    """
    modules = defaultdict(list)
    module = None
    current = None
    text = ""
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = MODULE.match(line)
                if match:
                    module = match.group(1)
                    continue
                if current is None:
                    match = CELL.match(line)
                    if not match or match.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
                        continue
                    current = [match.group(1), match.group(2).lstrip("\\").rstrip(), []]
                    text = line
                else:
                    text += line
                if line.rstrip().endswith(");"):
                    current[2] = [(pin, net.lstrip("\\").rstrip()) for pin, net in CONNECTION.findall(text)]
                    modules[module].append(current)
                    current = None
    return modules


def cell_pins(scope_nets, cells, scopes_written):
    """Lines giving each cell pin the activity of its net, and the pins without one."""
    lines = []
    missing = 0
    pins = 0
    for master, instance, connections in cells:
        if instance in scopes_written or not connections:
            continue
        entries = []
        for pin, net in connections:
            values = scope_nets.get(net)
            if values is None:
                missing += 1
                continue
            entries.append(f"({pin} {values}\n")
        if entries:
            pins += len(entries)
            name = re.sub(r"([\[\].\\/])", r"\\\1", instance)
            lines.append(f"(INSTANCE {name}\n(NET\n")
            lines.extend(entries)
            lines.append(")\n)\n")
    return lines, pins, missing


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

LOW = re.compile(r"\(T0 (\d+)\)")
STATE = re.compile(r"\((T1|TZ|TX) (\d+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--saif", help="SAIF of the whole run")
    source.add_argument("--vcd", help="VCD dumped from the window start, written out as SAIF first")
    parser.add_argument("--log", required=True, help="bench log with the ACTIVITY lines")
    parser.add_argument("--scope", default="mcs_tb/dut")
    parser.add_argument("--counter", default="vcd_counts", help="the built vcd_counts.c")
    parser.add_argument("--clock", default="mc_clk")
    parser.add_argument("--period-ps", type=float, default=1250.0)
    parser.add_argument("--out", required=True, help="SAIF of the window")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--netlists", nargs="*", default=[],
                        help="netlists whose cell pins take the activity of their nets")
    parser.add_argument("--top", default="mcs_top", help="module at the scope")
    args = parser.parse_args()

    test, begin_ps, end_ps, cycles = read_window(args.log)
    window_ps = end_ps - begin_ps

    if args.vcd:
        args.saif = args.out + ".full"
        vcd_to_saif(args.vcd, args.saif, begin_ps, end_ps, args.counter)

    # Header first, for the time unit and the start of the counts
    unit_ps = duration = None
    with open(args.saif) as saif:
        for line in saif:
            match = TIMESCALE.match(line)
            if match:
                number, unit = match.groups()
                unit_ps = int(number) * UNITS_PS[unit]
            match = DURATION.match(line)
            if match:
                duration = int(match.group(1))
            if unit_ps is not None and duration is not None:
                break
    if unit_ps is None or duration is None:
        fail(f"{args.saif} has no TIMESCALE or DURATION")
    window = round(window_ps / unit_ps)
    if abs(duration - window) * unit_ps <= args.period_ps:
        from_zero = False
    elif abs(duration * unit_ps - end_ps) <= args.period_ps:
        from_zero = True
    else:
        fail(f"SAIF duration {duration * unit_ps:.0f} ps is neither the window of {window_ps:.0f} ps "
             f"nor its end at {end_ps:.0f} ps")

    # Cells under the scope, by module, where the netlists are given
    cells = read_connections(args.netlists) if args.netlists else {}
    if args.netlists and args.top not in cells:
        fail(f"no module {args.top} in the netlists")

    scope_parts = args.scope.split("/")
    stack = []
    in_net = False
    nets = 0
    pins = 0
    missing = 0
    clock_toggles = None
    with open(args.saif) as saif, open(args.out, "w") as out:
        for line in saif:
            match = ENTRY.match(line)
            if match and in_net:
                if from_zero:
                    low = LOW.search(line)
                    if low is None:
                        fail(f"unparsed SAIF line: {line.strip()}")
                    other = sum(int(value) for state, value in STATE.findall(line))
                    line = line[:low.start(1)] + str(max(window - other, 0)) + line[low.end(1):]
                nets += 1
                if [level[0] for level in stack] == scope_parts and match.group(1) == args.clock:
                    clock_toggles = int(match.group(4))
                if stack and stack[-1][1] is not None:
                    stack[-1][2][unescape(match.group(1))] = line.strip().split(None, 1)[1]
                out.write(line)
                continue
            match = DURATION.match(line)
            if match:
                line = line.replace(match.group(1), str(window), 1)
            match = INSTANCE.match(line)
            if match:
                name = unescape(match.group(1))
                module = None
                if cells:
                    if [level[0] for level in stack] + [name] == scope_parts:
                        module = args.top
                    elif stack and stack[-1][1] is not None:
                        stack[-1][3].add(name)
                        module = stack[-1][4].get(name)
                # name, module, its nets, child scopes, modules of its instances
                stack.append((name, module, {}, set(),
                              {instance: master for master, instance, pins_of in cells.get(module, ())
                               if master in cells}))
            else:
                stripped = line.strip()
                if stripped == "(NET":
                    in_net = True
                elif stripped == ")":
                    if in_net:
                        in_net = False
                    elif stack:
                        name, module, scope_nets, children, masters = stack.pop()
                        if module is not None:
                            lines, count, lost = cell_pins(
                                scope_nets, [cell for cell in cells[module] if cell[0] not in cells], children)
                            out.writelines(lines)
                            pins += count
                            missing += lost
            out.write(line)

    if args.vcd:
        os.remove(args.saif)

    if clock_toggles is None:
        fail(f"no {args.clock} in {args.scope} of the SAIF")
    if abs(clock_toggles - 2 * cycles) > 2:
        fail(f"{args.clock} toggles {clock_toggles} times in a window of {cycles} cycles")

    summary = {
        "test": test,
        "window_cycles": cycles,
        "window_begin_ps": begin_ps,
        "window_ps": window_ps,
        "nets": nets,
        "clock_toggles": clock_toggles,
        "cell_pins": pins,
        "cell_pins_without_net": missing,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"{test}: window of {cycles} cycles from {begin_ps / 1000.0:.3f} ns, {nets} nets")
    if cells:
        print(f"{test}: {pins} cell pins from their nets, {missing} without a net in the SAIF")


if __name__ == "__main__":
    main()
