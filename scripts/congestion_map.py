#!/usr/bin/env python3
"""Congestion map and vertical track budget of a global route, from the trial's gcell table."""

import argparse
import os
import re
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow"))
from layout_common import write_png


def fail(message):
    print(f"FAIL: congestion map: {message}")
    sys.exit(1)


def read_gcells(path):
    cells = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 8:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
            layer, direction = words[0], words[1]
            x_low, y_low, x_high, y_high, capacity, usage = (float(word) for word in words[2:])
            cells.append((layer, direction, x_low, y_low, x_high, y_high, capacity, usage))
    if not cells:
        fail(f"{path} holds no gcell")
    return cells


def read_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
    units = None
    macros = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if match and match.group(2) in sizes:
                name, master, x, y, orientation = match.groups()
                width, height = sizes[master]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, width, height))
    if units is None or not macros:
        fail(f"{def_path} gives no units or no macro of the named masters")
    return macros


def read_straps(def_path, layer):
    """Supply stripes of a layer: centre x, half width, y extent (vertical stripes only)."""
    units = None
    straps = []
    in_special = False
    pattern = re.compile(r"(?:NEW|ROUTED)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            match = pattern.search(line)
            if not match or match.group(1) != layer:
                continue
            width, x0, y0, x1, y1 = match.group(2, 3, 4, 5, 6)
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1:
                straps.append((int(x0) / units, int(width) / units / 2,
                               min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    if units is None or not straps:
        fail(f"{def_path} gives no {layer} supply stripe")
    return straps


def read_die(def_path):
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
            if len(numbers) == 4:
                numbers = [numbers[0], numbers[1], numbers[2], numbers[1], numbers[2], numbers[3], numbers[0], numbers[3]]
            return list(zip(numbers[0::2], numbers[1::2]))
    fail(f"{def_path} has no DIEAREA")


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def read_trunk_guides(path, layer):
    guides = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            fail(f"{path}:{number}: line not understood: {line.strip()}")
        if words[1] == layer:
            guides.append(tuple(float(word) for word in words[2:]))
    return guides


# usage in steps of a quarter: blue to 50%, green to 75%, yellow to 90%, orange to 100%, red above
def colour(ratio):
    if ratio < 0:
        return (40, 40, 40)
    if ratio <= 0.5:
        return (30, 60, int(120 + 200 * ratio))
    if ratio <= 0.75:
        return (40, 170, 60)
    if ratio <= 0.9:
        return (230, 220, 40)
    if ratio <= 1.0:
        return (240, 140, 30)
    return (220, 20, 20)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gcells")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--budget", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels a micron")
    parser.add_argument("--trunk-guides", required=True)
    parser.add_argument("--budget-layer", default="M5")
    parser.add_argument("--macro-layers", nargs="+", default=["M1", "M2", "M3", "M4"],
                        help="layers that the macros block")
    parser.add_argument("--track", nargs=3, type=float, default=[0.048, 0.012, 0.024],
                        help="pitch, first track and wire width of the budget layer, in um")
    args = parser.parse_args()

    cells = read_gcells(args.gcells)
    macros = read_macros(args.def_path, args.lef)

    # one panel for each direction: a gcell shows the fullest of its layers of that direction,
    # leaving out the layers that a macro blocks over it and the notch outside the die
    x_max = max(cell[4] for cell in cells)
    y_max = max(cell[5] for cell in cells)
    die = read_die(args.def_path)
    panels = {}
    for direction in ("HORIZONTAL", "VERTICAL"):
        fullest = defaultdict(lambda: -1.0)
        for layer, cell_direction, x_low, y_low, x_high, y_high, capacity, usage in cells:
            if cell_direction != direction:
                continue
            middle_x, middle_y = (x_low + x_high) / 2, (y_low + y_high) / 2
            if not inside(die, middle_x, middle_y):
                continue
            if layer in args.macro_layers and any(m[2] <= middle_x < m[2] + m[4] and m[3] <= middle_y < m[3] + m[5]
                                                  for m in macros):
                continue
            key = (x_low, y_low, x_high, y_high)
            ratio = usage / capacity if capacity > 0 else (9.9 if usage > 0 else -1.0)
            fullest[key] = max(fullest[key], ratio)
        width = int(round(x_max * args.scale))
        height = int(round(y_max * args.scale))
        image = np.full((height, width, 3), 255, dtype=np.uint8)
        for (x_low, y_low, x_high, y_high), ratio in fullest.items():
            left, right = int(x_low * args.scale), int(round(x_high * args.scale))
            bottom, top = int(y_low * args.scale), int(round(y_high * args.scale))
            image[height - top:height - bottom, left:right] = colour(ratio)
        for name, master, x, y, macro_width, macro_height in macros:
            left, right = int(x * args.scale), int((x + macro_width) * args.scale) - 1
            bottom, top = int(y * args.scale), int((y + macro_height) * args.scale) - 1
            image[height - 1 - top, left:right + 1] = 255
            image[height - 1 - bottom, left:right + 1] = 255
            image[height - 1 - top:height - bottom, left] = 255
            image[height - 1 - top:height - bottom, right] = 255
        panels[direction] = image
    gap = np.full((panels["VERTICAL"].shape[0], 8, 3), 255, dtype=np.uint8)
    write_png(args.png, np.concatenate([panels["HORIZONTAL"], gap, panels["VERTICAL"]], axis=1),
              comment="generated by scripts/congestion_map.py")

    # vertical track budget of the B bank rows, strip by strip across the die
    b_banks = sorted((m for m in macros if "b_bank" in m[0]), key=lambda m: m[2])
    if not b_banks:
        fail("no B bank among the macros")
    b_bottom = min(m[3] for m in b_banks)
    b_top = max(m[3] + m[5] for m in b_banks)
    edges = sorted({round(m[2], 3) for m in b_banks} | {round(m[2] + m[4], 3) for m in b_banks})
    strips = []
    left = 0.0
    for edge in edges + [x_max]:
        if edge - left > 0.2:
            over_macro = any(m[2] - 1e-3 <= left and left + 1e-3 < m[2] + m[4] for m in b_banks)
            strips.append((left, edge, "bank" if over_macro else "channel"))
        left = edge

    # A track is taken by a strap where a wire on it would overlap the strap. A trunk takes one
    # track in each gcell row that its guide crosses.
    straps = read_straps(args.def_path, args.budget_layer)
    trunk_guides = read_trunk_guides(args.trunk_guides, args.budget_layer)
    pitch, offset, wire_width = args.track
    rows_in_band = sorted({cell[3] for cell in cells if cell[0] == args.budget_layer
                           and cell[3] >= b_bottom - 1e-3 and cell[5] <= b_top + 1.0})
    if not rows_in_band:
        fail(f"no {args.budget_layer} gcell in the B bank rows")
    row_height = min(cell[5] - cell[3] for cell in cells if cell[0] == args.budget_layer)
    lines = [f"# generated by scripts/congestion_map.py from {args.gcells}",
             f"# {args.budget_layer} tracks across the B bank rows (y {b_bottom:.2f} to {b_top:.2f} um, "
             f"{len(rows_in_band)} gcell rows), averaged over the rows:",
             "# tracks on the layer, tracks taken by supply straps, tracks taken by clock trunks, free tracks",
             "# for signals, the signal demand (the router's usage less straps and trunks), demand over free",
             "# tracks, and the fullest gcell row of the strip as the router counts it",
             "strip   x_low  x_high kind     tracks straps trunks   free demand  ratio   peak"]
    totals = defaultdict(float)
    for number, (low, high, kind) in enumerate(strips):
        track_x = [offset + pitch * k for k in range(int(low / pitch) - 1, int(high / pitch) + 2)]
        track_x = [x for x in track_x if low <= x < high]
        taken = 0
        for x in track_x:
            if any(abs(x - centre) < half + wire_width / 2
                   and min(y_high, b_top) - max(y_low, b_bottom) > (b_top - b_bottom) / 2
                   for centre, half, y_low, y_high in straps):
                taken += 1
        trunk = 0.0
        for x_low, y_low, x_high, y_high in trunk_guides:
            middle = (x_low + x_high) / 2
            if low <= middle < high:
                overlap = max(0.0, min(y_high, b_top) - max(y_low, b_bottom))
                trunk += overlap / row_height
        trunk /= len(rows_in_band)
        usage = defaultdict(lambda: [0.0, 0.0])
        for name, direction, x_low, y_low, x_high, y_high, capacity, used in cells:
            if name == args.budget_layer and y_low in rows_in_band and low <= (x_low + x_high) / 2 < high:
                usage[y_low][0] += capacity
                usage[y_low][1] += used
        router_used = sum(row[1] for row in usage.values()) / len(rows_in_band)
        peaks = [row[1] / row[0] for row in usage.values() if row[0] > 0]
        free = len(track_x) - taken - trunk
        demand = max(0.0, router_used - taken - trunk)
        ratio = demand / free if free > 0 else float("inf")
        peak = max(peaks) if peaks else 0.0
        lines.append(f"{number:>5} {low:>7.2f} {high:>7.2f} {kind:<8} {len(track_x):>6} {taken:>6} {trunk:>6.1f} "
                     f"{free:>6.1f} {demand:>6.1f} {100 * ratio:>5.0f}% {100 * peak:>5.0f}%")
        totals[kind + "_free"] += free
        totals[kind + "_demand"] += demand
    for kind in ("bank", "channel"):
        if totals[kind + "_free"] > 0:
            lines.append(f"# all {kind} strips: free {totals[kind + '_free']:.1f}, demand {totals[kind + '_demand']:.1f}, "
                         f"{100 * totals[kind + '_demand'] / totals[kind + '_free']:.0f}%")
    with open(args.budget, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[5:]))
    print(f"congestion map: {args.png}")


if __name__ == "__main__":
    main()
