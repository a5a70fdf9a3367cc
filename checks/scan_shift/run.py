#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py : scan shift simulation of a level's netlist
# -----------------------------------------------------------------------------
import argparse
import collections
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

import numpy

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BENCH = os.path.join(ROOT, "checks/scan_shift/scan_shift_tb.sv")
RAM_MODEL = os.path.join(ROOT, "tb/models/fakeram_256x128.sv")
KIT_MODELS = "platforms/asap7/verilog/stdcell"
CHAIN_HEADER = ["chain", "scan_in", "scan_out", "domain", "position", "instance"]
MAX_LENGTH = 1000

# Fewest compared bits for a delay to count as a chain length
WINDOW = 64

# Scan ports of the top that each partition takes (the top's port table)
BLOCK_PORTS = {"u_lane0": 0, "u_lane1": 8, "u_lane2": 16, "u_lane3": 24, "u_corner_turn": 32}
BLOCKS = ("noe_lane", "noe_corner_turn")

# iverilog reads the kit's specify blocks only in part. Path delays and
# timing checks play no part in this shift, so this note is expected.
COMPILE_NOTES = [
    re.compile(r"sorry: ifnone with an edge-sensitive path is not supported"),
]

lines = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(\S)"
)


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
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, text, source):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", " ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, name, number, mark = match.groups()
            if escaped is not None:
                self.tokens.append(("name", escaped, True))
            elif name is not None:
                self.tokens.append(("name", name, False))
            elif number is not None:
                self.tokens.append(("number", number, False))
            else:
                self.tokens.append(("mark", mark, False))
        self.index = 0
        self.source = source

    def fail(self, message):
        if self.index < len(self.tokens):
            near = " ".join(token[1] for token in self.tokens[self.index:self.index + 6])
        else:
            near = "end of file"
        raise CheckError(f"{self.source}: {message} near '{near}'")

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", False)
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}")
        self.index += 1
        return token

    def net_key(self, token):
        return ("\\" + token[1]) if token[2] else token[1]

    def expression(self, module):
        token = self.peek()
        if token[1] == "{" and token[0] == "mark":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("mark", "}")
                return bits
        if token[0] == "number":
            self.take()
            literal = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])(.+)", token[1])
            if not literal:
                return [f"1'b{int(token[1]) & 1}"]
            width = int(literal.group(1))
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[literal.group(2).lower()]
            digits = literal.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                return ["1'bx"] * width
            value = int(digits, base)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name_token = self.take("name")
        key = self.net_key(name_token)
        if self.peek()[1] == "[" and not name_token[2]:
            self.take()
            high = int(self.take("number")[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take("number")[1])
                self.take("mark", "]")
                step = -1 if high >= low else 1
                return [f"{key}[{index}]" for index in range(high, low + step, step)]
            self.take("mark", "]")
            return [f"{key}[{high}]"]
        return module.bits(key)

    def declaration(self, module, kind):
        width = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take("number")[1])
            self.take("mark", ":")
            lsb = int(self.take("number")[1])
            self.take("mark", "]")
            width = (msb, lsb)
        while True:
            key = self.net_key(self.take("name"))
            if width:
                module.ranges[key] = width
            if kind != "wire":
                module.directions[key] = kind
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take("mark", ";")
            return

    def instance(self, module):
        cell = self.take("name")[1]
        if self.peek()[1] == "#":
            self.fail("parameterized instance")
        name = self.take("name")[1]
        self.take("mark", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("mark", ".")
            pin = self.take("name")[1]
            self.take("mark", "(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take("mark", ")")
            if self.peek()[1] == ",":
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        module.instances.append(Instance(cell, name, pins))

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("name", "module")
            module = Module(self.take("name")[1])
            if self.peek()[1] == "(":
                self.take()
                while self.peek()[1] != ")":
                    module.ports.append(self.net_key(self.take("name")))
                    if self.peek()[1] == ",":
                        self.take()
                self.take("mark", ")")
            self.take("mark", ";")
            while True:
                word = self.peek()
                if word[0] == "name" and not word[2] and word[1] == "endmodule":
                    self.take()
                    break
                if word[0] == "name" and not word[2] and word[1] in ("input", "output", "inout", "wire"):
                    self.take()
                    self.declaration(module, word[1])
                elif word[0] == "name" and not word[2] and word[1] == "assign":
                    self.take()
                    left = self.expression(module)
                    self.take("mark", "=")
                    right = self.expression(module)
                    self.take("mark", ";")
                    if len(left) != len(right):
                        self.fail("assign of unequal widths")
                    module.assigns += list(zip(left, right))
                elif word[0] == "name":
                    self.instance(module)
                else:
                    self.fail("unexpected token")
            found[module.name] = module
        return found


# -----------------------------------------------------------------------------
# Kit cell models
# -----------------------------------------------------------------------------
def kit_cells(files):
    directions = {}
    for path in files:
        current = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    current = directions.setdefault(found.group(1), {})
                    continue
                if line.strip().startswith("endmodule"):
                    current = None
                    continue
                found = re.match(r"\s*(input|output|inout)\b([^;]*);", line)
                if current is not None and found:
                    for pin in found.group(2).replace("reg", " ").split(","):
                        if pin.strip():
                            current[pin.strip()] = found.group(1)
    return directions


def kit_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|SRAM|R)$", "_ASAP7_75t_R", cell)


