#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_gate_enables.py
# Clock gate enables free of asynchronous resets
# ----------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

# ----------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------

ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr"}
SYNC_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$ff"}
READ_PORTS = {"$memrd", "$memrd_v2"}
NO_OUTPUT = {"$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$scopeinfo", "$print", "$check",
             "$assert", "$assume", "$cover", "$live", "$fair"}

# Any other storage cell, and every gate-level cell, is left unjudged
STORAGE = re.compile(r"dff|latch|^\$ff$|^\$mem|^\$_")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------

def elaborate(top, files, libraries, gate_file, work):
    yosys = shutil.which("yosys")
    if yosys is None:
        raise CheckError("yosys not found")
    for path in [*files, *libraries, gate_file]:
        if not Path(path).is_file():
            raise CheckError(f"{path}: no such file")

    # The gate and the macros are read as black boxes, so every gate stays
    # an instance with its enable pin after the rest is flattened
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / f"{top}.json"
    log = work / f"{top}.yosys.log"
    sources = [f for f in files if Path(f).resolve() != Path(gate_file).resolve()]
    script = "; ".join([
        f"read_verilog -sv -lib {gate_file} {' '.join(libraries)}",
        f"read_slang --ignore-assertions {' '.join(sources)} --top {top}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ])
    netlist.unlink(missing_ok=True)
    with open(log, "w") as out:
        result = subprocess.run([yosys, "-p", script], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        tail = log.read_text().splitlines()[-15:]
        raise CheckError(f"elaboration of {top} failed, see {log}\n" + "\n".join(tail))
    return netlist


# ----------------------------------------------------------------------
# Fan-in walk
# ----------------------------------------------------------------------

def parameter(value):
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if re.fullmatch(r"[01xz]+", text):
        return int(text.replace("x", "0").replace("z", "0"), 2)
    return int(text)


class Netlist:
    def __init__(self, path, top, gate_module, async_resets, black_boxes):
        try:
            design = json.loads(Path(path).read_text())
        except (OSError, json.JSONDecodeError) as error:
            raise CheckError(f"{path}: {error}")
        modules = design.get("modules", {})
        if top not in modules:
            raise CheckError(f"{path}: no module {top}")
        module = modules[top]
        self.gate_module = gate_module
        self.black_boxes = black_boxes
        self.cells = module.get("cells", {})
        self.drivers = {}
        self.names = {}

        # Each net is named by its highest name in the hierarchy
        for name, net in sorted(module.get("netnames", {}).items(), key=lambda item: (item[0].count("."), item[0])):
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

        self.async_ports = set()
        for name, port in module.get("ports", {}).items():
            if port["direction"] != "input":
                continue
            for bit in port["bits"]:
                if isinstance(bit, int):
                    self.drivers[bit] = ("port", name)
            if name in async_resets:
                self.async_ports.add(name)
        missing = set(async_resets) - self.async_ports
        if missing:
            raise CheckError(f"{top} has no input port {', '.join(sorted(missing))}")

        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} of type {cell['type']} has no port directions")
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        self.drivers[bit] = ("cell", name)

    def gates(self):
        found = []
        for name, cell in sorted(self.cells.items()):
            if cell["type"] == self.gate_module:
                if "enable" not in cell["connections"]:
                    raise CheckError(f"gate {name} has no enable pin")
                found.append(name)
        return found

    def label(self, bit):
        return self.names.get(bit, f"net {bit}")

    def inputs(self, name):
        """Bits that a cell's outputs follow within the same cycle."""
        cell = self.cells[name]
        kind = cell["type"]
        directions = cell["port_directions"]
        if kind in READ_PORTS:
            if parameter(cell["parameters"].get("CLK_ENABLE", 0)):
                return None
            pins = ["ADDR", "EN"]
        else:
            pins = [pin for pin, way in directions.items() if way == "input"]
        return [bit for pin in pins for bit in cell["connections"].get(pin, []) if isinstance(bit, int)]

    def classify(self, name):
        kind = self.cells[name]["type"]
        if kind in ASYNC_FLOPS:
            return "async"
        if kind in SYNC_FLOPS or kind in self.black_boxes:
            return "register"
        if kind in READ_PORTS:
            return "logic"
        if kind == self.gate_module:
            return "gate"
        if kind in NO_OUTPUT:
            return "none"
        if not kind.startswith("$") or STORAGE.search(kind):
            return "unknown"
        return "logic"

    def walk(self, gate):
        """Asynchronous reset sources in the combinational fan-in of a gate enable."""
        start = [bit for bit in self.cells[gate]["connections"]["enable"] if isinstance(bit, int)]
        parent = {bit: None for bit in start}
        queue = list(start)
        findings = []
        while queue:
            bit = queue.pop(0)
            driver = self.drivers.get(bit)
            if driver is None:
                findings.append((bit, f"undriven net {self.label(bit)}"))
                continue
            kind, name = driver
            if kind == "port":
                if name in self.async_ports:
                    findings.append((bit, f"asynchronous reset port {name}"))
                continue
            role = self.classify(name)
            if role == "register":
                continue
            if role == "async":
                flop = name.removeprefix("$driver$")
                findings.append((bit, f"flip-flop {flop} with an asynchronous reset"))
                continue
            if role in ("gate", "unknown", "none"):
                findings.append((bit, f"cell {name} of type {self.cells[name]['type']}, not judged"))
                continue
            fanin = self.inputs(name)
            if fanin is None:
                continue
            for source in fanin:
                if source not in parent:
                    parent[source] = bit
                    queue.append(source)
        return [(reason, self.path(bit, parent)) for bit, reason in findings]

    def path(self, bit, parent):
        names = []
        while bit is not None:
            label = self.names.get(bit)
            if label and (not names or names[-1] != label):
                names.append(label)
            bit = parent[bit]
        return " -> ".join(names)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Fail if a clock gate enable takes an asynchronous reset through logic")
    parser.add_argument("--design", help="design description giving top, files and resets")
    parser.add_argument("--top", help="top module, in place of the design's")
    parser.add_argument("--async-reset", action="append", default=[],
                        help="input port asserted asynchronously, in place of the design's")
    parser.add_argument("--lib", action="append", default=[], help="model read as a black box")
    parser.add_argument("--gate", default="rtl/clock_gate.sv", help="file of the clock gate module")
    parser.add_argument("--work", default="build/gate_enables", help="folder for the netlist and log")
    parser.add_argument("files", nargs="*", help="sources, in place of the design's")
    args = parser.parse_args()

    try:
        top = args.top
        files = list(args.files)
        resets = list(args.async_reset)
        if args.design:
            try:
                design = json.loads(Path(args.design).read_text())
            except (OSError, json.JSONDecodeError) as error:
                raise CheckError(f"{args.design}: {error}")
            top = top or design["top"]
            files = files or design["files"]
            # A synchronous reset port comes from a register of the level
            # above, which that level's own run walks through
            if not resets:
                for reset in [design.get("reset"), *design.get("more_resets", [])]:
                    if reset and not reset.get("sync", False):
                        resets.append(reset["port"])
        if not top or not files:
            raise CheckError("no top module or no source files given")

        gate_module = Path(args.gate).stem
        black_boxes = {Path(lib).stem for lib in args.lib}
        netlist_path = elaborate(top, files, args.lib, args.gate, Path(args.work))
        netlist = Netlist(netlist_path, top, gate_module, resets, black_boxes)
        gates = netlist.gates()
        if not gates:
            raise CheckError(f"no {gate_module} instance found in {top}")
    except CheckError as error:
        print(f"FAIL gate_enables {args.top or args.design}: {error}")
        return 1

    failed = 0
    for gate in gates:
        for reason, path in netlist.walk(gate):
            failed += 1
            print(f"FAIL gate_enable {gate}: reaches {reason}")
            print(f"     path {path} -> {gate}.enable")

    resets_text = ", ".join(resets) if resets else "none"
    if failed:
        print(f"FAIL gate_enables {top}: {failed} findings on {len(gates)} clock gates "
              f"(asynchronous reset ports: {resets_text})")
        return 1
    print(f"PASS gate_enables {top}: {len(gates)} clock gates, no enable takes an asynchronous "
          f"reset through logic (asynchronous reset ports: {resets_text})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
