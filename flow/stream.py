import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
top_index = layout.cell(top).cell_index()

# cells of the DEF are LEF outlines; the kit's streams bring their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1

# block pins are also drawn as metal, since the rule deck reads datatype 0 only
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype == 251 and 19 <= info.layer <= 90:
        drawn = merged.layer(info.layer, 0)
        for shape in merged_top.shapes(index).each():
            merged_top.shapes(drawn).insert(shape)
            copied += 1
print(f"stream: {copied} pin shapes copied to drawn metal")

# no write time in the library and structure records, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out, options)
print(f"stream: wrote {out}")
sys.exit(1 if errors else 0)
