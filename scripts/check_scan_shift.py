#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_scan_shift.py
# Gate-level shift test of every scan chain
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# ----------------------------------------------------------------------
# Cell families
# ----------------------------------------------------------------------

CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<flavor>R|L|SL)$")
KIT_FILES = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v", "empty.v")
PROJECT_ICG = "ICGx2_ASAP7_75t_R"

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
SCAN_FLOP = "SDFH"
CLOCK_GATE = "ICG"

SCAN_ENABLE = "scan_en"
SCAN_INPUT = "scan_in"
SCAN_OUTPUT = "scan_out"

# The kit's flip-flops are built on table primitives, and their outputs
# change in the same step as the clock in Verilator, so a chain of them
# shifts through in one edge. These models use nonblocking updates instead.
SEQUENTIAL_MODELS = {
    "SDFH": ("(QN, D, SE, SI, CLK)", "input D, SE, SI, CLK;",
             "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    "DFFHQN": ("(QN, D, CLK)", "input D, CLK;",
               "always @(posedge CLK) QN <= ~D;"),
    "DFFLQN": ("(QN, D, CLK)", "input D, CLK;",
               "always @(negedge CLK) QN <= ~D;"),
    "DFFASRHQN": ("(QN, D, RESETN, SETN, CLK)", "input D, RESETN, SETN, CLK;",
                  "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!RESETN) QN <= 1'b1;\n"
                  "    else if (!SETN) QN <= 1'b0;\n"
                  "    else QN <= ~D;"),
}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


def constant_bits(text, path, line):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b" or any(digit not in "01" for digit in digits):
        raise CheckError(f"{path}:{line}: constant {text} is not a plain binary value")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit}" for digit in digits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def outputs(self):
        return [port for port in self.ports if self.directions[port] == "output"]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.tokens[self.index]
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            expected = value if value is not None else kind
            raise CheckError(f"{self.path}:{token[2]}: expected {expected}, found {token[1]!r}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            module = self.module()
            found[module.name] = module
        if not found:
            raise CheckError(f"{self.path}: no module")
        return found

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1])
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.take(kind="name")[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind == "name":
                self.instance(module)
            else:
                raise CheckError(f"{self.path}:{line}: unparsed statement at {value!r}")
        for port in module.ports:
            if port not in module.directions:
                raise CheckError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def range(self):
        self.take("[")
        high = int(self.take(kind="number")[1])
        self.take(":")
        low = int(self.take(kind="number")[1])
        self.take("]")
        return high, low

    def declaration(self, module):
        keyword = self.take()[1]
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")[1]
            if keyword != "wire":
                module.directions[name] = keyword
            if bounds:
                module.ranges[name] = bounds
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            if "'" not in value:
                raise CheckError(f"{self.path}:{line}: unsized constant {value}")
            return constant_bits(value, self.path, line)
        name = self.take(kind="name")[1]
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take(kind="number")[1])
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take(kind="number")[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def assign(self, module):
        line = self.take("assign")[2]
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise CheckError(f"{self.path}:{line}: assignment of {len(source)} bits to {len(target)}")
        module.assigns.extend(zip(target, source))

    def instance(self, module):
        _, master, line = self.take(kind="name")
        name = self.take(kind="name")[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins, line))


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error.strerror}")
    return Parser(text, path).modules()


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

def model_texts(kit_dir):
    texts = {}
    for file_name in KIT_FILES:
        path = Path(kit_dir) / file_name
        if not path.exists():
            raise CheckError(f"missing cell models {path}")
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", path.read_text(), re.M | re.S):
            texts.setdefault(match.group(1), match.group())
    return texts


