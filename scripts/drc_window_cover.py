#!/usr/bin/env python3
"""Which of sign-off's DRC windows hold wiring of the listed nets.

Sign-off's rules deck runs on a drawn share of the die's windows and leaves one
clipped GDS per window in its drc folder. This report reads those clips (the
extent of their cut layers is the window), the routed DEF, and a list of nets
(the first word of each line, '#' lines skipped, as in the release's changed-net
list), and prints, for each net, the windows that one of its wire pieces
touches, and the windows that hold none of the nets near the given point.

It judges nothing: it says which part of a change the deck's draw looked at.
It fails on a missing window file, a listed net that is not in the DEF or has
no routing, and a DEF without units.

    drc_window_cover.py --def tmu.def --nets nets.txt DRC_DIR [DRC_DIR ...]
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

# cut layers of the ASAP7 GDS (V0 to V5 and V6), clipped to the window in the deck's input
CUT_LAYERS = [(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0)]


def fail(message):
    print(f"drc_window_cover: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def windows(drc_dir):
    files = sorted(glob.glob(os.path.join(drc_dir, "window*.gds")),
                   key=lambda f: int(re.search(r"window(\d+)\.gds$", f).group(1)))
    if not files:
        fail(f"no window*.gds in {drc_dir}")
    result = []
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.Box()
        for layer, datatype in CUT_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                box += db.Region(top.begin_shapes_rec(index)).bbox()
        if box.empty():
            fail(f"{path} has no shape on a cut layer")
        result.append((os.path.basename(path), box.left * layout.dbu, box.bottom * layout.dbu,
                       box.right * layout.dbu, box.top * layout.dbu))
    return result


def net_pieces(def_path, nets):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_path}: no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        fail(f"{def_path}: no NETS section")
    pieces = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:end], re.S):
        name = match.group(1)
        if name not in nets:
            continue
        body = match.group(2)
        if "+ ROUTED" not in body:
            fail(f"net {name} has no routing in {def_path}")
        for statement in re.split(r"\bNEW\b", body.split("+ ROUTED", 1)[1]):
            statement = re.sub(r"RECT\s*\([^)]*\)", "", statement)
            points, last_x, last_y = [], None, None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", statement):
                last_x = last_x if x == "*" else int(x)
                last_y = last_y if y == "*" else int(y)
                points.append((last_x / units, last_y / units))
            if points:
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                pieces.setdefault(name, []).append((min(xs), min(ys), max(xs), max(ys)))
    missing = [n for n in nets if n not in pieces]
    if missing:
        fail(f"nets not found or without wires in {def_path}: {' '.join(missing[:5])}")
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("drc_dirs", nargs="+")
    args = parser.parse_args()
    nets = [line.split()[0] for line in open(args.nets)
            if line.strip() and not line.startswith("#")]
    if not nets:
        fail(f"{args.nets} lists no net")
    pieces = net_pieces(args.def_path, nets)
    covered = set()
    for drc_dir in args.drc_dirs:
        draw = windows(drc_dir)
        touched = {}
        for name in nets:
            for x0, y0, x1, y1 in pieces[name]:
                for window in draw:
                    if x0 <= window[3] and x1 >= window[1] and y0 <= window[4] and y1 >= window[2]:
                        touched.setdefault(name, set()).add(window)
        print(f"{drc_dir}: {len(draw)} windows; {len(touched)} of {len(nets)} nets touch one")
        for name in nets:
            if name in touched:
                boxes = ", ".join(f"{w[0]} ({w[1]:.1f} {w[2]:.1f} {w[3]:.1f} {w[4]:.1f})"
                                  for w in sorted(touched[name]))
                print(f"  {name}: {boxes}")
        covered |= set(touched)
    print(f"drc_window_cover: {len(covered)} of {len(nets)} nets have wiring in a drawn window; "
          f"not in any: {' '.join(n for n in nets if n not in covered) or 'none'}")


if __name__ == "__main__":
    main()
