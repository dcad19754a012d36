#!/usr/bin/env python3

import argparse
import difflib
import hashlib
import os
import re
import sys
from collections import Counter

from rules_report import (block_shapes, def_statements, def_units, def_vias, fail_run, parse_routing, read_lef,
                          setting, strap_check, strap_layers)


def read_abstract(path, layers):
    """Lines of a LEF abstract as (number, section, text), its database units, and the obstruction
    rectangles of the given layers in database units."""
    lines = open(path, newline="").read().split("\n")
    units = next((int(m.group(1)) for m in (re.match(r"\s*DATABASE MICRONS (\d+) ;", l) for l in lines) if m), None)
    if units is None or not any(line.startswith("MACRO ") for line in lines):
        fail_run(f"{path} is not a LEF abstract")
    numbered = []
    taken = {layer: [] for layer in layers}
    section = "header"
    pin = None
    in_obs = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["PIN"] and not in_obs:
            section, pin = f"PIN {words[1]}", words[1]
        elif words == ["OBS"]:
            section, in_obs = "OBS", True
        elif in_obs and words[:1] == ["LAYER"]:
            section = f"OBS {words[1]}"
        elif in_obs and words == ["END"]:
            section, in_obs = "end", False
        numbered.append((number, section, line))
        layer = section[4:] if section.startswith("OBS ") else None
        if layer in taken:
            if words[:1] == ["RECT"]:
                taken[layer].append(tuple(round(float(word) * units) for word in words[1:5]))
            elif words[:1] != ["LAYER"]:
                fail_run(f"{path}:{number}: obstruction line not understood: {line.strip()}")
        if pin and words == ["END", pin]:
            section, pin = "macro", None
    return numbered, units, taken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--reference-sha256", required=True)
    parser.add_argument("--release", required=True, help="release of the reference abstract, for the messages")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--examples", type=int, default=5)
    args = parser.parse_args()

    tech_lef = setting("TECH_LEF")
    for path in (args.lef, args.reference, args.def_path, tech_lef):
        if not os.path.exists(path):
            fail_run(f"{path} does not exist")
    reference_bytes = open(args.reference, "rb").read()
    reference_digest = hashlib.sha256(reference_bytes).hexdigest()
    if reference_digest != args.reference_sha256.lower():
        fail_run(f"reference: {args.reference} has sha256 {reference_digest}, release {args.release}'s abstract "
                 f"has {args.reference_sha256}")
    lef_bytes = open(args.lef, "rb").read()
    lef_digest = hashlib.sha256(lef_bytes).hexdigest()
    layers = strap_layers()
    if not layers:
        fail_run("no layer lies between the signal and the supply layers")
    failures = []

    # the abstract against the reference, byte for byte
    # The bytes decide, and a line comparison names the sections that differ.
    reference, _, _ = read_abstract(args.reference, layers)
    lines, units, obstruction = read_abstract(args.lef, layers)
    differences = {}
    if lef_bytes != reference_bytes:
        matcher = difflib.SequenceMatcher(None, [text for *_, text in reference], [text for *_, text in lines],
                                          autojunk=False)
        for tag, i1, i2, j1, j2 in matcher.get_opcodes():
            if tag == "equal":
                continue
            old = reference[i1] if i1 < i2 else None
            new = lines[j1] if j1 < j2 else None
            for _, section, _ in reference[i1:i2] + lines[j1:j2]:
                if section not in differences:
                    differences[section] = (old, new)
        for section, (old, new) in differences.items():
            where = []
            if new:
                where.append(f"line {new[0]}: '{new[2].strip()}'")
            if old:
                where.append(f"release {args.release} line {old[0]}: '{old[2].strip()}'")
            failures.append((f"abstract: {section} differs from release {args.release}'s abstract "
                             f"({', '.join(where)})", []))
        if not differences:
            failures.append((f"abstract: the bytes differ from release {args.release}'s abstract, though no line "
                             f"does", []))

    # straps of the routed DEF
    def_unit = def_units(args.def_path)
    tech_layers, vias, _ = read_lef([tech_lef])
    widths = {name: float(layer["WIDTH"]) for name, layer in tech_layers.items() if "WIDTH" in layer}
    vias.update(def_vias(args.def_path, def_unit))
    net_wires = {}
    for words in def_statements(args.def_path, "NETS"):
        i = 2
        while i < len(words) and words[i] == "(":
            i += 4
        net_wires[words[1]] = parse_routing(words[i:], def_unit, widths)
    shapes, supply_nets = block_shapes(args.def_path, def_unit, vias, net_wires, set(layers))
    straps, _, faults, _ = strap_check(shapes, supply_nets, layers)

    for layer in layers:
        expected = {tuple(round(value * units) for value in rect)
                    for (net, strap_layer), rects in straps.items() if strap_layer == layer for rect in rects}
        found = Counter(obstruction[layer])
        missing = sorted(expected - set(found))
        extra = sorted(set(found) - expected) + sorted(rect for rect, count in found.items() if count > 1)
        if not expected:
            failures.append((f"{layer} obstruction: {args.def_path} has no supply strap on {layer}", []))
        if missing or extra:
            examples = [f"missing strap ({' '.join(f'{v / units:g}' for v in rect)})"
                        for rect in missing[:args.examples]]
            examples += [f"not a strap ({' '.join(f'{v / units:g}' for v in rect)})" for rect in extra[:args.examples]]
            failures.append((f"{layer} obstruction: straps of {args.def_path} missing {len(missing)} of "
                             f"{len(expected)}, rectangles that are not straps {len(extra)}", examples))
        if faults[layer]:
            kinds = Counter(kind for kind, _ in faults[layer])
            detail = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
            failures.append((f"{layer} metal: {len(faults[layer])} shapes of {args.def_path} on {layer} are neither "
                             f"straps nor via pads on them ({detail}), so the obstruction leaves them open",
                             [fault for _, fault in faults[layer][:args.examples]]))

    print(f"abstract check of {args.lef} against release {args.release}'s abstract {args.reference} "
          f"and {args.def_path}")
    print(f"sha256 {lef_digest}, release {args.release}'s {reference_digest}; "
          f"{len(lef_bytes)} and {len(reference_bytes)} bytes, sections that differ {len(differences)}")
    for layer in layers:
        print(f"{layer}: obstruction rectangles {len(obstruction[layer])}, straps of {' '.join(sorted(supply_nets))} "
              f"{sum(len(rects) for (_, strap_layer), rects in straps.items() if strap_layer == layer)}")
    for message, examples in failures:
        print(f"FAIL: {message}")
        for example in examples:
            print(f"  {example}")
    if failures:
        sys.exit(1)
    print("abstract check: PASS")


if __name__ == "__main__":
    main()