def output_pins(text):
    """Output names of a model, in either header style."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    names = []
    for match in re.finditer(r"\boutput\b(.*?)(?=[;)]|\binput\b|\boutput\b|\binout\b)", text, re.S):
        body = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", "", match.group(1))
        names += [name.strip() for name in body.split(",") if name.strip()]
    return names


def write_models(masters, kit_dir, model_dir, path):
    """Model of every master used, written to path; returns outputs by master."""
    kit = model_texts(kit_dir)
    project_models = {}
    for model in sorted(Path(model_dir).glob("*.v")):
        for match in re.finditer(r"^module\s+(\w+)", model.read_text(), re.M):
            project_models[match.group(1)] = model
    if PROJECT_ICG not in project_models:
        raise CheckError(f"no clock gate model {PROJECT_ICG} in {model_dir}")

    sources = [str(project_models[PROJECT_ICG])]
    outputs = {PROJECT_ICG: output_pins(project_models[PROJECT_ICG].read_text())}
    blocks = ["`timescale 1ns/1ps"]
    missing = []
    for master in sorted(masters):
        if master in project_models:
            if str(project_models[master]) not in sources:
                sources.append(str(project_models[master]))
            outputs[master] = output_pins(project_models[master].read_text())
            continue
        cell = CELL_NAME.match(master)
        if not cell:
            missing.append(master)
            continue
        base = cell.group("base")
        family = re.match(r"[A-Z]+", base).group()
        if family in SEQUENTIAL_MODELS:
            header, inputs, body = SEQUENTIAL_MODELS[family]
            text = f"module {master} {header};\n  output reg QN;\n  {inputs}\n  {body}\nendmodule"
        elif family == CLOCK_GATE:
            text = (f"module {master} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n"
                    f"  {PROJECT_ICG} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule")
        elif f"{base}_ASAP7_75t_R" in kit:
            text = kit[f"{base}_ASAP7_75t_R"].replace(f"{base}_ASAP7_75t_R", master, 1)
        else:
            missing.append(master)
            continue
        blocks.append(text)
        outputs[master] = output_pins(text)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")

    Path(path).write_text("\n\n".join(blocks) + "\n")
    return sources + [str(path)], outputs


# ----------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------

def family_of(master):
    cell = CELL_NAME.match(master)
    return re.match(r"[A-Z]+", cell.group("base")).group() if cell else master


def starts(master, prefixes):
    return CELL_NAME.match(master) is not None and master.startswith(prefixes)


class Level:
    """Connectivity of one module, with the chain of any partition inside."""

    def __init__(self, module, outputs, partitions):
        self.module = module
        self.partitions = partitions
        self.drivers = {}
        self.scan_flops = []
        for master, name, pins, _ in module.instances:
            if family_of(master) == SCAN_FLOP:
                self.scan_flops.append((name, pins))
            driven = partitions[master].module.outputs() if master in partitions else outputs.get(master, [])
            for pin in driven:
                for bit, net in enumerate(pins.get(pin, [])):
                    if not net.startswith("1'b"):
                        self.drivers[net] = (master, name, pin, pins, bit)
        for target, source in module.assigns:
            self.drivers[target] = ("assign", None, None, {"A": [source]}, 0)
        self.ports = {}
        for port in module.ports:
            for net in module.bits(port):
                self.ports[net] = port

    def trace(self, chain):
        """Walk back from the scan output to the scan input, counting flops."""
        net = chain.out_net
        reader = f"port {chain.out_net}"
        seen = set()
        while net != chain.in_net:
            if net is None:
                return f"{reader} is unconnected"
            if net in seen:
                return f"{reader} closes a loop at net {net}"
            seen.add(net)
            if net.startswith("1'b"):
                return f"{reader} tied to {net}"
            if net not in self.drivers:
                source = f"port {net}" if net in self.ports else f"undriven net {net}"
                return f"{reader} reaches {source}"
            master, name, pin, pins, _ = self.drivers[net]
            if master == "assign":
                net = pins["A"][0]
            elif starts(master, BUFFERS + INVERTERS):
                chain.inversions += starts(master, INVERTERS)
                reader = f"{name}/A"
                net = pins["A"][0] if pins.get("A") else None
            elif family_of(master) == SCAN_FLOP and pin == "QN":
                chain.flops += 1
                chain.own_flops += 1
                chain.inversions += 1
                chain.clock_order.append(self.clock_root(pins["CLK"][0]) if pins.get("CLK") else None)
                reader = f"scan input of {name}"
                net = pins["SI"][0] if pins.get("SI") else None
            elif master in self.partitions and pin == SCAN_OUTPUT:
                inner = self.partitions[master].chains[0]
                if inner.fault:
                    return f"partition {name}: {inner.fault}"
                chain.flops += inner.flops
                chain.inversions += inner.inversions
                chain.partitions.append(name)
                reader = f"{name}/{SCAN_INPUT}"
                net = pins[SCAN_INPUT][0] if pins.get(SCAN_INPUT) else None
            else:
                return f"{reader} is driven by {name}/{pin} ({master})"
        return None

    def clock_root(self, net):
        """Input port that a flop's clock comes from, through buffers and gates."""
        seen = set()
        while net not in self.ports:
            if net in seen or net not in self.drivers:
                return None
            seen.add(net)
            master, _, _, pins, _ = self.drivers[net]
            if master == "assign" or starts(master, BUFFERS + INVERTERS):
                net = pins["A"][0]
            elif family_of(master) == CLOCK_GATE:
                net = pins["CLK"][0]
            else:
                return None
        return self.ports[net]

    def source_port(self, net):
        """Input port behind a net through buffers and inverters, and its sense."""
        inverted = False
        seen = set()
        while net not in self.ports:
            if net in seen or net not in self.drivers:
                return None, inverted
            seen.add(net)
            master, _, _, pins, _ = self.drivers[net]
            if master != "assign" and not starts(master, BUFFERS + INVERTERS):
                return None, inverted
            inverted ^= starts(master, INVERTERS)
            net = pins["A"][0] if pins.get("A") else None
        return self.ports[net], inverted

    def stray_enables(self):
        """Scan flops and clock gates whose SE is not scan_en itself."""
        return [name for master, name, pins, _ in self.module.instances
                if family_of(master) in (SCAN_FLOP, CLOCK_GATE)
                and self.source_port(pins["SE"][0] if pins.get("SE") else None) != (SCAN_ENABLE, False)]

    def clock_ports(self):
        roots = set()
        for _, pins in self.scan_flops:
            roots.add(self.clock_root(pins["CLK"][0]) if pins.get("CLK") else None)
        for master, _, pins, _ in self.module.instances:
            if master in self.partitions:
                for pin in self.partitions[master].clocks:
                    roots.add(self.clock_root(pins[pin][0]) if pins.get(pin) else None)
        return roots


