#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SPARE_PREFIX = "spare_"

STAGES = ["final", "route", "cts", "place"]
REPOSITORY = Path(__file__).resolve().parents[1]
MACRO_MODELS = REPOSITORY / "tb" / "models"
HARNESS = REPOSITORY / "scripts" / "scan_shift_harness.cpp"
VT_FILES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


class ScanError(Exception):
    pass


# liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text.strip()):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_level():
        node = and_level()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, and_level())
        return node

    def and_level():
        node = xor_level()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                return node
            node = ("and", node, xor_level())

    def xor_level():
        node = unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == ("op", "!"):
            take()
            return ("not", unary())
        node = primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def primary():
        kind, value = take() if position < len(tokens) else ("end", "")
        if kind == "name":
            return ("pin", value)
        if kind == "const":
            return ("const", int(value))
        if (kind, value) == ("op", "("):
            node = or_level()
            if take() != ("op", ")"):
                raise ScanError(f"liberty: unbalanced function '{text}'")
            return node
        raise ScanError(f"liberty: cannot read function '{text}'")

    node = or_level()
    if position != len(tokens):
        raise ScanError(f"liberty: cannot read function '{text}'")
    return node


def to_verilog(node):
    kind = node[0]
    if kind == "pin":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# liberty cells

LIBERTY_ITEM = re.compile(
    r'([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)\s*\{'
    r'|(\})'
    r'|([A-Za-z_][A-Za-z0-9_]*)\s*:\s*("(?:[^"\\]|\\[\s\S])*"|[^;{}"]*?)\s*;')
CELL_START = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


def read_cell(text, start):
    cell = {"pins": {}, "ff": None, "latch": None, "gating": None, "statetable": False}
    stack = ["cell"]
    pin = None
    for match in LIBERTY_ITEM.finditer(text, start):
        if match.group(1):
            group = match.group(1)
            stack.append(group)
            if group in ("pin", "bus") and len(stack) == 2:
                pin = {"name": match.group(2).strip().strip('"'), "bus": group == "bus"}
                cell["pins"][pin["name"]] = pin
            elif group in ("ff", "latch") and len(stack) == 2:
                variables = [name.strip() for name in match.group(2).split(",")]
                cell[group] = {"variables": variables}
                pin = cell[group]
            elif group == "statetable":
                cell["statetable"] = True
        elif match.group(3):
            stack.pop()
            if not stack:
                return cell
            if len(stack) == 1:
                pin = None
        elif len(stack) == 2 and pin is not None:
            pin[match.group(4)] = match.group(5).strip().strip('"')
        elif len(stack) == 1 and match.group(4) == "clock_gating_integrated_cell":
            cell["gating"] = match.group(5).strip().strip('"')
    raise ScanError("liberty: a cell group is not closed")


def liberty_files(platform, cells):
    folder = platform / "lib" / "NLDM"
    files = []
    flavors = {VT_FILES[name.rsplit("_", 1)[1]] for name in cells
               if "_ASAP7_75t_" in name and name.rsplit("_", 1)[1] in VT_FILES}
    for flavor in sorted(flavors):
        files += sorted(folder.glob(f"asap7sc7p5t_*_{flavor}_TT_*.lib*"))
    files += sorted(folder / f"{name}.lib" for name in cells if (folder / f"{name}.lib").exists())
    return files


def load_liberty(platform, cells):
    found = {}
    for path in liberty_files(platform, cells):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name in cells and name not in found:
                found[name] = read_cell(text, match.end())
    return found


# cell models

