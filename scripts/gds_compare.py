#!/usr/bin/env python3
"""Compares the geometry of two GDS files, shape by shape in every cell, and ignores their
timestamps. Exit 0 when they hold the same geometry, 1 when they differ or cannot be read."""
import sys
import time

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("usage: gds_compare.py FIRST.gds SECOND.gds", file=sys.stderr)
        return 2
    started = time.time()
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL: gds_compare: {path}: {error}")
            return 1
        layouts.append(layout)
    flags = (db.LayoutDiff.SmartCellMapping | db.LayoutDiff.BoxesAsPolygons
             | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.Silent)
    same = db.LayoutDiff().compare(layouts[0], layouts[1], flags)
    cells = " and ".join(str(layout.cells()) for layout in layouts)
    seconds = time.time() - started
    if not same:
        print(f"FAIL: gds_compare: {sys.argv[1]} and {sys.argv[2]} differ ({cells} cells, {seconds:.1f} s)")
        return 1
    print(f"gds_compare: {sys.argv[1]} and {sys.argv[2]} hold the same geometry ({cells} cells, {seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