class Chain:
    def __init__(self, in_net, out_net, clocks):
        self.in_net = in_net
        self.out_net = out_net
        self.clocks = clocks
        self.flops = 0
        self.own_flops = 0
        self.inversions = 0
        self.domain_flops = None
        self.elsewhere = 0
        self.partitions = []
        self.clock_order = []
        self.fault = None

    @property
    def label(self):
        return f"{self.in_net} -> {self.out_net}"

    @property
    def length(self):
        return self.flops if self.fault is None else (self.domain_flops or 0)


def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 1
            start = index + 1
            while depth:
                index += 1
                if index >= len(text):
                    raise CheckError(f"unbalanced braces in {text!r}")
                depth += {"{": 1, "}": -1}.get(text[index], 0)
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_chains(config):
    """Chains of a level's settings, as (input, output, clock patterns)."""
    text = Path(config).read_text()
    match = re.search(r"^set\s+scan_chains\s+", text, re.M)
    if not match:
        raise CheckError(f"{config} sets no scan_chains")
    body = tcl_words(text[match.end():])[0]
    chains = []
    for chain in tcl_words(body):
        words = tcl_words(chain)
        if len(words) != 3:
            raise CheckError(f"{config}: scan chain {chain!r} is not input, output and clocks")
        chains.append((words[0], words[1], tcl_words(words[2])))
    return chains


