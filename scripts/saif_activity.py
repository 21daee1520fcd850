#!/usr/bin/env python3
# ----------------------------------------------------------------------
# saif_activity.py
# Register activity of a bench window for the power run
# ----------------------------------------------------------------------
"""Maps the toggle counts of an RTL SAIF onto the registers of the netlists.

Synthesis keeps the RTL name of every register in its instance name, so the
output pin of each flip-flop takes the density and duty of the RTL signal it
holds. Top-level inputs take the activity of the ports, the clock gates of
the RTL that of their outputs, and the SRAM macros that of the pins of their
simulation models. Everything else is
left to the timer's propagation. The result is a Tcl file of
set_power_activity commands and a JSON summary of what was matched.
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

MACRO = re.compile(r"^fake")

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


def register_output(pins):
    for pin in ("QN", "Q"):
        if pin in pins:
            return pin
    return None


def rtl_name(instance):
    # Synthesis appends the register kind after a dollar sign
    return instance.split("$", 1)[0]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--saif", required=True)
    parser.add_argument("--log", required=True, help="bench log with the ACTIVITY lines")
    parser.add_argument("--scope", default="mcs_tb/dut")
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--partition", required=True, help="netlist of the partition")
    parser.add_argument("--top-module", default="mcs_top")
    parser.add_argument("--partition-module", default="chan_sched")
    parser.add_argument("--clock", default="mc_clk")
    parser.add_argument("--period-ps", type=float, default=1250.0)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    test, begin_ps, end_ps, cycles = read_window(args.log)
    signals, duration_ps, unit_ps = read_saif(args.saif, args.scope)
    if not signals:
        fail(f"no signal below {args.scope} in {args.saif}")

    # The file's state times run from time zero, its toggle counts from the
    # window start, so both are taken over the window alone.
    window_ps = end_ps - begin_ps
    if abs(duration_ps - end_ps) > args.period_ps:
        fail(f"SAIF duration {duration_ps:.0f} ps does not end the window at {end_ps:.0f} ps")
    clock = signals.get(args.clock)
    if clock is None:
        fail(f"no {args.clock} in the SAIF")
    expected = 2 * cycles
    if abs(clock[1] - expected) > 2:
        fail(f"{args.clock} toggles {clock[1]} times in a window of {cycles} cycles")

    def activity(name, inverted):
        high_ps, toggles = signals[name]
        duty = min(max(high_ps * unit_ps / window_ps, 0.0), 1.0)
        if inverted:
            duty = 1.0 - duty
        return toggles * args.period_ps / window_ps, duty

    top_cells = read_netlist(args.top)
    partition_cells = read_netlist(args.partition)
    if args.top_module not in top_cells:
        fail(f"no module {args.top_module} in {args.top}")
    if args.partition_module not in partition_cells:
        fail(f"no module {args.partition_module} in {args.partition}")

    partitions = [name for master, name, pins in top_cells[args.top_module] if master == args.partition_module]
    if not partitions:
        fail(f"no instance of {args.partition_module} in {args.top}")

    # Registers of each level, as (pin path, RTL name, inverted)
    registers = []
    for master, name, pins in top_cells[args.top_module]:
        output = register_output(pins)
        if output and "CLK" in pins:
            registers.append((f"{name}/{output}", rtl_name(name), output == "QN"))
    for instance in partitions:
        for master, name, pins in partition_cells[args.partition_module]:
            output = register_output(pins)
            if output and "CLK" in pins:
                registers.append((f"{instance}/{name}/{output}", f"{instance}.{rtl_name(name)}", output == "QN"))

    # Clock gates of the RTL, by the output port of their wrapper
    gates = []
    for master, name, pins in top_cells[args.top_module]:
        if "GCLK" in pins and name.endswith(".u_icg"):
            gates.append((f"{name}/GCLK", name[:-len(".u_icg")] + ".gated_clk"))
    for instance in partitions:
        for master, name, pins in partition_cells[args.partition_module]:
            if "GCLK" in pins and name.endswith(".u_icg"):
                gates.append((f"{instance}/{name}/GCLK", f"{instance}.{name[:-len('.u_icg')]}.gated_clk"))

    # Macro pins, from the simulation model that stands in for each macro
    macro_commands = []
    for master, name, pins in top_cells[args.top_module]:
        if not MACRO.match(master):
            continue
        prefix = f"{name}."
        found = 0
        for signal in signals:
            if signal.startswith(prefix) and signal[len(prefix):].split("[", 1)[0] in pins:
                density, duty = activity(signal, False)
                macro_commands.append((f"{name}/{signal[len(prefix):]}", density, duty))
                found += 1
        if found == 0:
            fail(f"no pin of macro {name} is in the SAIF")

    matched = 0
    unmatched = []
    commands = []
    gate_commands = []
    for pin, name in gates:
        if name not in signals:
            fail(f"clock gate output {name} is not in the SAIF")
        density, duty = activity(name, False)
        gate_commands.append((pin, density, duty))
    for pin, name, inverted in registers:
        if name in signals:
            density, duty = activity(name, inverted)
            commands.append((pin, density, duty))
            matched += 1
        else:
            unmatched.append(pin)

    # Input ports, less the clocks that the constraints define
    ports = []
    port_pattern = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    in_top = False
    with open(args.top) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                in_top = match.group(1) == args.top_module
            match = port_pattern.match(line)
            if in_top and match:
                high, low, name = match.groups()
                if high is None:
                    ports.append(name)
                else:
                    step = 1 if int(high) >= int(low) else -1
                    ports.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
    port_commands = []
    for port in ports:
        if port in ("mc_clk", "noc_clk"):
            continue
        if port in signals:
            density, duty = activity(port, False)
            port_commands.append((port, density, duty))

    with open(args.tcl, "w") as tcl:
        tcl.write(f"# {test}: {cycles} cycles of {args.clock} from {begin_ps / 1000.0:.3f} ns\n")
        for port, density, duty in port_commands:
            tcl.write(f"set_power_activity -input_ports [get_ports {{{port}}}] "
                      f"-activity {density:.6g} -duty {duty:.6g} -clock {args.clock}\n")
        for pin, density, duty in commands + gate_commands + macro_commands:
            tcl.write(f"set_power_activity -pins [get_pins {{{pin}}}] "
                      f"-activity {density:.6g} -duty {duty:.6g} -clock {args.clock}\n")

    summary = {
        "test": test,
        "window_cycles": cycles,
        "window_ps": window_ps,
        "registers": len(registers),
        "registers_annotated": matched,
        "registers_unmatched": len(unmatched),
        "unmatched_examples": unmatched[:20],
        "input_ports_annotated": len(port_commands),
        "rtl_clock_gates_annotated": len(gate_commands),
        "macro_pins_annotated": len(macro_commands),
        "rtl_clock_gates": {pin: [density, duty] for pin, density, duty in gate_commands},
        "partitions": partitions,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"{test}: {matched} of {len(registers)} register outputs, {len(gate_commands)} clock gates, "
          f"{len(macro_commands)} macro pins and {len(port_commands)} input ports annotated")
    if matched == 0:
        fail("no register of the netlists is named in the SAIF")


if __name__ == "__main__":
    main()
