#!/usr/bin/env python3

import argparse
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL: route window: {message}")
    sys.exit(1)


def inside_corner(outline):
    # the reflex vertex of the L outline, where the notch meets the core
    try:
        words = next(line.split() for line in open(outline) if line.startswith("die_polygon "))
    except (OSError, StopIteration):
        fail(f"no die_polygon in {outline}")
    values = [float(word) for word in words[1:]]
    points = list(zip(values[0::2], values[1::2]))
    x_high = max(x for x, _ in points)
    y_high = max(y for _, y in points)
    corners = [(x, y) for x, y in points if 0 < x < x_high and 0 < y < y_high]
    if len(corners) != 1:
        fail(f"{outline} has {len(corners)} inside corners, one expected")
    return corners[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gcells")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--half-width", type=float, default=8.0)
    arguments = parser.parse_args()

    corner_x, corner_y = inside_corner(arguments.outline)
    half = arguments.half_width
    window = (corner_x - half, corner_y - half, corner_x + half, corner_y + half)
    capacity = defaultdict(float)
    usage = defaultdict(float)
    fullest = defaultdict(float)
    over = defaultdict(int)
    count = defaultdict(int)
    try:
        lines = open(arguments.gcells).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 8:
            fail(f"line not understood: {line}")
        direction = words[1]
        x_low, y_low, x_high, y_high, tracks, used = (float(word) for word in words[2:])
        if x_high <= window[0] or x_low >= window[2] or y_high <= window[1] or y_low >= window[3]:
            continue
        capacity[direction] += tracks
        usage[direction] += used
        count[direction] += 1
        if tracks > 0:
            fullest[direction] = max(fullest[direction], used / tracks)
        if used > tracks:
            over[direction] += 1
    if not count:
        fail(f"no gcell of {arguments.gcells} lies within {half} um of the inside corner")
    print(f"route window: inside corner ({corner_x:.2f}, {corner_y:.2f}) um, gcells within {half:.1f} um")
    for direction in sorted(count):
        print(f"{direction.lower()}: {usage[direction]:.0f} of {capacity[direction]:.0f} tracks used "
              f"({100 * usage[direction] / capacity[direction]:.1f}%), fullest gcell "
              f"{100 * fullest[direction]:.0f}%, {over[direction]} of {count[direction]} gcell edges over capacity")
    return 1 if sum(over.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
