#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from spare_table import SPARE_PREFIX, SpareListError, read_used_spares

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

def plain(name):
    return name[1:] if name.startswith("\\") else name


def inversion(value):
    return "inverting" if value else "direct"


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
        self.outputs = defaultdict(list)
        for name, direction in netlist.ports.items():
            for bit in self.port_bits(name):
                if direction == "input":
                    self.drive(bit, ("port", bit))
                elif direction == "output":
                    self.outputs[self.find(bit)].append(bit)
        self.loads = defaultdict(list)
        self.scan_flops = {}
        self.unscanned = []
        self.by_name = {}
        for cell, name, connections in netlist.instances:
            self.by_name[name] = (cell, connections)
            directions = self.directions.get(cell)
            if directions is None:
                if connections:
                    raise ScanError(f"{netlist.path}: no liberty view of {cell} ({plain(name)})")
                continue
            for pin, nets in connections.items():
                if pin not in directions:
                    raise ScanError(f"{netlist.path}: {cell} has no pin {pin} ({plain(name)})")
                for index, net in enumerate(nets):
                    if directions[pin] == "output":
                        self.drive(net, ("cell", name, pin, index))
                    elif directions[pin] == "input" and not net.startswith("1'b"):
                        self.loads[self.find(net)].append((name, pin))
            if self.kinds[cell][0] == "scan":
                self.scan_flops[name] = (cell, connections)
            elif cells[cell]["ff"] or cells[cell]["latch"]:
                self.unscanned.append(plain(name))
        self.by_plain = {plain(name): name for name in self.by_name}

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

    def output_net(self, name):
        cell, connections = self.by_name[name]
        for pin, direction in self.directions[cell].items():
            if direction == "output" and connections.get(pin) and not connections[pin][0].startswith("1'b"):
                return connections[pin][0]
        return None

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

    # scan inputs and scan outputs that a net reaches through buffers and inverters
    def reach(self, net):
        found = []
        seen = set()
        todo = [(self.find(net), 0, 0)]
        while todo:
            current, parity, passed = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.outputs.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity, passed))
            for name, pin in self.loads.get(current, []):
                cell, _ = self.by_name[name]
                kind, polarity = self.kinds[cell]
                if kind in ("buffer", "inverter"):
                    following = self.output_net(name)
                    if following is not None:
                        todo.append((self.find(following), parity ^ polarity, passed + 1))
                elif kind == "scan" and pin == "SI":
                    found.append(("flop", name, parity, passed))
        return found

    # from scan_in[index] flop by flop to a scan output
    def chain(self, index):
        entry = {"index": index, "flops": [], "links": [], "out_link": 0, "parity": 0, "cells": 0,
                 "clock": None, "end": None, "faults": []}
        start = f"scan_in[{index}]"
        if "scan_in" not in self.netlist.ports or start not in self.port_bits("scan_in"):
            entry["faults"].append(f"no port {start}")
            return entry
        net = start
        shown = 0
        seen = set()
        clocks = set()
        while True:
            found = self.reach(net)
            place = f"after {plain(entry['flops'][-1])}" if entry["flops"] else f"at {start}"
            if not found:
                entry["faults"].append(f"stops {place}, which reaches no scan input and no scan output")
                break
            if len(found) > 1:
                targets = ", ".join(f"{plain(target)}" if kind == "port" else f"SI of {plain(target)}"
                                    for kind, target, _, _ in found[:3])
                entry["faults"].append(f"forks {place} to {targets}")
                break
            kind, name, parity, passed = found[0]
            entry["cells"] += passed
            if kind == "port":
                entry["out_link"] = shown ^ parity
                entry["end"] = name
                if name != f"scan_out[{index}]":
                    entry["faults"].append(f"ends at {name}")
                break
            if name in seen:
                entry["faults"].append(f"loops back to {plain(name)}")
                break
            seen.add(name)
            cell, connections = self.scan_flops[name]
            entry["flops"].append(name)
            entry["links"].append(shown ^ parity)
            clocks.add(self.clock_port(self.single(connections, "CLK", name)))
            enable = self.source(self.single(connections, "SE", name))
            if enable[:3] != ("port", "scan_en", 0):
                entry["faults"].append(f"SE of {plain(name)} is not driven by scan_en")
            net = self.output_net(name)
            if net is None:
                entry["faults"].append(f"stops at {plain(name)}, whose output is not connected")
                break
            shown = self.kinds[cell][1]
        if not entry["flops"] and not entry["faults"]:
            entry["faults"].append("holds no flop")
        if len(clocks) == 1 and None not in clocks:
            entry["clock"] = clocks.pop()
        elif clocks:
            names = ", ".join(sorted(str(clock) for clock in clocks))
            entry["faults"].append(f"flops on clocks {names}")
        entry["parity"] = (sum(entry["links"]) + entry["out_link"]) % 2
        return entry

    def chains(self, count):
        width = len(self.port_bits("scan_in")) if "scan_in" in self.netlist.ports else 0
        if width != count:
            raise ScanError(f"{self.netlist.path} has {width} scan inputs, not {count}")
        traced = [self.chain(index) for index in range(count)]
        owner = {}
        for entry in traced:
            for name in entry["flops"]:
                if name in owner:
                    entry["faults"].append(f"{plain(name)} is also on chain {owner[name]}")
                else:
                    owner[name] = entry["index"]
        return traced, owner

    # rings of flops that no chain reaches
    def loops(self, flops):
        following = {}
        for name in flops:
            net = self.output_net(name)
            following[name] = [target for kind, target, _, _ in (self.reach(net) if net else [])
                               if kind == "flop"]
        rings = []
        state = {}
        for first in sorted(flops):
            if first in state:
                continue
            path = []
            stack = [(first, iter(following.get(first, [])))]
            state[first] = "open"
            path.append(first)
            while stack:
                name, children = stack[-1]
                child = next(children, None)
                if child is None:
                    stack.pop()
                    path.pop()
                    state[name] = "done"
                elif state.get(child) == "open":
                    rings.append(path[path.index(child):])
                elif child not in state and child in following:
                    state[child] = "open"
                    path.append(child)
                    stack.append((child, iter(following[child])))
        return rings

    # synchronizer first stages, whose data input comes from a flop of the other clock
    def first_stages(self, flops):
        stages = []
        for name in flops:
            cell, connections = self.scan_flops[name]
            data = connections.get("D")
            if not data or len(data) != 1:
                continue
            kind, source, _, _ = self.source(data[0])
            if kind != "flop":
                continue
            here = self.clock_port(self.single(connections, "CLK", name))
            there = self.clock_port(self.single(self.scan_flops[source][1], "CLK", source))
            if here != there:
                stages.append(name)
        return sorted(stages, key=plain)


