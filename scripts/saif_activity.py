#!/usr/bin/env python3
# ----------------------------------------------------------------------
# saif_activity.py
# Window of a bench SAIF for the power run
# ----------------------------------------------------------------------
"""Checks the SAIF of a gate-level run against its activity window.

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
import re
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



# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

LOW = re.compile(r"\(T0 (\d+)\)")
STATE = re.compile(r"\((T1|TZ|TX) (\d+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--saif", required=True, help="SAIF of the whole run")
    parser.add_argument("--log", required=True, help="bench log with the ACTIVITY lines")
    parser.add_argument("--scope", default="mcs_tb/dut")
    parser.add_argument("--clock", default="mc_clk")
    parser.add_argument("--period-ps", type=float, default=1250.0)
    parser.add_argument("--out", required=True, help="SAIF of the window")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    test, begin_ps, end_ps, cycles = read_window(args.log)
    window_ps = end_ps - begin_ps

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

    scope_parts = args.scope.split("/")
    stack = []
    in_net = False
    nets = 0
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
                if stack == scope_parts and match.group(1) == args.clock:
                    clock_toggles = int(match.group(4))
                out.write(line)
                continue
            match = DURATION.match(line)
            if match:
                line = line.replace(match.group(1), str(window), 1)
            match = INSTANCE.match(line)
            if match:
                stack.append(unescape(match.group(1)))
            else:
                stripped = line.strip()
                if stripped == "(NET":
                    in_net = True
                elif stripped == ")":
                    if in_net:
                        in_net = False
                    elif stack:
                        stack.pop()
            out.write(line)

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
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"{test}: window of {cycles} cycles from {begin_ps / 1000.0:.3f} ns, {nets} nets")


if __name__ == "__main__":
    main()