class Analysis:
    """Chains of one level, traced and counted."""

    def __init__(self, module, outputs, config, partitions):
        self.level = Level(module, outputs, partitions)
        self.module = module
        configured = {chain[0]: chain for chain in read_chains(config)}
        self.chains = []
        for in_net in module.bits(SCAN_INPUT) if SCAN_INPUT in module.directions else []:
            out_net = in_net.replace(SCAN_INPUT, SCAN_OUTPUT, 1)
            if out_net not in self.level.ports:
                raise CheckError(f"{module.name} has {in_net} but no {out_net}")
            clocks = configured.pop(in_net, (None, None, None))[2]
            self.chains.append(Chain(in_net, out_net, clocks))
        if configured:
            raise CheckError(f"{module.name} has no port for chains {', '.join(configured)}")
        if not self.chains:
            raise CheckError(f"{module.name} has no {SCAN_INPUT} port")
        self.clocks = sorted(root for root in self.level.clock_ports() if root)

        # Structural walk, and an independent count by clock domain
        for chain in self.chains:
            chain.fault = self.level.trace(chain)
        self.unclocked = []
        domains = {chain.in_net: 0 for chain in self.chains if chain.clocks is not None}
        self.unowned = 0
        for name, pins in self.level.scan_flops:
            root = self.level.clock_root(pins["CLK"][0]) if pins.get("CLK") else None
            if root is None:
                self.unclocked.append(name)
                continue
            owners = [chain for chain in self.chains if chain.clocks is not None
                      and any(fnmatch.fnmatchcase(root, pattern) for pattern in chain.clocks)]
            if len(owners) != 1:
                self.unowned += 1
                continue
            domains[owners[0].in_net] += 1
        for chain in self.chains:
            if chain.clocks is not None:
                chain.domain_flops = domains[chain.in_net]
            elif chain.partitions:
                chain.domain_flops = chain.flops

        # A partition's chain may carry a segment of this level's own flops,
        # which count towards the chain whose clocks they are on
        for chain in self.chains:
            if chain.clocks is not None or chain.fault:
                continue
            for root in chain.clock_order:
                owners = [owner for owner in self.chains if owner.clocks is not None and root is not None
                          and any(fnmatch.fnmatchcase(root, pattern) for pattern in owner.clocks)]
                if len(owners) == 1:
                    owners[0].elsewhere += 1
        self.off_chain = len(self.level.scan_flops) - sum(chain.own_flops for chain in self.chains)
        self.stray_enables = self.level.stray_enables()

    def structural_faults(self, chain):
        faults = []
        if chain.fault:
            faults.append(f"chain broken after {chain.flops} flops, {chain.fault}")
        if chain.clocks is not None and not chain.fault and chain.domain_flops != chain.flops + chain.elsewhere:
            carried = f" and {chain.elsewhere} on partition chains" if chain.elsewhere else ""
            faults.append(f"{chain.flops} flops on the chain{carried}, {chain.domain_flops} scan flops in its clocks")
        if chain.clocks is None and not chain.partitions and not chain.fault:
            faults.append("neither in the settings nor through a partition")
        return faults


# ----------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------

def chain_pattern(length, cycles):
    """A walking 1 in a run of zeros, then 0011, each longer than the chain."""
    pattern = [1] + [0] * (length + 3)
    while len(pattern) < cycles:
        pattern += [0, 0, 1, 1]
    return pattern[:cycles]