# Every scan flop must be on a chain except a spare flop that no change has used. Such a spare
# waits with its inputs tied low and holds no state, so it is left off the chains.
def chain_rule(tracer, owner, used):
    faults = []
    free = []
    loose = []
    for name in tracer.scan_flops:
        label = plain(name)
        if not label.startswith(SPARE_PREFIX):
            if name not in owner:
                loose.append(label)
        elif label in used and name not in owner:
            faults.append(f"used spare {label} is on no chain")
        elif label not in used and name in owner:
            faults.append(f"spare flop {label} is on chain {owner[name]} but not in the list of used spares")
        elif name not in owner:
            free.append(label)
    if loose:
        loose.sort()
        faults.append(f"{len(loose)} scan flops are on no chain, first {', '.join(loose[:5])}")
        for ring in tracer.loops([tracer.by_plain[label] for label in loose]):
            faults.append(f"{len(ring)} flops form a loop off the chains: {', '.join(plain(n) for n in ring[:5])}")
    for label, (master, _) in sorted(used.items()):
        if label not in tracer.by_plain:
            faults.append(f"used spare {label} is not in {tracer.netlist.path}")
        elif tracer.by_name[tracer.by_plain[label]][0] != master:
            faults.append(f"used spare {label} is {tracer.by_name[tracer.by_plain[label]][0]}, not {master}")
    if tracer.unscanned:
        faults.append(f"{len(tracer.unscanned)} flops or latches have no scan input, first {tracer.unscanned[0]}")
    return faults, sorted(free)


# chain description

