#!/usr/bin/env python3
import argparse
import re
import sys

from layout_common import merge_straps


def fail(message):
    print(f"views_lef: {message}", file=sys.stderr)
    sys.exit(1)


def read_tech_rules(path):
    rules = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
            rules[layer] = {}
        elif layer and len(words) == 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and len(words) == 3 and words[0] in ("WIDTH", "SPACING") and words[2] == ";":
            rules[layer].setdefault(words[0], float(words[1]))
    return rules


def read_reserved(path):
    reserved = {}
    for line in open(path):
        line = line.strip()
        match = re.match(r"lappend reserved_tracks \[list (\S+) ([xy]) (\S+) (\S+)\]$", line)
        if match:
            reserved[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
        elif line and not line.startswith("#") and line != "set reserved_tracks {}":
            fail(f"{path}: line not understood: {line}")
    return reserved


def polygon_rects(points):
    # cut the rectilinear die into horizontal slabs between its vertex heights
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
        elif y1 != y2:
            fail("the die outline is not rectilinear")
    heights = sorted({y for _, y in points})
    rects = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in edges if bottom < middle < top)
        for left, right in zip(crossings[::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def clip(rect, area):
    x1, y1 = max(rect[0], area[0]), max(rect[1], area[1])
    x2, y2 = min(rect[2], area[2]), min(rect[3], area[3])
    if x2 > x1 and y2 > y1:
        return (x1, y1, x2, y2)
    return None


def split_around_tracks(area, axis, first, pitch, clearance):
    # keep the obstruction one spacing away from a minimum-width wire on each reserved track
    low, high = (area[0], area[2]) if axis == "x" else (area[1], area[3])
    n = int((low - first) // pitch)
    pieces = []
    start = low
    while True:
        track = first + n * pitch
        if track - clearance >= high:
            break
        if track - clearance > start:
            pieces.append((start, min(track - clearance, high)))
        start = max(start, track + clearance)
        n += 1
    if start < high:
        pieces.append((start, high))
    if axis == "x":
        return [(a, area[1], b, area[3]) for a, b in pieces]
    return [(area[0], a, area[2], b) for a, b in pieces]


def read_straps(path, layers):
    # wires of the supply nets on the given layers, in the DEF's units
    units = None
    straps = {layer: [] for layer in layers}
    words = []
    inside = False
    for line in open(path):
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            units = int(match.group(1)) if match else None
        if not inside:
            inside = line.startswith("SPECIALNETS ")
            continue
        if line.startswith("END SPECIALNETS"):
            return units, straps
        words += line.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[-1] != ";":
            continue
        statement, words = words, []
        uses = [statement[i + 1] for i in range(len(statement) - 1) if statement[i] == "USE"]
        if not set(uses) & {"POWER", "GROUND"}:
            continue
        layer = None
        last = None
        i = 0
        while i < len(statement):
            word = statement[i]
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and i + 2 < len(statement):
                layer, width, last = statement[i + 1], int(statement[i + 2]), None
                i += 3
            elif word in ("RECT", "POLYGON", "VIA"):
                if statement[i + 1] in straps:
                    fail(f"{path}: a supply shape on {statement[i + 1]} is a {word}, which is not read")
                layer = None
                i += 2
            elif word == "(" and layer in straps:
                x, y = statement[i + 1], statement[i + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if len(statement) > i + 3 and statement[i + 3] != ")":
                    fail(f"{path}: a supply wire on {layer} has an extension, which is not read")
                if last is not None and (x, y) != last:
                    (x1, y1), (x2, y2) = sorted([last, (x, y)])
                    if y1 == y2:
                        straps[layer].append((x1, y1 - width / 2, x2, y1 + width / 2))
                    elif x1 == x2:
                        straps[layer].append((x1 - width / 2, y1, x1 + width / 2, y2))
                    else:
                        fail(f"{path}: a supply wire on {layer} is diagonal")
                last = (x, y)
                i += 4
            else:
                i += 1
    fail(f"{path} has no SPECIALNETS section")


def uncovered(rect, cover):
    pieces = [rect]
    for c in cover:
        remaining = []
        for p in pieces:
            if c[0] >= p[2] or c[2] <= p[0] or c[1] >= p[3] or c[3] <= p[1]:
                remaining.append(p)
                continue
            x1, x2 = max(p[0], c[0]), min(p[2], c[2])
            remaining += [piece for piece in ((p[0], p[1], c[0], p[3]), (c[2], p[1], p[2], p[3]),
                                              (x1, p[1], x2, c[1]), (x1, c[3], x2, p[3]))
                          if piece[2] > piece[0] and piece[3] > piece[1]]
        pieces = remaining
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("out")
    parser.add_argument("--die", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--reserved", required=True)
    parser.add_argument("--covered", nargs="+", required=True)
    parser.add_argument("--kept", nargs="+", required=True)
    parser.add_argument("--straps", nargs="+", default=[])
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--note", default="")
    args = parser.parse_args()

    lines = open(args.raw).read().splitlines()
    try:
        units = int(next(re.match(r"\s*DATABASE MICRONS (\d+) ;", l).group(1) for l in lines
                         if re.match(r"\s*DATABASE MICRONS", l)))
        obs_start = lines.index("  OBS")
        obs_end = lines.index("  END", obs_start)
    except (StopIteration, ValueError):
        fail(f"{args.raw} has no units or no OBS section")

    # raw obstructions by layer
    raw = {}
    layer = None
    for line in lines[obs_start + 1:obs_end]:
        words = line.split()
        if len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
            layer = words[1]
            raw.setdefault(layer, [])
        elif len(words) == 6 and words[0] == "RECT" and words[5] == ";" and layer:
            raw[layer].append(tuple(float(word) for word in words[1:5]))
        else:
            fail(f"{args.raw}: obstruction line not understood: {line.strip()}")

    die_numbers = [int(number) for number in re.findall(r"-?\d+", open(args.die).read())]
    if len(die_numbers) < 8 or len(die_numbers) % 2:
        fail(f"{args.die} holds no die polygon")
    points = [(die_numbers[i] / units, die_numbers[i + 1] / units) for i in range(0, len(die_numbers), 2)]
    die_rects = polygon_rects(points)

    tech = read_tech_rules(args.tech_lef)
    reserved = read_reserved(args.reserved)
    if args.straps and not args.def_path:
        fail("--straps needs the routed DEF (--def)")
    for name in list(reserved) + args.covered + args.kept + args.straps:
        if name not in tech:
            fail(f"layer {name} is not in {args.tech_lef}")
        if name not in raw:
            fail(f"the abstract has no obstruction on {name}")

    # new obstructions
    obstructions = {}
    for name in args.covered:
        obstructions[name] = list(die_rects)
    for name, (axis, first, pitch) in reserved.items():
        clearance = tech[name]["WIDTH"] / 2 + tech[name]["SPACING"]
        obstructions[name] = [piece for rect in die_rects
                              for piece in split_around_tracks(rect, axis, first, pitch, clearance)]
    for name in args.kept:
        obstructions[name] = [piece for rect in raw[name] for area in die_rects
                              if (piece := clip(rect, area))]

    # strap layers
    # The abstract writer merges the shapes of a layer, and a VDD and a VSS strap one track apart
    # come out as one rectangle. The straps are taken from the routed DEF instead, wires only, since
    # the via pads lie within them, and each must lie inside the abstract's obstruction of the layer.
    if args.straps:
        def_units, straps = read_straps(args.def_path, args.straps)
        if not def_units:
            fail(f"{args.def_path} gives no units")
    for name in args.straps:
        rects = [(x1 / def_units, y1 / def_units, x2 / def_units, y2 / def_units)
                 for x1, y1, x2, y2 in merge_straps(straps[name])]
        rects = merge_straps([piece for rect in rects for area in die_rects if (piece := clip(rect, area))])
        if not rects:
            fail(f"{args.def_path} has no supply strap on {name}")
        raw_cover = [tuple(round(value * units) for value in rect) for rect in raw[name]]
        for rect in rects:
            if uncovered(tuple(round(value * units) for value in rect), raw_cover):
                fail(f"the strap {name} {rect} is not in the abstract's obstruction of {name}")
        obstructions[name] = rects

    dropped = sorted(set(raw) - set(obstructions))
    text = [f"# {args.note}" if args.note else "#"]
    text += [line for line in lines[:obs_start] if not line.startswith("#")]
    text.append("  OBS")
    for name in sorted(obstructions, key=lambda name: list(tech).index(name)):
        text.append(f"    LAYER {name} ;")
        for rect in obstructions[name]:
            text.append("     RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in rect) + " ;")
    text += lines[obs_end:]
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")

    for name in sorted(obstructions, key=lambda name: list(tech).index(name)):
        print(f"{name:<4} {len(obstructions[name]):>6} rectangles")
    print("left out: " + " ".join(dropped))


if __name__ == "__main__":
    main()