def write_harness(module, chains, clocks, cycles, path):
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic clock = 1'b0;",
        "  logic [CHAINS-1:0] chain_in = '0;",
        "  logic [CHAINS-1:0] chain_out;",
        "  logic [CHAINS-1:0] pattern [CYCLES];",
        "  int trace;",
        "",
    ]
    chain_index = {chain.in_net: index for index, chain in enumerate(chains)}
    out_index = {chain.out_net: index for index, chain in enumerate(chains)}
    connections = []
    for port in module.ports:
        bits = module.bits(port)
        direction = module.directions[port]
        if direction == "output":
            width = f"[{len(bits) - 1}:0] " if port in module.ranges else ""
            lines.append(f"  wire {width}dut_{port};")
            connections.append(f"    .{port}(dut_{port})")
            continue
        values = []
        for bit in bits:
            if bit in chain_index:
                values.append(f"chain_in[{chain_index[bit]}]")
            elif port == SCAN_ENABLE:
                values.append("1'b1")
            elif port in clocks:
                values.append("clock")
            else:
                values.append("1'b0")
        expression = values[0] if len(values) == 1 else "{" + ", ".join(values) + "}"
        connections.append(f"    .{port}({expression})")
    lines.append("")
    for net, index in out_index.items():
        port = net.split("[")[0]
        select = net[len(port):]
        lines.append(f"  assign chain_out[{index}] = dut_{port}{select};")
    lines += [
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  always #5 clock = ~clock;",
        "",
        "  // Outputs are taken and inputs changed on the falling edge, so",
        "  // that each rising edge shifts one bit with no race against the bench",
        "  initial begin",
        "    $readmemb(\"pattern.mem\", pattern);",
        "    trace = $fopen(\"trace.txt\", \"w\");",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clock);",
        "      $fwrite(trace, \"%b\\n\", chain_out);",
        "      chain_in = pattern[cycle];",
        "    end",
        "    $fclose(trace);",
        "    $display(\"SHIFT DONE %0d\", CYCLES);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def write_stand_in(analysis, path):
    """A partition reduced to its chain, each stage on its flop's own clock."""
    module = analysis.module
    chain = analysis.chains[0]
    order = list(reversed(chain.clock_order))
    clocks = sorted(set(order))
    lines = ["`timescale 1ns/1ps", f"module {module.name} ({', '.join(module.ports)});"]
    for port in module.ports:
        bounds = module.ranges.get(port)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        lines.append(f"  {module.directions[port]} {width}{port};")
    lines += ["", f"  localparam int FLOPS = {len(order)};", ""]
    for clock in clocks:
        mask = "".join("1" if root == clock else "0" for root in reversed(order))
        lines.append(f"  localparam logic [FLOPS-1:0] ON_{clock.upper()} = {len(order)}'b{mask};")
    lines += ["", "  logic [FLOPS:0] stage;"]
    lines += [f"  logic [FLOPS-1:0] stage_{clock};" for clock in clocks]
    lines += [""]

    # Every clock shifts the whole chain into a copy of its own, and each
    # stage is read from the copy of the clock that its flop is on
    for clock in clocks:
        lines.append(f"  always @(posedge {clock}) stage_{clock} <= ~stage[FLOPS-1:0];")
    picks = " | ".join(f"(ON_{clock.upper()} & stage_{clock})" for clock in clocks)
    lines += [
        "",
        f"  assign stage = {{{picks}, {SCAN_INPUT}}};",
        f"  assign {SCAN_OUTPUT} = stage[FLOPS] ^ 1'b{(chain.inversions - chain.flops) % 2};",
    ]
    for port in module.outputs():
        if port != SCAN_OUTPUT:
            lines.append(f"  assign {port} = '0;")
    lines += ["", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def run(command, log, timeout, cwd=None):
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error.strerror}")
    if status != 0:
        tail = Path(log).read_text().splitlines()[-10:]
        raise CheckError(f"{Path(command[0]).name} exited with {status}, see {log}\n" + "\n".join(tail))
    return time.monotonic() - start


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True, help="settings file with scan_chains")
    parser.add_argument("--partition", help="partition name at the top")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-config")
    parser.add_argument("--flat", action="store_true",
                        help="simulate the partition's netlist in place of its chain stand-in")
    parser.add_argument("--work", required=True, help="folder for the harness and the build")
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--kit-models", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--build-timeout", type=int, default=1200)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    try:
        # Netlists
        start = time.monotonic()
        modules = read_netlist(args.netlist)
        if args.level not in modules:
            raise CheckError(f"{args.netlist} has no module {args.level}")
        netlists = [args.netlist]
        partition_modules = {}
        if args.partition:
            if not args.partition_netlist or not args.partition_config:
                raise CheckError("a partition needs its netlist and its settings")
            partition_modules = read_netlist(args.partition_netlist)
            if args.partition not in partition_modules:
                raise CheckError(f"{args.partition_netlist} has no module {args.partition}")
        masters = set()
        for module in list(modules.values()) + list(partition_modules.values()):
            masters |= {instance[0] for instance in module.instances}
        masters -= set(modules) | set(partition_modules)

        # Models
        work.mkdir(parents=True, exist_ok=True)
        sources, outputs = write_models(masters, args.kit_models, args.models, work / "cell_models.v")

        # Chains
        partitions = {}
        if args.partition:
            partition = Analysis(partition_modules[args.partition], outputs, args.partition_config, {})
            partitions[args.partition] = partition
            if args.flat:
                netlists.append(args.partition_netlist)
            elif partition.chains[0].fault or None in partition.chains[0].clock_order:
                raise CheckError(f"no stand-in for {args.partition}, its chain does not trace")
            else:
                write_stand_in(partition, work / f"{args.partition}_chain.sv")
                sources.append(str(work / f"{args.partition}_chain.sv"))
        analysis = Analysis(modules[args.level], outputs, args.config, partitions)
        cells = len(modules[args.level].instances)
        print(f"scan {args.level}: {args.netlist}, {cells} cells, {len(analysis.level.scan_flops)} scan flops, "
              f"clocks {' '.join(analysis.clocks)}, read in {time.monotonic() - start:.0f} s")
        for name, partition in partitions.items():
            chain = partition.chains[0]
            print(f"scan {name}: {args.partition_netlist}, chain of {chain.flops} flops"
                  + (f", {chain.fault}" if chain.fault else ""))
        faults = []
        if analysis.unclocked:
            faults.append(f"{len(analysis.unclocked)} scan flops with no clock from a port "
                          f"(first {analysis.unclocked[0]})")
        if analysis.off_chain:
            faults.append(f"{analysis.off_chain} scan flops on no chain")
        for name, level in [(args.level, analysis)] + list(partitions.items()):
            if level.stray_enables:
                faults.append(f"{len(level.stray_enables)} cells of {name} with SE not from {SCAN_ENABLE} "
                              f"(first {level.stray_enables[0]})")
        if analysis.unowned:
            faults.append(f"{analysis.unowned} scan flops in the clocks of no chain or of several")

        # Patterns, longer than each chain, and the expected output
        cycles = max(3 * chain.length + 12 for chain in analysis.chains)
        patterns = [chain_pattern(chain.length, cycles) for chain in analysis.chains]
        with open(work / "pattern.mem", "w") as stream:
            for cycle in range(cycles):
                stream.write("".join(str(patterns[index][cycle])
                                     for index in reversed(range(len(patterns)))) + "\n")

        # Build and shift
        write_harness(modules[args.level], analysis.chains, analysis.clocks, cycles, work / "scan_shift_tb.sv")
        build = work / "obj"
        shutil.rmtree(build, ignore_errors=True)
        command = [args.verilator, "--binary", "--timing", "-O3", "--x-assign", "unique",
                   "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps",
                   "-j", str(args.threads), "--build-jobs", str(args.threads),
                   "--top-module", "scan_shift_tb", "--Mdir", str(build), "-o", "scan_shift",
                   str(work / "scan_shift_tb.sv")] + sources + [str(Path(path).resolve()) for path in netlists]
        build_seconds = run(command, work / "build.log", args.build_timeout)
        run_seconds = run([str((build / "scan_shift").resolve()),
                           "+verilator+rand+reset+2", "+verilator+seed+7"],
                          work / "run.log", args.run_timeout, cwd=work)
        if "SHIFT DONE" not in (work / "run.log").read_text():
            raise CheckError(f"the shift run ended early, see {work / 'run.log'}")
        trace = (work / "trace.txt").read_text().split()
        if len(trace) != cycles:
            raise CheckError(f"{len(trace)} of {cycles} cycles in {work / 'trace.txt'}")
        print(f"scan {args.level}: built in {build_seconds:.0f} s, shifted {cycles} cycles in {run_seconds:.0f} s")

        # Compare each chain's output with its input one chain length before
        failed = bool(faults)
        for fault in faults:
            print(f"FAIL {args.level}: {fault}")
        for index, chain in enumerate(analysis.chains):
            problems = analysis.structural_faults(chain)
            parity = chain.inversions % 2 if not chain.fault else None
            column = len(analysis.chains) - 1 - index
            observed = [line[column] for line in trace]
            mismatch = None
            for polarity in ((parity,) if parity is not None else (0, 1)):
                mismatch = next((cycle for cycle in range(chain.length, cycles)
                                 if observed[cycle] != str(patterns[index][cycle - chain.length] ^ polarity)), None)
                if mismatch is None:
                    parity = polarity
                    break
            if mismatch is not None:
                problems.append(f"output differs from the input {chain.length} cycles before at cycle {mismatch}")
            through = f", through {' '.join(chain.partitions)}" if chain.partitions else ""
            if chain.partitions and chain.own_flops:
                through += f" after {chain.own_flops} of {args.level}"
            if problems:
                failed = True
                print(f"FAIL {chain.label}: {'; '.join(problems)}")
            else:
                sense = "inverted" if parity else "true"
                print(f"PASS {chain.label}: {chain.length} flops{through}, output {sense}")
        return 1 if failed else 0

    except CheckError as error:
        print(f"FAIL {args.level}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