def write_description(path, source, traced, stages):
    lines = [f"# generated by scripts/scan_chains.py from {source}",
             "# a link is inverting when the flop loads the complement of what the flop before it loaded "
             "(scan_in for the first flop), and out_link is the same for scan_out"]
    for entry in traced:
        index = entry["index"]
        lines.append(f"chain {index} clock {entry['clock']} length {len(entry['flops'])} "
                     f"scan_in[{index}] scan_out[{index}] out_link {inversion(entry['out_link'])} "
                     f"parity {'odd' if entry['parity'] else 'even'}")
        lines += [f"  {plain(name)} {inversion(link)}" for name, link in zip(entry["flops"], entry["links"])]
    lines.append(f"first_stages {len(stages)}")
    lines += [f"  {plain(name)}" for name in stages]
    Path(path).write_text("\n".join(lines) + "\n")


HEADER = re.compile(r"chain (\d+) clock (\S+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] "
                    r"out_link (inverting|direct) parity (odd|even)$")


def read_description(path):
    chains = {}
    stages = []
    section = None
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# generated by"):
        raise ScanError(f"{path} is not a chain description")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.match(line)
        flop = re.match(r"  (\S+) (inverting|direct)$", line)
        if header:
            index = int(header.group(1))
            if index in chains or int(header.group(4)) != index or int(header.group(5)) != index:
                raise ScanError(f"{path} line {number}: unexpected chain header '{line}'")
            chains[index] = {"clock": header.group(2), "length": int(header.group(3)), "flops": [], "links": [],
                             "out_link": int(header.group(6) == "inverting"), "parity": int(header.group(7) == "odd")}
            section = "chain"
        elif re.match(r"first_stages \d+$", line):
            section = "stages"
        elif section == "chain" and flop:
            chains[index]["flops"].append(flop.group(1))
            chains[index]["links"].append(int(flop.group(2) == "inverting"))
        elif section == "stages" and re.match(r"  \S+$", line):
            stages.append(line.strip())
        else:
            raise ScanError(f"{path} line {number}: cannot read '{line}'")
    for index, entry in chains.items():
        if entry["length"] != len(entry["flops"]):
            raise ScanError(f"{path}: chain {index} lists {len(entry['flops'])} flops, not {entry['length']}")
        if entry["parity"] != (sum(entry["links"]) + entry["out_link"]) % 2:
            raise ScanError(f"{path}: the links of chain {index} do not give its parity")
    return chains, stages


# loads the netlist and the liberty views of its cells, and traces every chain
def trace_netlist(netlist_path, top, count, used):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    netlist = Netlist(netlist_path)
    if netlist.top != top:
        raise ScanError(f"{netlist_path} holds module {netlist.top}, not {top}")
    cells = load_liberty(platform, {cell for cell, _, _ in netlist.instances})
    tracer = Tracer(netlist, cells)
    traced, owner = tracer.chains(count)
    faults, free = chain_rule(tracer, owner, used)
    return netlist, cells, tracer, traced, faults, free


def main():
    parser = argparse.ArgumentParser(description="Chain description traced from a scan-inserted netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--used-spares", required=True, help="list of the spares that a metal-only change uses")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=8, help="number of scan chains")
    parser.add_argument("--top", default="tmu")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.unlink(missing_ok=True)
    used = read_used_spares(arguments.used_spares)
    _, _, tracer, traced, faults, free = trace_netlist(arguments.netlist, arguments.top, arguments.count, used)

    rows = [["chain", "clock", "length", "link cells", "inverting", "parity", "end"]]
    for entry in traced:
        rows.append([str(entry["index"]), str(entry["clock"]), str(len(entry["flops"])), str(entry["cells"]),
                     str(sum(entry["links"]) + entry["out_link"]), "odd" if entry["parity"] else "even",
                     str(entry["end"])])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print()
    failed = bool(faults)
    for entry in traced:
        for fault in entry["faults"]:
            print(f"FAIL: chain {entry['index']}: {fault}")
            failed = True
    for fault in faults:
        print(f"FAIL: {fault}")
    chained = [name for entry in traced for name in entry["flops"]]
    print(f"{len(chained)} flops on {len(traced)} chains, {len(free)} free spare flops on no chain, "
          f"{len(used)} used spares listed")
    if failed:
        print("scan chains: FAIL")
        return 1
    stages = tracer.first_stages(chained)
    write_description(out, arguments.netlist, traced, stages)
    print(f"{len(stages)} synchronizer first stages, description written to {out}")
    print("scan chains: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, SpareListError, OSError) as error:
        print(f"FAIL: {error}")
        print("scan chains: FAIL")
        sys.exit(1)
