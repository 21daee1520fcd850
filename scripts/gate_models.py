#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_models.py
# Cell models of the netlists for gate-level runs
# ----------------------------------------------------------------------
"""Writes the simulation models of every cell that the netlists use.

The kit has models of its RVT cells alone, so each LVT and SLVT cell is
the RVT model under its own name. Cells without pins (fill, decap, tap)
get an empty module. Each model keeps its function and loses its timing
part, whose condition gates only feed the timing checks and cost the
simulator time and memory at half a million cells. The timing checks also
drive the delayed copies of the inputs, so those become plain assignments.
The models are marked as cells, which keeps the simulator at the pace of a
run without a dump. The dump still lists the ports of every cell.
"""

import argparse
import re
import sys

BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)")
END = re.compile(r"^\s*end(module|primitive)\b")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\w+)\s*\((.*)$")
FLAVOR = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")
DELAYED = re.compile(r"\bdelayed_(\w+)")
TIMING = re.compile(r"^\s*// Timing\s*$")


def read_models(paths):
    """Returns {name: lines} of the modules and primitives in the files."""
    modules = {}
    primitives = {}
    for path in paths:
        block = None
        with open(path) as source:
            for line in source:
                match = BLOCK.match(line)
                if match:
                    block = (match.group(1), match.group(2), [])
                if block is not None:
                    block[2].append(line)
                    if END.match(line):
                        kind, name, lines = block
                        (modules if kind == "module" else primitives).setdefault(name, lines)
                        block = None
    return modules, primitives


def used_cells(paths):
    """Returns {cell: has connections} over the netlists."""
    cells = {}
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match:
                    connected = match.group(3).strip() not in ("", ");")
                    cells[match.group(1)] = cells.get(match.group(1), False) or connected
    return cells


def renamed(lines, name):
    text = list(lines)
    text[0] = re.sub(r"(module\s+)\w+", r"\g<1>" + name, text[0], count=1)

    # Function only
    timing = next((index for index, line in enumerate(text) if TIMING.match(line)), None)
    if timing is not None:
        delayed = []
        for line in text[:timing]:
            if line.strip().startswith("wire"):
                delayed.extend(signal for signal in DELAYED.findall(line)
                               if not signal.endswith("__bar") and signal not in delayed)
        text = text[:timing] + [f"\tassign delayed_{signal} = {signal};\n" for signal in delayed] + [text[-1]]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--models", nargs="+", required=True, help="RVT cell models of the kit")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules, primitives = read_models(args.models)
    cells = used_cells(args.netlists)
    if not cells:
        print("FAIL gate_models: no cell found in the netlists")
        return 1

    missing = []
    out_lines = ["`timescale 1ns/1ps\n"]
    for name in sorted(primitives):
        out_lines.extend(primitives[name])
    for cell in sorted(cells):
        rvt = FLAVOR.sub("_ASAP7_75t_R", cell)
        if rvt in modules:
            out_lines.extend(["`celldefine\n"] + renamed(modules[rvt], cell) + ["`endcelldefine\n"])
        elif not cells[cell]:
            out_lines.append(f"`celldefine\nmodule {cell};\nendmodule\n`endcelldefine\n")
        else:
            missing.append(cell)
    if missing:
        print(f"FAIL gate_models: no model of {', '.join(missing)}")
        return 1

    with open(args.out, "w") as out:
        out.writelines(out_lines)
    print(f"gate models: {len(cells)} cells, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
