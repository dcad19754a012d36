#!/usr/bin/env python3
"""Compares two GDS files of the block layer by layer and lists the layers that changed.

Cell definitions are compared shape by shape, the top cell's instances by cell and placement,
and the top cell's own shapes layer by layer. A layer changed where its top-level shapes differ,
where a cell that draws on it is placed differently, or where such a cell's own drawing differs.
Exit 1 when a layer outside the allowed ones changed, or a file cannot be read.
"""
import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def fail(message):
    print(f"FAIL: gds_layers: {message}")
    sys.exit(1)


def layer_names(properties):
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", open(properties).read()):
        names[(int(match.group(1)), int(match.group(2)))] = f"{match.group(3)} {match.group(4)}"
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def shapes_by_layer(layout, cell):
    """Multiset of the shapes of one cell (not its children), by (layer, datatype)."""
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = Counter()
        for shape in cell.shapes(index).each():
            if shape.is_text():
                shapes[("text", shape.text_string, str(shape.text_trans))] += 1
            else:
                shapes[("polygon", str(shape.polygon))] += 1
        if shapes:
            result[(info.layer, info.datatype)] = shapes
    return result


def layers_drawn(layout, cell, memo):
    """Layers that a cell draws on, with its children."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    drawn = set(shapes_by_layer(layout, cell))
    for child in cell.each_child_cell():
        drawn |= layers_drawn(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = drawn
    return drawn


def instances(layout, top):
    placed = Counter()
    for instance in top.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.na, instance.nb,
               str(instance.a), str(instance.b))
        placed[key] += 1
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--properties", required=True, help="KLayout layer properties, for layer names")
    parser.add_argument("--allowed", nargs="+", required=True, help="names of layers that may change, such as M1 V1")
    arguments = parser.parse_args()

    names = layer_names(arguments.properties)
    before, after = read(arguments.before), read(arguments.after)
    top_before, top_after = before.top_cell(), after.top_cell()
    changed = {}

    # cell definitions
    cells_before = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != top_before.cell_index()}
    cells_after = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != top_after.cell_index()}
    memo_before, memo_after = {}, {}
    for name in sorted(set(cells_before) | set(cells_after)):
        if name not in cells_before or name not in cells_after:
            continue
        own_before = shapes_by_layer(before, cells_before[name])
        own_after = shapes_by_layer(after, cells_after[name])
        for layer in set(own_before) | set(own_after):
            if own_before.get(layer) != own_after.get(layer):
                changed.setdefault(layer, set()).add(f"cell {name}")

    # placed cells
    placed_before, placed_after = instances(before, top_before), instances(after, top_after)
    moved = (placed_before - placed_after) + (placed_after - placed_before)
    for key in moved:
        name = key[0]
        if name in cells_before:
            drawn = layers_drawn(before, cells_before[name], memo_before)
        else:
            drawn = layers_drawn(after, cells_after[name], memo_after)
        for layer in drawn:
            changed.setdefault(layer, set()).add(f"placement of {name}")

    # top-level shapes
    own_before, own_after = shapes_by_layer(before, top_before), shapes_by_layer(after, top_after)
    for layer in set(own_before) | set(own_after):
        a, b = own_before.get(layer, Counter()), own_after.get(layer, Counter())
        if a != b:
            changed.setdefault(layer, set()).add(f"{sum((a - b).values())} shapes removed, {sum((b - a).values())} added")

    every = set(own_before) | set(own_after)
    for memo, layout, cells in ((memo_before, before, cells_before), (memo_after, after, cells_after)):
        for cell in cells.values():
            every |= layers_drawn(layout, cell, memo)
    allowed = set(arguments.allowed)
    bad = []
    print(f"{'layer':>9}  {'name':<16} change")
    for layer in sorted(every):
        name = names.get(layer, "?")
        if layer in changed:
            reasons = "; ".join(sorted(changed[layer]))
            print(f"{layer[0]:>5}/{layer[1]:<3}  {name:<16} changed: {reasons[:120]}")
            if name.split()[0] not in allowed:
                bad.append(f"{layer[0]}/{layer[1]} {name}")
        else:
            print(f"{layer[0]:>5}/{layer[1]:<3}  {name:<16} equal")
    print(f"gds_layers: {len(moved)} placed cells differ, {len(changed)} of {len(every)} layers changed")
    if bad:
        fail(f"layers outside {' '.join(arguments.allowed)} changed: {', '.join(bad)}")
    print(f"gds_layers: only layers of {' '.join(arguments.allowed)} changed; every other layer is equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
