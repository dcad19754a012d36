#!/usr/bin/env python3
"""Report the threshold-voltage mix of an ASAP7 netlist or DEF and fail above the SLVT limit."""

import argparse
import re
import sys

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
}


class InputError(Exception):
    pass


def verilog_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    # escaped names may hold any character up to the next blank
    text = re.sub(r"\\\S+", "escaped_name", text)
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def verilog_cells(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    current = None
    for words in verilog_statements(text):
        while words and words[0] == "endmodule":
            current = None
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            current = re.split(r"[(#\s]", words[1])[0]
            modules[current] = []
            continue
        if current is None:
            raise InputError(f"{path}: text outside a module: {' '.join(words[:4])}")
        if words[0] in KEYWORDS:
            continue
        if len(words) < 2 or not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", words[0]):
            raise InputError(f"{path}: cannot read the statement '{' '.join(words[:4])}'")
        modules[current].append(words[0])
    if not modules:
        raise InputError(f"{path}: no module found")

    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise InputError(f"{path}: expected one top module, found {tops}")

    counts = {}

    def flatten(name, factor):
        for cell in modules[name]:
            if cell in modules:
                flatten(cell, factor)
            else:
                counts[cell] = counts.get(cell, 0) + factor

    flatten(tops[0], 1)
    return counts


def def_cells(path):
    counts = {}
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                continue
            if inside and words[0] == "-":
                if len(words) < 3:
                    raise InputError(f"{path}: cannot read the component line '{line.strip()}'")
                counts[words[2]] = counts.get(words[2], 0) + 1
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if sum(counts.values()) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} instances, {sum(counts.values())} read")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate netlist (.v) or layout (.def)")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            counts = def_cells(args.design)
        else:
            counts = verilog_cells(args.design)
    except (OSError, ValueError, InputError) as error:
        print(f"vt_mix: {error}", file=sys.stderr)
        return 2

    flavors = {name: 0 for name in FLAVORS.values()}
    macros = 0
    physical = 0
    unknown = []
    for cell, count in counts.items():
        if MACRO.match(cell):
            macros += count
            continue
        match = CELL_NAME.match(cell)
        if not match:
            unknown.append(cell)
            continue
        if PHYSICAL.match(cell):
            physical += count
            continue
        flavors[FLAVORS[match.group(1)]] += count
    if unknown:
        print(f"vt_mix: {args.design}: cells of no known flavor: {', '.join(sorted(unknown)[:10])}", file=sys.stderr)
        return 2

    total = sum(flavors.values())
    if total == 0:
        print(f"vt_mix: {args.design}: no standard cells", file=sys.stderr)
        return 2

    print(f"{args.design}")
    print(f"{'flavor':8} {'cells':>8} {'share':>7}")
    for name, count in flavors.items():
        print(f"{name:8} {count:8d} {100.0 * count / total:6.2f}%")
    print(f"{'total':8} {total:8d}")
    print(f"macros {macros} and tap, fill and decap cells {physical} are not counted")

    slvt = 100.0 * flavors["SLVT"] / total
    if slvt > args.slvt_limit:
        print(f"FAIL: SLVT is {slvt:.2f}% of the cells, above the limit of {args.slvt_limit:.0f}%")
        return 1
    print(f"PASS: SLVT is {slvt:.2f}% of the cells, within the limit of {args.slvt_limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
