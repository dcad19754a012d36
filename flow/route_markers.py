#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

NOTCH_KINDS = {"Short": "short", "Lef58SpacingEndOfLine": "end-of-line"}
TOLERANCE = 0.002


def fail_run(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail_run(f"no router report: {error}")
    markers = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if match := re.match(r"violation type: (.+)$", line):
            markers.append({"type": match.group(1).strip(), "sources": None, "box": None, "line": number})
            continue
        if not markers:
            fail_run(f"{path}:{number}: line not understood: {line.strip()}")
        marker = markers[-1]
        if match := re.match(r"\s+srcs:(.*)$", line):
            marker["sources"] = match.group(1).split()
        elif match := re.match(r"\s+bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)\s*$", line):
            marker["box"] = tuple(float(value) for value in match.groups()[:4])
            marker["layer"] = match.group(5)
        else:
            fail_run(f"{path}:{number}: line not understood: {line.strip()}")
    for marker in markers:
        if marker["sources"] is None or marker["box"] is None:
            fail_run(f"{path}:{marker['line']}: marker without sources or box")
    return markers


def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def read_def(path):
    # the die and the port shapes; the rest of the file is not read
    units = die = None
    ports = []
    in_pins = False
    text = ""
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                text += line
    if units is None or die is None or not in_pins:
        fail_run(f"{path} has no units, die area or pins")
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    for entry in text.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            fail_run(f"{path}: pin entry not understood: {' '.join(words[:6])}")
        name = words[1]
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            shapes = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if shapes and len(places) != 1:
                fail_run(f"{path}: pin {name} has shapes without one place")
            for layer, *corners in shapes:
                px, py, orientation = places[0]
                x1, y1, x2, y2 = (int(value) for value in corners)
                a = orient(x1, y1, orientation)
                b = orient(x2, y2, orientation)
                box = (min(a[0], b[0]) + int(px), min(a[1], b[1]) + int(py),
                       max(a[0], b[0]) + int(px), max(a[1], b[1]) + int(py))
                ports.append((name, layer, tuple(value / units for value in box)))
    return [(x / units, y / units) for x, y in die], ports


def notch_edges(die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    edges = []
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        if x1 == x2 and x1 not in (min(xs), max(xs)):
            edges.append(("x", x1, min(y1, y2), max(y1, y2)))
        elif y1 == y2 and y1 not in (min(ys), max(ys)):
            edges.append(("y", y1, min(x1, x2), max(x1, x2)))
    return edges


def on_edge(box, edge):
    axis, line, low, high = edge
    across = (box[0], box[2]) if axis == "x" else (box[1], box[3])
    along = (box[1], box[3]) if axis == "x" else (box[0], box[2])
    return (across[0] - TOLERANCE <= line <= across[1] + TOLERANCE
            and along[0] >= low - TOLERANCE and along[1] <= high + TOLERANCE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--stage", required=True)
    args = parser.parse_args()

    markers = read_report(args.report)
    die, ports = read_def(args.design)
    edges = notch_edges(die)
    notch_ports = {}
    for name, layer, box in ports:
        for edge in edges:
            if on_edge(box, edge):
                notch_ports.setdefault((name, layer), []).append((box, edge))

    # sorting
    kinds = Counter()
    notch = Counter()
    others = []
    for marker in markers:
        kinds[(marker["type"], marker["layer"])] += 1
        nets = [source[4:] for source in marker["sources"] if source.startswith("net:")]
        rest = [source for source in marker["sources"] if not source.startswith("net:")]
        kind = NOTCH_KINDS.get(marker["type"])
        at_notch = False
        if kind and len(nets) == 1 and rest == ["obstruction:"]:
            for box, edge in notch_ports.get((nets[0], marker["layer"]), []):
                if on_edge(marker["box"], edge):
                    at_notch = True
        if at_notch:
            notch[kind] += 1
        else:
            others.append(marker)

    print(f"{args.stage} markers in {args.report}: {len(markers)}; "
          f"{len(notch_ports)} port shapes on {len(edges)} notch edges")
    for (kind, layer), count in sorted(kinds.items()):
        print(f"  {kind:<28} {layer:<4} {count:>6}")
    for marker in others[:10]:
        box = " ".join(f"{value:.3f}" for value in marker["box"])
        print(f"  other: {marker['type']} on {marker['layer']} at {box}: {' '.join(marker['sources'])}")
    print(f"{args.stage} markers: {len(markers)} in all, {notch['short']} short and "
          f"{notch['end-of-line']} end-of-line at notch-edge ports, {len(others)} other")
    if others:
        fail_run(f"{len(others)} router markers are left after {args.stage} besides the notch-edge ports' own")


if __name__ == "__main__":
    main()