def cell_model(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin in pins.values() if pin.get("direction") == "input"]
    outputs = [pin for pin in pins.values() if pin.get("direction") == "output"]
    if any(pin["bus"] for pin in pins.values()):
        raise ScanError(f"liberty: {name} has bus pins and no model")
    if any(pin.get("direction") not in ("input", "output", "internal") for pin in pins.values()):
        raise ScanError(f"liberty: {name} has a pin of unknown direction")
    ports = [pin["name"] for pin in inputs + outputs]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin['name']};" for pin in inputs]
    lines += [f"  output {pin['name']};" for pin in outputs]

    if cell["gating"]:
        clock = [pin["name"] for pin in inputs if pin.get("clock_gate_clock_pin") == "true"]
        enable = [pin["name"] for pin in inputs if pin.get("clock_gate_enable_pin") == "true"]
        test = [pin["name"] for pin in inputs if pin.get("clock_gate_test_pin") == "true"]
        gated = [pin["name"] for pin in outputs if pin.get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(enable) != 1 or len(test) > 1 or len(gated) != 1:
            raise ScanError(f"liberty: clock gate {name} has unexpected pins")
        kind = cell["gating"]
        if not kind.startswith("latch_posedge"):
            raise ScanError(f"liberty: clock gate {name} is of kind {kind}, which has no model")
        latch_input = enable[0]
        gate_input = "enable_latch"
        if test and kind.endswith("precontrol"):
            latch_input = f"{enable[0]} | {test[0]}"
        elif test:
            gate_input = f"(enable_latch | {test[0]})"
        lines += ["  reg enable_latch;",
                  f"  always_latch if (!{clock[0]}) enable_latch = {latch_input};",
                  f"  assign {gated[0]} = {clock[0]} & {gate_input};",
                  "endmodule"]
        return "\n".join(lines)

    if cell["statetable"]:
        raise ScanError(f"liberty: {name} is described by a state table, which has no model")

    for kind in ("ff", "latch"):
        storage = cell[kind]
        if storage is None:
            continue
        if storage.get("clear") or storage.get("preset"):
            raise ScanError(f"liberty: {name} has an asynchronous clear or preset, which has no model")
        state, inverse = storage["variables"]
        lines += [f"  reg {state};", f"  wire {inverse};", f"  assign {inverse} = ~{state};"]
        if kind == "ff":
            clock = parse_function(storage["clocked_on"])
            if clock[0] == "pin":
                edge = f"posedge {clock[1]}"
            elif clock[0] == "not" and clock[1][0] == "pin":
                edge = f"negedge {clock[1][1]}"
            else:
                raise ScanError(f"liberty: {name} is clocked on '{storage['clocked_on']}'")
            next_state = to_verilog(parse_function(storage["next_state"]))
            lines.append(f"  always @({edge}) {state} <= {next_state};")
        else:
            enable = to_verilog(parse_function(storage["enable"]))
            data = to_verilog(parse_function(storage["data_in"]))
            lines.append(f"  always_latch if ({enable}) {state} = {data};")

    for pin in outputs:
        function = pin.get("function")
        if function is None:
            raise ScanError(f"liberty: output {name}/{pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {to_verilog(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines)


# buffer, inverter or scan flop with its polarity, otherwise logic
def cell_kind(name, cell):
    pins = cell["pins"]
    inputs = [pin["name"] for pin in pins.values() if pin.get("direction") == "input"]
    outputs = [pin for pin in pins.values() if pin.get("direction") == "output"]
    if cell["ff"] is None and cell["latch"] is None and not cell["gating"] and len(inputs) == 1 \
            and len(outputs) == 1 and "function" in outputs[0]:
        function = parse_function(outputs[0]["function"])
        table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
        if table == [0, 1]:
            return "buffer", 0
        if table == [1, 0]:
            return "inverter", 1
    if cell["ff"] is not None and "SI" in pins and "SE" in pins and len(outputs) == 1:
        # polarity from SI to the output, for both values of D
        state, inverse = cell["ff"]["variables"]
        next_state = parse_function(cell["ff"]["next_state"])
        output = parse_function(outputs[0]["function"])
        polarities = set()
        for data in (0, 1):
            table = []
            for scan_in in (0, 1):
                values = {pin: 0 for pin in inputs}
                values.update({"SE": 1, "SI": scan_in, "D": data})
                stored = evaluate(next_state, values)
                table.append(evaluate(output, {state: stored, inverse: 1 - stored}))
            polarities.add({(0, 1): 0, (1, 0): 1}.get(tuple(table)))
        if polarities in ({0}, {1}):
            return "scan", polarities.pop()
        raise ScanError(f"liberty: {name} does not pass SI to its output with SE high")
    return "logic", None


# netlist

NETLIST_TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{}.,;:=#]))")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


def tokenize(text, path):
    tokens = []
    lines = []
    line = 1
    position = 0
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    length = len(text)
    while position < length:
        match = NETLIST_TOKEN.match(text, position)
        if match is None:
            if text[position:].strip() == "":
                break
            raise ScanError(f"{path} line {line}: cannot read '{text[position:position + 40].split()[0]}'")
        line += text.count("\n", position, match.end())
        position = match.end()
        escaped, name, sized, number, symbol = match.groups()
        if escaped:
            escaped = escaped[1:]
            tokens.append(("name", escaped if PLAIN_NAME.match(escaped) else "\\" + escaped))
        elif name:
            tokens.append(("name", name))
        elif sized:
            tokens.append(("const", sized))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
        lines.append(line)
    return tokens, lines


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []
        self.parse(Path(path).read_text())

    def parse(self, text):
        tokens, lines = tokenize(text, self.path)
        self.tokens = tokens
        self.lines = lines
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            word = self.expect_name()
            if word == "module":
                modules += 1
                if modules > 1:
                    self.fail("more than one module in a netlist that must be flat")
                self.top = self.expect_name()
                self.expect("(")
                while not self.accept(")"):
                    self.expect_name()
                    self.accept(",")
                self.expect(";")
            elif word in ("input", "output", "inout", "wire"):
                width = self.read_range()
                while True:
                    name = self.expect_name()
                    self.widths[name] = width
                    if word != "wire":
                        self.ports[name] = word
                    if not self.accept(","):
                        break
                self.expect(";")
            elif word == "assign":
                left = self.read_expression()
                self.expect("=")
                right = self.read_expression()
                self.expect(";")
                if len(left) != len(right):
                    self.fail("assignment of unequal widths")
                self.aliases += list(zip(left, right))
            elif word == "endmodule":
                pass
            else:
                self.read_instance(word)
        if self.top is None:
            raise ScanError(f"{self.path}: no module")

    def fail(self, message):
        line = self.lines[min(self.position, len(self.lines) - 1)] if self.lines else 0
        raise ScanError(f"{self.path} line {line}: {message}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def accept(self, symbol):
        if self.peek() == ("symbol", symbol):
            self.position += 1
            return True
        return False

    def expect(self, symbol):
        if not self.accept(symbol):
            self.fail(f"expected '{symbol}', found '{self.peek()[1]}'")

    def expect_name(self):
        kind, value = self.peek()
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        self.position += 1
        return value

    def expect_number(self):
        kind, value = self.peek()
        if kind != "number":
            self.fail(f"expected a number, found '{value}'")
        self.position += 1
        return int(value)

    def read_range(self):
        if not self.accept("["):
            return None
        high = self.expect_number()
        self.expect(":")
        low = self.expect_number()
        self.expect("]")
        return high, low

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read_expression(self):
        kind, value = self.peek()
        if self.accept("{"):
            result = []
            while True:
                result += self.read_expression()
                if self.accept("}"):
                    return result
                self.expect(",")
        if kind == "const":
            self.position += 1
            size, digits = value.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                self.fail(f"constant {value} is not fully defined")
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
        name = self.expect_name()
        if name not in self.widths:
            self.fail(f"net {name} is not declared")
        width = self.widths[name]
        if self.accept("["):
            high = self.expect_number()
            low = high
            if self.accept(":"):
                low = self.expect_number()
            self.expect("]")
            if width is None or not min(width) <= min(high, low) <= max(high, low) <= max(width):
                self.fail(f"select {name}[{high}:{low}] is out of range")
            return self.bits(name, high, low)
        if width is None:
            return [name]
        return self.bits(name, *width)

    def read_instance(self, cell):
        if self.accept("#"):
            self.fail(f"parameters on an instance of {cell} are not expected in a netlist")
        name = self.expect_name()
        self.expect("(")
        connections = {}
        while not self.accept(")"):
            self.expect(".")
            pin = self.expect_name()
            self.expect("(")
            connections[pin] = [] if self.peek() == ("symbol", ")") else self.read_expression()
            self.expect(")")
            self.accept(",")
        self.expect(";")
        self.instances.append((cell, name, connections))


# chain tracing

def read_chain_file(path):
    chains = {}
    chain = None
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.match(r"chain (\d+) clock (\S+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$", line)
        if header:
            chain = int(header.group(1))
            if chain in chains or int(header.group(4)) != chain or int(header.group(5)) != chain:
                raise ScanError(f"{path} line {number}: unexpected chain header '{line}'")
            chains[chain] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
            section = chains[chain]["flops"]
        elif re.match(r"first_stages \d+$", line):
            section = []
        elif line.startswith("  ") and section is not None and line.strip():
            section.append(line.strip().replace("\\[", "[").replace("\\]", "]"))
        else:
            raise ScanError(f"{path} line {number}: cannot read '{line}'")
    for chain, entry in chains.items():
        if entry["length"] == 0:
            raise ScanError(f"{path}: chain {chain} is empty")
        if entry["length"] != len(entry["flops"]):
            raise ScanError(f"{path}: chain {chain} lists {len(entry['flops'])} flops, not {entry['length']}")
    return chains


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.kinds = {name: cell_kind(name, cell) for name, cell in cells.items()}
        self.directions = {name: {pin: entry.get("direction") for pin, entry in cell["pins"].items()}
                           for name, cell in cells.items()}
        self.cells = cells
        self.root = {}
        for left, right in netlist.aliases:
            self.join(left, right)
        self.drivers = {}
        for name, direction in netlist.ports.items():
            if direction == "input":
                for bit in self.port_bits(name):
                    self.drive(bit, ("port", bit))
        self.scan_flops = {}
        self.unscanned = []
        for cell, name, connections in netlist.instances:
            directions = self.directions.get(cell)
            if directions is None:
                if connections:
                    raise ScanError(f"{netlist.path}: no liberty view of {cell} ({plain(name)})")
                continue
            for pin, nets in connections.items():
                if pin not in directions:
                    raise ScanError(f"{netlist.path}: {cell} has no pin {pin} ({plain(name)})")
                if directions[pin] == "output":
                    for index, net in enumerate(nets):
                        self.drive(net, ("cell", name, pin, index))
            if self.kinds[cell][0] == "scan":
                self.scan_flops[name] = (cell, connections)
            elif cells[cell]["ff"] or cells[cell]["latch"]:
                self.unscanned.append(plain(name))
        self.by_name = {name: (cell, connections) for cell, name, connections in netlist.instances}

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.root[left] = right

    def drive(self, net, driver):
        net = self.find(net)
        if net in self.drivers:
            raise ScanError(f"{self.netlist.path}: net {plain(net)} has more than one driver")
        self.drivers[net] = driver

    def port_bits(self, name):
        width = self.netlist.widths[name]
        return [name] if width is None else self.netlist.bits(name, *width)

    def single(self, connections, pin, name):
        nets = connections.get(pin)
        if not nets or len(nets) != 1:
            raise ScanError(f"{self.netlist.path}: pin {pin} of {plain(name)} is not connected")
        return nets[0]

    # the driver behind buffers and inverters, with the parity and the cells passed
    def source(self, net):
        parity = 0
        path = []
        for _ in range(256):
            if net.startswith("1'b"):
                return "constant", net, parity, path
            driver = self.drivers.get(self.find(net))
            if driver is None:
                return "undriven", plain(net), parity, path
            if driver[0] == "port":
                return "port", driver[1], parity, path
            _, name, pin, _ = driver
            cell, connections = self.by_name[name]
            kind, polarity = self.kinds[cell]
            if kind == "scan":
                return "flop", name, parity, path
            if kind not in ("buffer", "inverter"):
                return "logic", f"{plain(name)} ({cell})", parity, path
            path.append(plain(name))
            parity ^= polarity
            inputs = [pin for pin, direction in self.directions[cell].items() if direction == "input"]
            net = self.single(connections, inputs[0], name)
        return "loop", plain(net), parity, path

    def clock_port(self, net):
        for _ in range(256):
            driver = self.drivers.get(self.find(net))
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            _, name, _, _ = driver
            cell, connections = self.by_name[name]
            entry = self.cells[cell]
            if entry["gating"]:
                pin = next(pin for pin, value in entry["pins"].items() if value.get("clock_gate_clock_pin") == "true")
            elif self.kinds[cell][0] in ("buffer", "inverter"):
                pin = next(pin for pin, direction in self.directions[cell].items() if direction == "input")
            else:
                return None
            net = self.single(connections, pin, name)
        return None

    # from scan_out back to scan_in
    def chain(self, index):
        result = {"flops": [], "parity": 0, "links": 0, "clocks": set(), "faults": []}
        port = f"scan_out[{index}]"
        if "scan_out" not in self.netlist.ports or port not in self.port_bits("scan_out"):
            result["faults"].append(f"no port {port}")
            return result
        kind, name, parity, path = self.source(port)
        seen = set()
        while kind == "flop":
            if name in seen:
                result["faults"].append(f"loop at {plain(name)}")
                break
            seen.add(name)
            cell, connections = self.scan_flops[name]
            result["flops"].append(name)
            result["parity"] ^= parity ^ self.kinds[cell][1]
            result["links"] += len(path)
            result["clocks"].add(self.clock_port(self.single(connections, "CLK", name)))
            enable = self.source(self.single(connections, "SE", name))
            if enable[:3] != ("port", "scan_en", 0):
                result["faults"].append(f"SE of {plain(name)} is not driven by scan_en")
            kind, name, parity, path = self.source(self.single(connections, "SI", name))
        result["flops"].reverse()
        if kind == "port":
            result["parity"] ^= parity
            result["links"] += len(path)
            if name != f"scan_in[{index}]":
                result["faults"].append(f"chain starts at {name}")
        elif kind != "flop":
            result["faults"].append(f"chain starts at {kind} {plain(name)}")
        if len(result["clocks"]) > 1 or None in result["clocks"]:
            clocks = ", ".join(sorted(str(clock) for clock in result["clocks"]))
            result["faults"].append(f"flops on clocks {clocks}")
        return result


# shift simulation

# a walking one after a flush, then random bits, then a flush
class Schedule:
    def __init__(self, longest, count):
        self.flush = longest + 8
        self.walking = self.flush + 7 * count + longest + 8
        self.random = longest + 8
        self.cycles = self.walking + self.random + longest + 8

    def inject(self, chain):
        return self.flush + 7 * chain

    # each chain gets its own cycle for the one and its own random bits, so that a link swapped
    # between two chains of equal length cannot pass
    def stream(self, chain):
        generator = random.Random(1000 + chain)
        walking = [0] * self.walking
        walking[self.inject(chain)] = 1
        mixed = [generator.getrandbits(1) for _ in range(self.random)]
        return walking + mixed + [0] * (self.cycles - self.walking - self.random)


def build_simulator(arguments, netlist_path, cells_file, macros, work):
    objects = work / "obj"
    binary = objects / "scan_sim"
    # the C++ is compiled without optimization because the model runs only a few thousand cycles,
    # which saves most of the build time
    command = shlex.split(arguments.verilator) + [
        "--cc", "--exe", "--build", "-j", str(arguments.threads), "--top-module", arguments.top,
        "--prefix", "Vdut", "--Mdir", str(objects), "-o", "scan_sim",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O0",
        str(cells_file)] + [str(model) for model in macros] + [str(netlist_path), str(HARNESS)]
    stamp = work / "build.sha256"
    version = subprocess.run(shlex.split(arguments.verilator) + ["--version"], capture_output=True, text=True)
    digest = hashlib.sha256(" ".join(command).encode() + version.stdout.encode())
    for path in [cells_file, netlist_path, HARNESS] + list(macros):
        digest.update(Path(path).read_bytes())
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary, False
    stamp.unlink(missing_ok=True)
    with open(work / "build.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            raise ScanError("the simulator build took more than 30 minutes")
    if status != 0 or not binary.exists():
        tail = (work / "build.log").read_text().splitlines()[-20:]
        raise ScanError("the simulator build failed:\n" + "\n".join(tail))
    stamp.write_text(digest.hexdigest())
    return binary, True


def run_shift(binary, work, streams, chain_count, seed, half_period_ps):
    cycles = len(next(iter(streams.values())))
    stimulus = bytearray(cycles)
    for chain, stream in streams.items():
        for cycle, bit in enumerate(stream):
            stimulus[cycle] |= bit << chain
    (work / "stimulus.bin").write_bytes(bytes(stimulus))
    response_file = work / "response.bin"
    response_file.unlink(missing_ok=True)
    command = [str(binary), f"+stimulus={work / 'stimulus.bin'}", f"+response={response_file}",
               f"+half_period_ps={half_period_ps}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    with open(work / "sim.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            raise ScanError("the shift simulation took more than 10 minutes")
    if status != 0 or not response_file.exists():
        raise ScanError(f"the shift simulation ended with status {status} (see {work / 'sim.log'})")
    response = response_file.read_bytes()
    if len(response) != cycles:
        raise ScanError(f"the shift simulation returned {len(response)} cycles, not {cycles}")
    return {chain: [(byte >> chain) & 1 for byte in response] for chain in range(chain_count)}


# length and parity as seen from the walking one
def measure(response, schedule, chain):
    inject = schedule.inject(chain)
    parity = response[inject - 1]
    for cycle in range(inject, len(response)):
        if response[cycle] != parity:
            return cycle - inject + 1, parity
    return None


# first input cycle whose bit does not come out length - 1 cycles later
def compare(stimulus, response, length, parity, first, last):
    for cycle in range(first, last):
        if response[cycle + length - 1] != stimulus[cycle] ^ parity:
            return cycle
    return None


def latest_netlist(build):
    for stage in STAGES:
        path = build / stage / "tmu.v"
        if path.exists():
            return path
    raise ScanError(f"no netlist in {', '.join(str(build / stage) for stage in STAGES)}")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a netlist.")
    parser.add_argument("netlist", nargs="?", help="scan-inserted netlist (default: latest stage in build/tmu)")
    parser.add_argument("--chains", default="build/tmu/place/scan_chains.txt")
    parser.add_argument("--count", type=int, default=8, help="number of scan chains")
    parser.add_argument("--top", default="tmu")
    parser.add_argument("--work", default="build/scan/run")
    parser.add_argument("--verilator", default=os.environ.get("VERILATE", "verilator"),
                        help="Verilator-compatible build command")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ps", type=int, default=10000)
    arguments = parser.parse_args()

    started = time.monotonic()
    timings = []

    def lap(label):
        nonlocal started
        now = time.monotonic()
        timings.append(f"{label} {now - started:.1f} s")
        started = now

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    netlist_path = Path(arguments.netlist) if arguments.netlist else latest_netlist(Path("build/tmu"))
    if not netlist_path.is_file():
        raise ScanError(f"no netlist {netlist_path}")
    chain_file = Path(arguments.chains)
    if not chain_file.is_file():
        raise ScanError(f"no chain file {chain_file}")
    print(f"netlist {netlist_path}")
    print(f"chains  {chain_file}")

    listed = read_chain_file(chain_file)
    if sorted(listed) != list(range(arguments.count)):
        raise ScanError(f"{chain_file} lists chains {sorted(listed)}, not 0 to {arguments.count - 1}")
    netlist = Netlist(netlist_path)
    if netlist.top != arguments.top:
        raise ScanError(f"{netlist_path} holds module {netlist.top}, not {arguments.top}")
    lap("parse")

    # cell views
    used = {cell for cell, _, _ in netlist.instances}
    macros = sorted(MACRO_MODELS / f"{cell}.sv" for cell in used if (MACRO_MODELS / f"{cell}.sv").exists())
    macro_names = {model.stem for model in macros}
    cells = load_liberty(platform, used)
    missing = sorted(used - set(cells) - macro_names)
    for cell in missing:
        if any(connections for kind, _, connections in netlist.instances if kind == cell):
            raise ScanError(f"no liberty view or model of {cell}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    models = ["// generated by scripts/scan_shift.py from the platform's liberty views"]
    models += [cell_model(name, cells[name]) for name in sorted(set(cells) - macro_names)]
    models += [f"module {name};\nendmodule" for name in missing]
    cells_file = work / "cells.v"
    text = "\n\n".join(models) + "\n"
    if not cells_file.exists() or cells_file.read_text() != text:
        cells_file.write_text(text)
    lap("liberty")

    # trace
    tracer = Tracer(netlist, cells)
    traced = {chain: tracer.chain(chain) for chain in range(arguments.count)}
    chained = set().union(*(set(entry["flops"]) for entry in traced.values()))
    # Spare flops wait, with clock and inputs tied low, for a metal-only change to take them, so
    # they are on no chain. Every other scan flop must be.
    spares = sorted(plain(name) for name in tracer.scan_flops
                    if name not in chained and plain(name).startswith(SPARE_PREFIX))
    loose = sorted(plain(name) for name in tracer.scan_flops
                   if name not in chained and not plain(name).startswith(SPARE_PREFIX))
    for chain, entry in traced.items():
        names = [plain(name) for name in entry["flops"]]
        expected = listed[chain]
        if names != expected["flops"]:
            position = next((index for index, pair in enumerate(zip(names, expected["flops"]))
                             if pair[0] != pair[1]), min(len(names), len(expected["flops"])))
            entry["faults"].append(f"order differs from the chain file at position {position}")
        if entry["clocks"] and entry["clocks"] != {expected["clock"]}:
            entry["faults"].append(f"clock {', '.join(sorted(map(str, entry['clocks'])))} "
                                   f"instead of {expected['clock']}")
    lap("trace")

    # simulation
    lengths = {chain: listed[chain]["length"] for chain in range(arguments.count)}
    longest = max(max(lengths.values()), max(len(entry["flops"]) for entry in traced.values()))
    schedule = Schedule(longest, arguments.count)
    streams = {chain: schedule.stream(chain) for chain in range(arguments.count)}
    # the build and the run are held to as many CPUs as threads, because a simulator may size its
    # worker pool by the CPUs that it is allowed to use rather than by -j
    allowed = sorted(os.sched_getaffinity(0))
    os.sched_setaffinity(0, allowed[:arguments.threads])
    binary, rebuilt = build_simulator(arguments, netlist_path, cells_file, macros, work)
    lap("build" if rebuilt else "build (unchanged)")
    responses = run_shift(binary, work, streams, arguments.count, arguments.seed, arguments.period_ps // 2)
    lap("shift")

    # results
    rows = []
    failed = bool(loose or tracer.unscanned)
    for chain in range(arguments.count):
        entry = traced[chain]
        stimulus = streams[chain]
        response = responses[chain]
        length = lengths[chain]
        seen = measure(response, schedule, chain)
        parity = entry["parity"]
        if entry["faults"]:
            parity = seen[1] if seen else 0
        walking = compare(stimulus, response, length, parity, 0, schedule.walking)
        mixed = compare(stimulus, response, length, parity, schedule.walking, schedule.walking + schedule.random)
        good = not entry["faults"] and walking is None and mixed is None and seen == (length, parity)
        failed |= not good
        rows.append([
            str(chain), listed[chain]["clock"], str(length), str(len(entry["flops"])), str(entry["links"]),
            "odd" if entry["parity"] else "even",
            f"{seen[0]} {'odd' if seen[1] else 'even'}" if seen else "none",
            "pass" if walking is None else f"fail at {walking}",
            "pass" if mixed is None else f"fail at {mixed}",
            "pass" if good else "FAIL"])

    header = ["chain", "clock", "length", "traced", "link cells", "parity", "seen", "walking one", "random", "result"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print()
    for row in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print()
    for chain in range(arguments.count):
        for fault in traced[chain]["faults"]:
            print(f"FAIL: chain {chain}: {fault}")
    if spares:
        print(f"{len(spares)} spare flops are on no chain, as their prefix {SPARE_PREFIX} allows")
    if loose:
        print(f"FAIL: {len(loose)} scan flops are on no chain, first {loose[0]}")
    if tracer.unscanned:
        print(f"FAIL: {len(tracer.unscanned)} flops or latches have no scan input, first {tracer.unscanned[0]}")
    total = sum(len(entry["flops"]) for entry in traced.values())
    print(f"{total} flops traced on {arguments.count} chains, {len(tracer.scan_flops)} scan flops "
          f"in {len(netlist.instances)} instances, {schedule.cycles} shift cycles at {arguments.period_ps} ps")
    print("time: " + ", ".join(timings))
    print("scan shift: FAIL" if failed else "scan shift: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, OSError) as error:
        print(f"FAIL: {error}")
        print("scan shift: FAIL")
        sys.exit(1)