# Flop and latch clock to output (ns), set in a run-time copy of the kit's
# models. The clock tree runs in zero time but one delta cycle per buffer, so
# without it a flop deep in the tree takes its predecessor's new output in the
# same step. Clock gates keep zero delay, as a delayed GCLK would skew the clock.
OUTPUT_DELAY = 0.1


def delayed_models(kit_files, folder):
    copies = []
    flops = 0
    gates = 0
    for path in kit_files:
        with open(path) as handle:
            text = handle.read()
        pieces = re.split(r"(?m)^(?=module\s)", text)
        changed = False
        for index, piece in enumerate(pieces):
            if not piece.startswith("module") or not re.search(r"(?m)^\s*altos_(dff|latch)", piece):
                continue
            name = re.match(r"module\s+(\w+)", piece).group(1)
            if re.search(r"(?m)^\s*output\s+GCLK\s*;", piece):
                gates += 1
                continue
            piece, count = re.subn(r"(?m)^(\s*)buf\s*\(\s*(QN?)\s*,\s*(int_fwire_IQN?)\s*\)\s*;",
                                   rf"\1buf #({OUTPUT_DELAY}) (\2, \3);", piece)
            if count != 1:
                raise CheckError(f"{path}: {name} has {count} storage outputs to delay, expected 1")
            pieces[index] = piece
            flops += 1
            changed = True
        if changed:
            path = os.path.join(folder, "kit_models", os.path.basename(path))
            os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "w") as handle:
                handle.write("".join(pieces))
        copies.append(path)
    if not flops:
        raise CheckError("no flop or latch found in the kit's models")
    say(f"models     : {flops} flop and latch outputs delayed {OUTPUT_DELAY} ns, {gates} clock gates "
        f"unchanged, in {os.path.join(folder, 'kit_models')}")
    return copies


# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------
def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"chain list {path} not found")
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != CHAIN_HEADER:
            raise CheckError(f"{path}: header is {header}, expected {CHAIN_HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0].isdigit() or not fields[4].isdigit():
                raise CheckError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            chain, scan_in, scan_out, domain, position, instance = fields
            chain = int(chain)
            if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
                raise CheckError(f"{path}:{number}: chain {chain} names ports {scan_in} and {scan_out}")
            entry = chains.setdefault(chain, {"domain": domain, "instances": []})
            if domain != entry["domain"]:
                raise CheckError(f"{path}:{number}: chain {chain} spans {entry['domain']} and {domain}")
            if int(position) != len(entry["instances"]):
                raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
            entry["instances"].append(instance.replace("\\", ""))
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


# -----------------------------------------------------------------------------
# Structure of each chain
# -----------------------------------------------------------------------------
class Tracer:
    def __init__(self, module, cells):
        self.inputs = set()
        for port in module.ports:
            if module.directions.get(port) == "input":
                self.inputs.update(module.bits(port))
        self.aliases = {left: right for left, right in module.assigns}
        self.drivers = {}
        self.by_name = {}
        for instance in module.instances:
            self.by_name[instance.name] = instance
            directions = cells.get(kit_name(instance.cell), {})
            for pin, bits in instance.pins.items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = (instance, pin, len(bits) - 1 - index)

    # Walks back through buffers and inverters to a flop or an input port
    def back(self, net):
        inverters = 0
        for _ in range(256):
            if net in self.inputs:
                return ("port", net, inverters)
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.drivers:
                return ("undriven", net, inverters)
            instance, pin, index = self.drivers[net]
            cell = kit_name(instance.cell)
            if cell.startswith("SDFH") and pin == "QN":
                return ("flop", instance.name, inverters)
            if cell in BLOCKS:
                return ("block", f"{instance.name}/{pin}[{index}]", inverters)
            if re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = instance.pins["A"][0]
                continue
            if re.match(r"(INV|CKINV)", cell) and pin == "Y":
                inverters += 1
                net = instance.pins["A"][0]
                continue
            return ("cell", f"{instance.name}/{pin} ({instance.cell})", inverters)
        return ("loop", net, inverters)

    def chain(self, number, instances):
        problems = []
        inverters = 0
        previous = ("port", f"scan_in[{number}]")
        for position, name in enumerate(instances):
            instance = self.by_name.get(name)
            if instance is None:
                problems.append(f"position {position}: {name} not in netlist")
                previous = None
                continue
            if not kit_name(instance.cell).startswith("SDFH"):
                problems.append(f"position {position}: {name} is a {instance.cell}")
            kind, found, count = self.back(instance.pins.get("SI", ["unconnected"])[0])
            inverters += count
            if previous is not None and (kind, found) != previous:
                problems.append(f"position {position}: SI comes from {kind} {found}, not {previous[0]} {previous[1]}")
            previous = ("flop", name)
        kind, found, count = self.back(f"scan_out[{number}]")
        inverters += count
        if previous is not None and (kind, found) != previous:
            problems.append(f"scan_out[{number}] comes from {kind} {found}, not {previous[0]} {previous[1]}")
        return inverters, problems

    # Top port to a partition's scan pins and back
    def block_chain(self, number, instance, index):
        problems = []
        bits = instance.pins.get("scan_in", [])
        net = bits[len(bits) - 1 - index] if index < len(bits) else "unconnected"
        kind, found, inverters = self.back(net)
        if (kind, found) != ("port", f"scan_in[{number}]"):
            problems.append(f"{instance.name}/scan_in[{index}] comes from {kind} {found}, not scan_in[{number}]")
        kind, found, count = self.back(f"scan_out[{number}]")
        if (kind, found) != ("block", f"{instance.name}/scan_out[{index}]"):
            problems.append(f"scan_out[{number}] comes from {kind} {found}, not {instance.name}/scan_out[{index}]")
        return inverters + count, problems


# -----------------------------------------------------------------------------
# Run-time netlist copy
# -----------------------------------------------------------------------------
def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name + " "
    return "\\" + name + " "


def instance_span(text, name):
    start = text.find(" " + verilog_name(name) + " (")
    if start < 0:
        start = text.find(" " + verilog_name(name) + "(")
    if start < 0:
        raise CheckError(f"instance {name} not found in netlist text")
    return start, text.index(";", start)


def plant(text, chains):
    chain = sorted(chains)[len(chains) // 2]
    instances = chains[chain]["instances"]
    position = len(instances) // 2
    first, second = instances[position], instances[position + 1]
    spans = [instance_span(text, name) for name in (first, second)]
    pins = []
    for start, end in spans:
        found = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if not found:
            raise CheckError("planted fault: SI pin not found")
        pins.append((start + found.start(1), start + found.end(1), found.group(1)))
    swaps = [(pins[0][0], pins[0][1], pins[1][2]), (pins[1][0], pins[1][1], pins[0][2])]
    for start, end, net in sorted(swaps, reverse=True):
        text = text[:start] + net + text[end:]
    say(f"planted fault: chain {chain}, SI of positions {position} and {position + 1} swapped")
    say(f"  {first}  SI {pins[0][2].strip()} -> {pins[1][2].strip()}")
    say(f"  {second}  SI {pins[1][2].strip()} -> {pins[0][2].strip()}")
    return text, chain


def map_cells(text):
    return re.sub(r"(?m)^(\s*)(\w+?)_ASAP7_75t_(L|SL|SRAM)(\s)", r"\1\2_ASAP7_75t_R\4", text)


# -----------------------------------------------------------------------------
# Bench files
# -----------------------------------------------------------------------------
def dut_instance(module, domains, ports):
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in domains:
            connections.append(f".{port}(clock[{domains.index(port)}])")
        elif port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    body = ",\n        ".join(connections)
    return f"    {module.name} dut (\n        {body}\n    );\n"


# A partition becomes one inverting shift register per chain, of the length
# that its own chain list gives. Its gates are checked by its own run.
def block_models(module, blocks):
    models = []
    for block in sorted(blocks):
        widths = {}
        for instance in module.instances:
            if instance.cell == block:
                for pin, bits in instance.pins.items():
                    widths[pin] = max(widths.get(pin, 1), len(bits))
        chains = blocks[block]
        body = []
        for pin in sorted(widths):
            direction = "output" if pin == "scan_out" else "input "
            body.append(f"    {direction} wire [{widths[pin] - 1}:0] {pin};\n")
        if chains and not {"scan_en", "scan_in", "scan_out"} <= set(widths):
            raise CheckError(f"{block} instances lack scan_en, scan_in or scan_out")
        for index in range(widths.get("scan_out", 0)):
            if index not in chains:
                body.append(f"    assign scan_out[{index}] = 1'b0;\n")
                continue
            length = len(chains[index]["instances"])
            clock = chains[index]["domain"]
            if clock not in widths:
                raise CheckError(f"{block} has no pin {clock} for chain {index}")
            shifted = f"scan_in[{index}]" if length == 1 else f"{{chain_{index}[{length - 2}:0], scan_in[{index}]}}"
            body.append(f"    reg [{length - 1}:0] chain_{index};\n")
            body.append(f"    always @(posedge {clock}) if (scan_en) chain_{index} <= #{OUTPUT_DELAY} ~{shifted};\n")
            body.append(f"    assign scan_out[{index}] = chain_{index}[{length - 1}];\n")
        models.append(f"module {block} ({', '.join(sorted(widths))});\n{''.join(body)}endmodule\n")
    return "`timescale 1ns/10ps\n" + "".join(models)


# -----------------------------------------------------------------------------
# Response
# -----------------------------------------------------------------------------
def delays(seen, sequence, inverted):
    expected = sequence ^ inverted
    found = []
    for delay in range(0, len(seen) - WINDOW + 1):
        if numpy.array_equal(seen[delay:], expected[:len(seen) - delay]):
            found.append(delay)
    return found


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def run(arguments, folder):
    started = time.time()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_files = sorted(glob.glob(os.path.join(flow_home, KIT_MODELS, "asap7sc7p5t_*.v")))
    kit_files.append(os.path.join(flow_home, KIT_MODELS, "empty.v"))
    for path in kit_files:
        if not os.path.isfile(path):
            raise CheckError(f"kit model {path} not found")
    if len(kit_files) < 6:
        raise CheckError(f"kit models incomplete under {os.path.join(flow_home, KIT_MODELS)}")

    # Netlist
    if arguments.odb:
        if not os.path.isfile(arguments.odb):
            raise CheckError(f"database {arguments.odb} not found")
        netlist = os.path.join(folder, f"{arguments.level}.v")
        script = os.path.join(folder, "write_verilog.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {arguments.odb}\nwrite_verilog {netlist}\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True, timeout=600)
        with open(os.path.join(folder, "write_verilog.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        if result.returncode != 0 or not os.path.isfile(netlist):
            raise CheckError(f"openroad could not write the netlist of {arguments.odb}")
        say(f"database   : {arguments.odb}")
    else:
        netlist = arguments.netlist
        if not os.path.isfile(netlist):
            raise CheckError(f"netlist {netlist} not found")
    say(f"netlist    : {netlist}")
    say(f"chain list : {arguments.chains}")

    chains = read_chains(arguments.chains)
    with open(netlist) as handle:
        text = handle.read()

    planted = None
    if arguments.plant:
        text, planted = plant(text, chains)
        netlist = os.path.join(folder, f"{arguments.level}_planted.v")
        with open(netlist, "w") as handle:
            handle.write(text)

    modules = Parser(text, netlist).modules()
    if arguments.level not in modules:
        raise CheckError(f"module {arguments.level} not in {netlist}")
    module = modules[arguments.level]

    # Cells against the kit's models
    cells = kit_cells(kit_files)
    cells["fakeram_256x128"] = {"rd_out": "output"}
    for block in BLOCKS:
        cells[block] = {"scan_out": "output"}
    used_blocks = set()
    missing = set()
    for instance in module.instances:
        if instance.cell in BLOCKS:
            used_blocks.add(instance.cell)
        elif instance.cell != "fakeram_256x128" and kit_name(instance.cell) not in cells:
            missing.add(instance.cell)
    if missing:
        raise CheckError(f"no kit model for {', '.join(sorted(missing))}")

    # Ports and domains
    for port in ("scan_en", "scan_in", "scan_out"):
        if module.directions.get(port) not in ("input", "output"):
            raise CheckError(f"{arguments.level} has no port {port}")
    ports = len(module.bits("scan_in"))
    for chain, entry in chains.items():
        entry["length"] = len(entry["instances"])
        entry["block"] = None
        if chain >= ports:
            raise CheckError(f"chain {chain} beyond scan_in[{ports - 1}:0]")
    held = ["scan_en = 1"] + (["test_mode = 1"] if "test_mode" in module.directions else [])
    say(f"level      : {arguments.level}, {len(module.instances)} instances, scan ports {ports}, "
        f"{'; '.join(held)}, other inputs 0")
    tracer = Tracer(module, cells)

    # Partitions' chains seen from the top
    block_chains = {}
    for item in arguments.block:
        name, _, path = item.partition("=")
        if name not in BLOCKS or not path:
            raise CheckError(f"--block {item}: expected NAME=CHAIN_LIST with NAME in {', '.join(BLOCKS)}")
        say(f"chain list : {path} ({name})")
        block_chains[name] = read_chains(path)
    for block in sorted(used_blocks):
        block_chains.setdefault(block, {})
    for instance in module.instances:
        if instance.cell not in used_blocks or not block_chains[instance.cell]:
            continue
        if instance.name not in BLOCK_PORTS:
            raise CheckError(f"no scan ports assigned to partition {instance.name}")
        for index, entry in sorted(block_chains[instance.cell].items()):
            number = BLOCK_PORTS[instance.name] + index
            if number in chains or number >= ports:
                raise CheckError(f"{instance.name} chain {index} lands on scan port {number}, taken or absent")
            kind, domain, _ = tracer.back(instance.pins.get(entry["domain"], ["unconnected"])[0])
            if kind != "port":
                raise CheckError(f"{instance.name}/{entry['domain']} comes from {kind} {domain}, not a clock port")
            chains[number] = {"domain": domain, "instances": None, "length": len(entry["instances"]),
                              "block": (instance, index)}
    for block in sorted(used_blocks):
        if block_chains[block]:
            say(f"blocks     : {block} as one shift register per chain of its own chain list")
        else:
            say(f"blocks     : {block} as an empty stub, its scan ports unchecked")
    domains = sorted({entry["domain"] for entry in chains.values()})
    for domain in domains:
        if module.directions.get(domain) != "input":
            raise CheckError(f"clock domain {domain} is not an input port of {arguments.level}")

    # Structure
    flops = {instance.name for instance in module.instances if kit_name(instance.cell).startswith("SDFH")}
    listed = [name for entry in chains.values() if entry["instances"] for name in entry["instances"]]
    unlisted = sorted(flops - set(listed))
    twice = sorted(name for name, count in collections.Counter(listed).items() if count > 1)
    structure = {}
    for chain, entry in sorted(chains.items()):
        if entry["block"]:
            structure[chain] = tracer.block_chain(chain, *entry["block"])
        else:
            structure[chain] = tracer.chain(chain, entry["instances"])

    # Stimulus
    cycles = 2 * max(entry["length"] for entry in chains.values()) + WINDOW
    sequences = {}
    rows = []
    for domain in domains:
        block = numpy.zeros((cycles, ports), dtype=numpy.int8)
        for chain, entry in chains.items():
            if entry["domain"] == domain:
                generator = random.Random(f"{arguments.level}:scan_in[{chain}]")
                sequences[chain] = numpy.array([generator.getrandbits(1) for _ in range(cycles)], dtype=numpy.int8)
                block[:, chain] = sequences[chain]
        for row in block:
            rows.append("".join(str(bit) for bit in reversed(row)))
    with open(os.path.join(folder, "stimulus.mem"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    with open(os.path.join(folder, "scan_shift_dut.svh"), "w") as handle:
        handle.write(dut_instance(module, domains, ports))
    sim_netlist = os.path.join(folder, f"{arguments.level}_sim.v")
    with open(sim_netlist, "w") as handle:
        handle.write(map_cells(text))
    sources = [BENCH, sim_netlist] + delayed_models(kit_files, folder)
    if used_blocks:
        model_file = os.path.join(folder, "block_models.v")
        with open(model_file, "w") as handle:
            handle.write(block_models(module, {block: block_chains[block] for block in used_blocks}))
        sources.append(model_file)
    if any(instance.cell == "fakeram_256x128" for instance in module.instances):
        if not os.path.isfile(RAM_MODEL):
            raise CheckError(f"bank model {RAM_MODEL} not found")
        sources.append(RAM_MODEL)

    # Compile
    program = os.path.join(folder, "scan_shift_tb.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", program, "-I", folder,
               f"-Pscan_shift_tb.PORTS={ports}", f"-Pscan_shift_tb.DOMAINS={len(domains)}",
               f"-Pscan_shift_tb.CYCLES={cycles}"] + sources
    compile_start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise CheckError("iverilog timed out")
    output = result.stdout + result.stderr
    with open(os.path.join(folder, "compile.log"), "w") as log:
        log.write(" ".join(command) + "\n" + output)
    unexpected = [line for line in output.splitlines()
                  if line.strip() and not any(note.search(line) for note in COMPILE_NOTES)]
    if result.returncode != 0 or unexpected or not os.path.isfile(program):
        for line in unexpected[:10]:
            say(f"  {line}")
        raise CheckError(f"iverilog failed (exit {result.returncode}), see {folder}/compile.log")
    compile_time = time.time() - compile_start

    # Simulate
    simulate_start = time.time()
    try:
        result = subprocess.run(["vvp", "-n", program], cwd=folder, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"vvp timed out after {arguments.timeout} s")
    with open(os.path.join(folder, "simulate.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or "$finish called" not in result.stdout or re.search(
            r"(?i)\berror\b", result.stdout + result.stderr):
        raise CheckError(f"vvp failed (exit {result.returncode}), see {folder}/simulate.log")
    simulate_time = time.time() - simulate_start

    # Response
    seen = {}
    response = os.path.join(folder, "response.txt")
    with open(response) as handle:
        records = handle.read().splitlines()
    if not records or records[-1] != "end" or len(records) != len(domains) * cycles + 1:
        raise CheckError(f"{response} holds {len(records)} lines, expected {len(domains) * cycles + 1}")
    values = {}
    for record in records[:-1]:
        found = re.fullmatch(rf"(\d+) (\d+) ([01xz]{{{ports}}})", record)
        if not found:
            raise CheckError(f"{response}: unparsed line '{record}'")
        values[(int(found.group(1)), int(found.group(2)))] = found.group(3)
    for chain, entry in chains.items():
        domain = domains.index(entry["domain"])
        column = ports - 1 - chain
        seen[chain] = numpy.array(
            [{"0": 0, "1": 1}.get(values[(domain, cycle)][column], -1) for cycle in range(cycles)],
            dtype=numpy.int8)

    # Verdict per chain
    say()
    say(f"{cycles} shift cycles per domain ({', '.join(domains)}), clock 10 ns, "
        f"compile {compile_time:.1f} s, simulation {simulate_time:.1f} s")
    say()
    say("expected length and polarity from the chain list and the netlist, seen from the simulation")
    say(f"{'chain':>5}  {'domain':<9} {'expected':>8} {'polarity':<10} {'seen':>5} {'polarity':<10} "
        f"{'structure':<9} result")
    failures = []
    caught = None
    polarity_names = ("straight", "inverting")
    for chain, entry in sorted(chains.items()):
        length = entry["length"]
        inverters, problems = structure[chain]
        inverted = (length + inverters) % 2
        straight = delays(seen[chain], sequences[chain], inverted)
        crossed = delays(seen[chain], sequences[chain], 1 - inverted)
        if len(straight) + len(crossed) == 1:
            length_seen = str((straight + crossed)[0])
            polarity_seen = polarity_names[inverted if straight else 1 - inverted]
        else:
            length_seen = "none" if not straight + crossed else "many"
            polarity_seen = "-"
        simulated = straight == [length] and not crossed
        passed = simulated and not problems and length <= MAX_LENGTH
        if chain == planted:
            caught = not simulated
        through = f"  ({entry['block'][0].name} chain {entry['block'][1]})" if entry["block"] else ""
        say(f"{chain:>5}  {entry['domain']:<9} {length:>8} {polarity_names[inverted]:<10} {length_seen:>5} "
            f"{polarity_seen:<10} {'ok' if not problems else 'broken':<9} {'PASS' if passed else 'FAIL'}{through}")
        for problem in problems[:5]:
            say(f"         {problem}")
        if len(problems) > 5:
            say(f"         ... {len(problems) - 5} more")
        if length > MAX_LENGTH:
            say(f"         {length} flops, more than {MAX_LENGTH}")
        if not passed:
            failures.append(f"chain {chain}")

    # Coverage of the scan flops and ports
    say()
    unused = [str(number) for number in range(ports) if number not in chains]
    say(f"scan ports : {ports - len(unused)} of {ports} carry a chain"
        + (f", unused: {' '.join(unused)} (note)" if unused else ""))
    say(f"scan flops : {len(flops)} in netlist, {len(listed)} in chain list, "
        f"{len(unlisted)} unlisted, {len(twice)} listed twice  "
        f"{'PASS' if not unlisted and not twice else 'FAIL'}")
    for name in unlisted[:5] + twice[:5]:
        say(f"         {name}")
    if unlisted or twice:
        failures.append("flop coverage")
    say(f"time       : {time.time() - started:.1f} s")
    return failures, planted, caught


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a level")
    parser.add_argument("level", choices=["noe_lane", "noe_corner_turn", "noe_top"])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Verilog netlist of the level")
    source.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the level")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/checks/scan_shift"))
    parser.add_argument("--block", action="append", default=[], metavar="NAME=CHAIN_LIST",
                        help="a partition's chain list, for the top's scan ports through it")
    parser.add_argument("--plant", action="store_true", help="swap two SI connections and expect a failure")
    parser.add_argument("--timeout", type=int, default=900, help="simulation limit in seconds")
    arguments = parser.parse_args()

    run_name = arguments.level + ("_planted" if arguments.plant else "")
    folder = os.path.join(os.path.abspath(arguments.build), run_name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    report = os.path.join(folder, "report.txt")

    say(f"scan shift : {arguments.level}{' (planted fault)' if arguments.plant else ''}")
    try:
        failures, planted, caught = run(arguments, folder)
    except CheckError as error:
        say(f"ERROR: {error}")
        failures, planted, caught = ["run"], None, False
    except Exception as error:
        say(f"ERROR: runner crashed: {type(error).__name__}: {error}")
        failures, planted, caught = ["run"], None, False

    say()
    if arguments.plant:
        if caught:
            verdict, status = f"PASS: planted fault in chain {planted} caught", 0
        else:
            verdict, status = "FAIL: planted fault not caught", 1
    elif failures:
        verdict, status = f"FAIL: {', '.join(failures)}", 1
    else:
        verdict, status = "PASS: every chain shifts", 0
    say(f"scan shift {arguments.level}: {verdict}")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"report     : {report}")
    return status


if __name__ == "__main__":
    sys.exit(main())
