#!/usr/bin/env python3
"""Threshold-voltage mix of a flat ASAP7 netlist by unit, as a report (scripts/vt_mix.py holds the limit).

Registers keep the hierarchical names of the RTL, so each belongs to the unit that its name
begins with. A gate belongs to the unit of the registers that it feeds, found forward through
the gates to the first registers, where most of them lie. Clock tree cells, spares and gates that
reach only ports are reported apart.
"""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[^\s{},]+")

# unit of a register, by the first words of its name
UNITS = [
    ("u_sim_array.u_row_max.", "row maximum"),
    ("u_sim_array.", "similarity array"),
    ("u_key_norm.", "key normalizer"),
    ("u_topr.", "selector"),
    ("u_edge_count.", "selector"),
    ("u_merge.g_lane", "merge lanes"),
    ("u_merge.", "merge control"),
    ("u_regs.", "registers and crossings"),
    ("u_cdc", "registers and crossings"),
    ("u_sequencer.", "sequencer"),
    ("u_reset_sync.", "sequencer"),
    ("g_a_bank", "memory wrappers"),
    ("g_b_bank", "memory wrappers"),
    ("u_edge_memory.", "memory wrappers"),
    ("u_gather_map.", "memory wrappers"),
    ("g_norm_memory", "memory wrappers"),
    ("u_norm_memory", "memory wrappers"),
]


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "other registers"


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = match.group(2).lstrip("\\").strip()
        pins = []
        for pin, nets in CONNECTION.findall(match.group(3)):
            pins += [(pin, net.lstrip("\\")) for net in NET.findall(nets)]
        if match.group(1).startswith("fakeram"):
            cells[name] = ("MACRO", None, pins)
            continue
        kind = CELL.match(match.group(1))
        if match.group(1).startswith(PHYSICAL):
            continue
        if not kind:
            raise SystemExit(f"FAIL: vt_units: {path}: {match.group(1)} {name} is no ASAP7 cell of a flat netlist")
        cells[name] = (kind.group(1), kind.group(2), pins)
    if not cells:
        raise SystemExit(f"FAIL: vt_units: no ASAP7 cell found in {path}")
    return cells


def units_of(cells):
    """The unit of every cell of a netlist from read_netlist."""
    loads = collections.defaultdict(list)
    for name, (_, _, pins) in cells.items():
        for pin, net in pins:
            if pin not in OUTPUT_PINS:
                loads[net].append(name)

    def is_register(name, base):
        return base.startswith(("SDF", "DFF", "ASYNC")) or "$_" in name

    unit = {}
    for name, (base, _, _) in cells.items():
        if name.startswith("spare_"):
            unit[name] = "spares"
        elif name.startswith(("clkbuf", "clkload", "clknet")) or base.startswith("ICG"):
            unit[name] = "clock tree and gates"
        elif (base == "MACRO" or is_register(name, base)) and "." in name:
            unit[name] = unit_of(name)

    # gates, forward to the first registers
    def forward(start):
        seen = {start}
        frontier = [start]
        votes = collections.Counter()
        while frontier and sum(votes.values()) < 8:
            following = []
            for name in frontier:
                for pin, net in cells[name][2]:
                    if pin not in OUTPUT_PINS or cells[name][0] == "MACRO":
                        continue
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in unit and unit[load] not in ("clock tree and gates", "spares"):
                            votes[unit[load]] += 1
                        else:
                            following.append(load)
            frontier = following
        return votes.most_common(1)[0][0] if votes else "ports only"

    for name in cells:
        if name not in unit:
            unit[name] = forward(name)

    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    cells = read_netlist(arguments.netlist)

    unit = units_of(cells)

    table = collections.defaultdict(collections.Counter)
    for name, (base, flavor, _) in cells.items():
        if base != "MACRO":
            table[unit[name]][FLAVORS[flavor]] += 1
    total = collections.Counter()
    print(f"{'unit':26s} {'cells':>7s} {'LVT':>7s} {'RVT':>7s} {'SLVT':>7s} {'SLVT %':>7s}")
    for name in sorted(table, key=lambda key: -sum(table[key].values())):
        counts = table[name]
        count = sum(counts.values())
        total.update(counts)
        print(f"{name:26s} {count:7d} {counts['LVT']:7d} {counts['RVT']:7d} {counts['SLVT']:7d} "
              f"{100.0 * counts['SLVT'] / count:7.2f}")
    count = sum(total.values())
    share = 100.0 * total["SLVT"] / count
    print(f"{'all':26s} {count:7d} {total['LVT']:7d} {total['RVT']:7d} {total['SLVT']:7d} {share:7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
