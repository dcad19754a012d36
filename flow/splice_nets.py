#!/usr/bin/env python3
"""Splice the routes of the changed nets from the scratch session's DEF into the patched DEF.

Every other line of the patched DEF is kept as it is. The spliced routes must lie on the layers
given, and every changed net with two or more pins must be routed.
"""
import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*- (\S+)")
ROUTE_LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    print(f"FAIL: splice: {message}")
    sys.exit(1)


def sections(lines):
    """Index of the first and last line of the VIAS and NETS sections."""
    found = {}
    for index, line in enumerate(lines):
        for name in ("VIAS", "NETS"):
            if line.startswith(f"{name} "):
                found[name] = [index, None]
            elif line.startswith(f"END {name}") and name in found:
                found[name][1] = index
    for name in ("NETS",):
        if name not in found or found[name][1] is None:
            fail(f"no {name} section")
    return found


def entries(lines, first, last):
    """Entries of a section as name -> (first line, last line)."""
    result = {}
    index = first + 1
    while index < last:
        match = ENTRY_START.match(lines[index])
        if not match:
            fail(f"unread line {index + 1}: {lines[index].strip()[:60]}")
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= last:
                fail(f"entry {match.group(1)} has no end")
        result[match.group(1)] = (start, index)
        index += 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("out")
    parser.add_argument("--layers", nargs="+", required=True)
    arguments = parser.parse_args()

    changed = []
    for line in open(arguments.changed):
        if line.strip() and not line.startswith("#"):
            changed.append(line.split()[0])
    patched = open(arguments.patched).read().split("\n")
    routed = open(arguments.routed).read().split("\n")
    patched_sections = sections(patched)
    routed_sections = sections(routed)
    patched_nets = entries(patched, *patched_sections["NETS"])
    routed_nets = entries(routed, *routed_sections["NETS"])

    # routes of the changed nets
    allowed = set(arguments.layers)
    replacement = {}
    for name in changed:
        if name not in patched_nets:
            fail(f"changed net {name} is not in the patched DEF")
        if name not in routed_nets:
            fail(f"changed net {name} was not routed in the scratch session")
        start, end = routed_nets[name]
        text = routed[start:end + 1]
        layers = set()
        for line in text:
            layers.update(ROUTE_LAYER.findall(line))
        if layers - allowed:
            fail(f"net {name} is routed on {' '.join(sorted(layers - allowed))}")
        first, last = patched_nets[name]
        pins = sum(1 for line in patched[first:last + 1] for pair in PIN.findall(line)
                   if not re.fullmatch(r"[-\d*]+", pair[0]))
        if not layers and pins >= 2:
            fail(f"net {name} has no route")
        replacement[patched_nets[name][0]] = (patched_nets[name][1], text)

    # vias that the router defined in the scratch session
    defined = set()
    if "VIAS" in patched_sections:
        defined = set(entries(patched, *patched_sections["VIAS"]))
    routed_vias = entries(routed, *routed_sections["VIAS"]) if "VIAS" in routed_sections else {}
    used = set()
    for _, text in replacement.values():
        for line in text:
            used.update(token for token in line.replace("(", " ").replace(")", " ").split() if token in routed_vias)
    added_vias = sorted(used - defined)

    out = []
    index = 0
    while index < len(patched):
        if index in replacement:
            end, text = replacement[index]
            out.extend(text)
            index = end + 1
            continue
        line = patched[index]
        if added_vias and "VIAS" in patched_sections and index == patched_sections["VIAS"][1]:
            for name in added_vias:
                start, end = routed_vias[name]
                out.extend(routed[start:end + 1])
        if added_vias and "VIAS" in patched_sections and index == patched_sections["VIAS"][0]:
            count = int(line.split()[1]) + len(added_vias)
            line = f"VIAS {count} ;"
        out.append(line)
        index += 1
    if added_vias and "VIAS" not in patched_sections:
        fail(f"the router defined vias {' '.join(added_vias)} and the patched DEF has no VIAS section")
    open(arguments.out, "w").write("\n".join(out))
    print(f"splice: {len(replacement)} changed nets spliced into {arguments.out}, "
          f"layers {' '.join(sorted({l for _, t in replacement.values() for line in t for l in ROUTE_LAYER.findall(line)}))}, "
          f"{len(added_vias)} vias added")


if __name__ == "__main__":
    main()
