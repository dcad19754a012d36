#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow"))
from layout_common import merge_straps

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_CELL = re.compile(r"^(BUF|ICG)")
EXEMPT = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail_run(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail_run(f"setting {name} is not in the environment")
    return value


def read_lef(paths):
    layers = {}
    vias = {}
    masters = {}
    for path in paths:
        section = None
        name = None
        pin = None
        use = None
        via_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if section is None:
                    if key == "LAYER" and len(words) > 1:
                        section, name = "layer", words[1]
                        layers[name] = {}
                    elif key == "VIA" and len(words) > 1:
                        section, name = "via", words[1]
                        vias[name] = {}
                    elif key == "MACRO":
                        section, name = "macro", words[1]
                        masters[name] = {"size": None, "class": "", "signal_pins": 0, "clock_pins": set()}
                    elif key in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                        section, name = "skip", words[1]
                    elif key in ("PROPERTYDEFINITIONS", "UNITS"):
                        section, name = "skip", key
                    continue
                if key == "END" and len(words) > 1 and words[1] == name and pin is None:
                    section = None
                    name = None
                    continue
                if section == "layer":
                    if key in ("WIDTH", "DIRECTION") and key not in layers[name]:
                        layers[name][key] = words[1]
                elif section == "via":
                    if key == "LAYER":
                        via_layer = words[1]
                    elif key == "RECT" and via_layer:
                        vias[name].setdefault(via_layer, []).append(tuple(float(v) for v in words[1:5]))
                elif section == "macro":
                    master = masters[name]
                    if key == "CLASS" and pin is None and not master["class"]:
                        master["class"] = " ".join(words[1:])
                    elif key == "SIZE":
                        master["size"] = (float(words[1]), float(words[3]))
                    elif key == "PIN":
                        pin, use = words[1], "SIGNAL"
                    elif key == "USE" and pin:
                        use = words[1]
                    elif key == "END" and pin and len(words) > 1 and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            master["signal_pins"] += 1
                        if use == "CLOCK":
                            master["clock_pins"].add(pin)
                        pin = None
    return layers, vias, masters


def def_statements(path, section):
    """Yields the statements of one DEF section, each as a list of words."""
    inside = False
    words = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            words.extend(stripped.replace("(", " ( ").replace(")", " ) ").split())
            if stripped.endswith(";"):
                if words and words[-1] == ";":
                    words.pop()
                yield words
                words = []
    if not inside:
        fail_run(f"{path} has no {section} section")


def def_units(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    fail_run(f"{path} gives no database units")


def def_vias(path, units):
    """Vias that the DEF itself defines, as rectangles per layer in microns."""
    vias = {}
    for words in def_statements(path, "VIAS"):
        name = words[1]
        shapes = {}
        i = 2
        while i < len(words):
            if words[i] == "RECT":
                layer = words[i + 1]
                values = [w for w in words[i + 2:i + 10] if w not in ("(", ")")][:4]
                shapes.setdefault(layer, []).append(tuple(int(v) / units for v in values))
                i += 2
            elif words[i] == "+" and words[i + 1] == "VIARULE":
                params = " ".join(words[i:])
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", params)
                cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", params)
                spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", params)
                enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", params)
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", params)
                origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", params)
                offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", params)
                if not (layers and cut and enclosure):
                    fail_run(f"via {name} in the DEF is not understood")
                rows, columns = (int(v) for v in rowcol.groups()) if rowcol else (1, 1)
                space_x, space_y = (int(v) for v in spacing.groups()) if spacing else (0, 0)
                width = columns * int(cut.group(1)) + (columns - 1) * space_x
                height = rows * int(cut.group(2)) + (rows - 1) * space_y
                bottom_x, bottom_y, top_x, top_y = (int(v) for v in enclosure.groups())
                origin_x, origin_y = (int(v) for v in origin.groups()) if origin else (0, 0)
                shift = [int(v) for v in offset.groups()] if offset else [0, 0, 0, 0]
                for layer, enclosure_x, enclosure_y, (shift_x, shift_y) in (
                        (layers.group(1), bottom_x, bottom_y, shift[:2]), (layers.group(3), top_x, top_y, shift[2:])):
                    half_x, half_y = width / 2 + enclosure_x, height / 2 + enclosure_y
                    x, y = origin_x + shift_x, origin_y + shift_y
                    shapes[layer] = [((x - half_x) / units, (y - half_y) / units,
                                      (x + half_x) / units, (y + half_y) / units)]
                break
            else:
                i += 1
        vias[name] = shapes
    return vias


def parse_routing(words, units, widths):
    """Wire rectangles and via places of one net's routing, in microns.

    Returns wires as (layer, x1, y1, x2, y2) and vias as (name, x, y).
    """
    wires = []
    vias = []
    i = 0
    while i < len(words) and not (words[i] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
        i += 1
    layer = None
    width = 0.0
    last = None
    while i < len(words):
        word = words[i]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[i + 1]
            width = widths[layer] if layer in widths else 0.0
            last = None
            i += 2
            if i < len(words) and words[i].isdigit():
                width = int(words[i]) / units
                i += 1
            continue
        if word == "+":
            break
        if word == "(":
            values = []
            i += 1
            while words[i] != ")":
                values.append(words[i])
                i += 1
            i += 1
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            extension = width / 2
            if len(values) > 2:
                extension = int(values[2]) / units
            if last is not None:
                x1, x2 = sorted((last[0], x))
                y1, y2 = sorted((last[1], y))
                if y1 == y2:
                    wires.append((layer, x1 - extension, y1 - width / 2, x2 + extension, y1 + width / 2))
                else:
                    wires.append((layer, x1 - width / 2, y1 - extension, x1 + width / 2, y2 + extension))
            last = (x, y)
            continue
        if word == "RECT":
            values = [int(v) / units for v in words[i + 2:i + 7] if v not in ("(", ")")][:4]
            wires.append((layer, last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
            i += 7
            continue
        if word == "MASK":
            i += 2
            continue
        if word == "VIRTUAL":
            i += 1
            continue
        if last is not None:
            vias.append((word, last[0], last[1]))
            i += 1
            continue
        i += 1
    return wires, vias


METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def turned(rect, orientation, x, y):
    turn = ORIENTATIONS[orientation]
    corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


def strap_layers():
    """Layers above the top signal layer and below the supply layers: supply straps only."""
    top_signal = setting("SIGNAL_LAYERS").split("-")[-1]
    supply = setting("SUPPLY_LAYERS").split()
    for name in [top_signal] + supply:
        if name not in METALS:
            fail_run(f"{name} is not a metal layer")
    return METALS[METALS.index(top_signal) + 1:min(METALS.index(name) for name in supply)]


def special_shapes(path, units, vias):
    """Metal of the special nets as (net, supply, kind, layer, x1, y1, x2, y2) in microns.

    Special wires end flush at their points unless a point gives an extension.
    """
    shapes = []
    for words in def_statements(path, "SPECIALNETS"):
        name = words[1]
        supply = any(words[k] == "USE" and words[k + 1] in ("POWER", "GROUND") for k in range(len(words) - 1))
        layer = None
        width = 0.0
        last = None
        i = 2
        while i < len(words):
            word = words[i]
            if word == "+":
                key = words[i + 1]
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    i += 3 if key == "SHIELD" else 2
                    layer, width, last = words[i], int(words[i + 1]) / units, None
                    i += 2
                elif key in ("SHAPE", "STYLE", "MASK") and layer:
                    i += 3
                elif key == "RECT":
                    values = [int(v) / units for v in words[i + 3:i + 11] if v not in ("(", ")")]
                    shapes.append((name, supply, "special wire", words[i + 2], min(values[0], values[2]),
                                   min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3])))
                    layer = None
                    i += 11
                elif key in ("POLYGON", "VIA"):
                    fail_run(f"special net {name} has a {key} shape, which the report does not read")
                else:
                    layer = None
                    i += 2
                continue
            if layer is None:
                i += 1
                continue
            if word == "NEW":
                layer, width, last = words[i + 1], int(words[i + 2]) / units, None
                i += 3
                continue
            if word == "(":
                values = []
                i += 1
                while words[i] != ")":
                    values.append(words[i])
                    i += 1
                i += 1
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                extension = int(values[2]) / units if len(values) > 2 else 0.0
                if last is not None and (x, y) != last[:2]:
                    (low_x, low_y, low_ext), (high_x, high_y, high_ext) = sorted([last, (x, y, extension)])
                    if low_y == high_y:
                        box = (low_x - low_ext, low_y - width / 2, high_x + high_ext, low_y + width / 2)
                    elif low_x == high_x:
                        box = (low_x - width / 2, low_y - low_ext, low_x + width / 2, high_y + high_ext)
                    else:
                        fail_run(f"special net {name} has a diagonal wire on {layer}")
                    shapes.append((name, supply, "special wire", layer, *box))
                last = (x, y, extension)
                continue
            if word == "MASK":
                i += 2
                continue
            if last is None or word not in vias:
                fail_run(f"special net {name}: {word} is not understood")
            orientation = "N"
            if i + 1 < len(words) and words[i + 1] in ORIENTATIONS:
                orientation = words[i + 1]
                i += 1
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if i + 1 < len(words) and words[i + 1] == "DO":
                columns, rows = int(words[i + 2]), int(words[i + 4])
                step_x, step_y = int(words[i + 6]) / units, int(words[i + 7]) / units
                i += 7
            for column in range(columns):
                for row in range(rows):
                    for via_layer, rects in vias[word].items():
                        for rect in rects:
                            box = turned(rect, orientation, last[0] + column * step_x, last[1] + row * step_y)
                            shapes.append((name, supply, "special via", via_layer, *box))
            i += 1
    return shapes


def pin_shapes(path, units):
    """Metal of the block's pins as (pin, layer, x1, y1, x2, y2) in microns."""
    shapes = []
    for words in def_statements(path, "PINS"):
        name = words[1]
        pending = []
        i = 2
        while i < len(words):
            if words[i] != "+":
                i += 1
                continue
            key = words[i + 1]
            if key == "LAYER":
                at = words.index("(", i)
                values = [int(words[at + k]) / units for k in (1, 2, 5, 6)]
                pending.append((words[i + 2], values))
                i = at + 8
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[i + 3]) / units, int(words[i + 4]) / units
                orientation = words[i + 6]
                if orientation not in ORIENTATIONS:
                    fail_run(f"pin {name} has the orientation {orientation}")
                for layer, rect in pending:
                    shapes.append((name, layer, *turned(rect, orientation, x, y)))
                pending = []
                i += 7
            elif key in ("POLYGON", "VIA"):
                fail_run(f"pin {name} has a {key} shape, which the report does not read")
            else:
                i += 2
    return shapes


def on_strap(box, straps):
    return any(s[0] <= box[0] + 1e-6 and s[1] <= box[1] + 1e-6 and box[2] <= s[2] + 1e-6 and box[3] <= s[3] + 1e-6
               for s in straps)


def block_shapes(path, units, vias, net_wires, layers):
    """Metal of the nets, special nets and pins on the given layers as (owner, kind, layer, x1, y1, x2, y2),
    and the names of the supply nets."""
    layer_vias = {name: [(layer, rect) for layer, rects in metal.items() if layer in layers for rect in rects]
                  for name, metal in vias.items()}
    shapes = []
    for name, (wires, via_places) in net_wires.items():
        shapes += [(name, "wire", *wire) for wire in wires if wire[0] in layers]
        for via_name, x, y in via_places:
            if via_name not in vias:
                fail_run(f"net {name} uses the unknown via {via_name}")
            for layer, rect in layer_vias[via_name]:
                shapes.append((name, "via", layer, x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
    supply_nets = set()
    for net, supply, kind, *shape in special_shapes(path, units, vias):
        if supply:
            supply_nets.add(net)
        if shape[0] in layers:
            shapes.append((net, kind, *shape))
    shapes += [(pin, "pin", *shape) for pin, *shape in pin_shapes(path, units) if shape[0] in layers]
    return shapes, supply_nets


def strap_check(shapes, supply_nets, layers):
    """Straps per supply net and layer, and the shapes on the strap layers that are neither straps nor
    via pads that lie on a strap of their own net."""
    straps = defaultdict(list)
    for name, kind, layer, *box in shapes:
        if layer in layers and kind == "special wire" and name in supply_nets:
            straps[(name, layer)].append(box)
    straps = {key: merge_straps(rects) for key, rects in straps.items()}
    checked = defaultdict(int)
    faults = {layer: [] for layer in layers}
    signal_wire = defaultdict(float)
    for name, kind, layer, x1, y1, x2, y2 in shapes:
        if layer not in faults:
            continue
        checked[layer] += 1
        if name in supply_nets and kind == "special wire":
            continue
        if name in supply_nets and kind == "special via" and on_strap((x1, y1, x2, y2), straps.get((name, layer), [])):
            continue
        if kind == "wire":
            signal_wire[layer] += abs((x2 - x1) - (y2 - y1))
        faults[layer].append((kind, f"{name} {kind} {layer} ({x1:.3f} {y1:.3f}) ({x2:.3f} {y2:.3f})"))
    return straps, checked, faults, signal_wire


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pin-access-um", type=float, default=1.0)
    parser.add_argument("--examples", type=int, default=5)
    args = parser.parse_args()

    lefs = [setting("TECH_LEF")] + setting("CELL_LEFS").split() + setting("MACRO_LEFS").split()
    for path in lefs + [args.def_path]:
        if not os.path.exists(path):
            fail_run(f"{path} does not exist")
    layers, lef_vias, masters = read_lef(lefs)
    units = def_units(args.def_path)
    widths = {name: float(layer["WIDTH"]) for name, layer in layers.items() if "WIDTH" in layer}
    vias = {name: shapes for name, shapes in lef_vias.items()}
    vias.update(def_vias(args.def_path, units))
    min_pins = int(setting("PAD_MIN_PINS"))
    pad_sites = int(setting("PAD_SITES"))
    trunk_layers = setting("CLOCK_TRUNK_LAYERS").split("-")
    level = {name: index for index, name in enumerate(METALS)}
    allowed_trunk = {name for name in level if level[trunk_layers[0]] <= level[name] <= level[trunk_layers[1]]}

    reserved = []
    reserved_path = os.path.join(setting("RULES_DIR"), "reserved.tcl")
    if not os.path.exists(reserved_path):
        fail_run(f"{reserved_path} does not exist")
    for line in open(reserved_path):
        match = re.match(r"lappend reserved_tracks \[list (\S+) ([xy]) (\S+) (\S+)\]", line.strip())
        if match:
            reserved.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))
        elif line.strip() and not line.startswith("#") and not line.startswith("set reserved_tracks"):
            fail_run(f"{reserved_path}: line not understood: {line.strip()}")
    if sorted(layer for layer, *_ in reserved) != sorted(setting("RESERVED_LAYERS").split()):
        fail_run("the reserved tracks of the rules do not cover RESERVED_LAYERS")

    # components
    site_width = None
    rows = defaultdict(list)
    macros = []
    instances = {}
    for words in def_statements(args.def_path, "COMPONENTS"):
        name, master_name = words[1], words[2]
        if master_name not in masters:
            fail_run(f"instance {name} has the unknown master {master_name}")
        master = masters[master_name]
        if "PLACED" in words or "FIXED" in words:
            at = words.index("(")
            x, y = int(words[at + 1]) / units, int(words[at + 2]) / units
            orientation = words[at + 4]
        else:
            fail_run(f"instance {name} is not placed")
        width, height = master["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        instances[name] = (master_name, box)
        if master["class"].startswith("BLOCK"):
            macros.append(box)
        else:
            rows[round(y, 3)].append((box[0], box[2], name, master_name))
    for line in open(args.def_path):
        match = re.match(r"ROW \S+ \S+ \S+ \S+ \S+ DO \d+ BY \d+ STEP (\d+) ", line)
        if match:
            site_width = int(match.group(1)) / units
            break
    if site_width is None:
        fail_run("the DEF has no rows")

    # padding
    padding_faults = []
    padded_count = 0
    for row_y, cells in rows.items():
        occupied = []
        for left, right, name, master_name in cells:
            if not EXEMPT.match(master_name):
                occupied.append((left, right, name, master_name))
        row_height = instances[cells[0][2]][1][3] - row_y
        for box in macros:
            if box[1] < row_y + row_height - 1e-6 and box[3] > row_y + 1e-6:
                occupied.append((box[0], box[2], "macro", "macro"))
        occupied.sort()
        for index, (left, right, name, master_name) in enumerate(occupied):
            if master_name == "macro" or masters[master_name]["signal_pins"] < min_pins:
                continue
            padded_count += 1
            need = pad_sites * site_width - 1e-6
            left_gap = left - occupied[index - 1][1] if index > 0 else None
            right_gap = occupied[index + 1][0] - right if index + 1 < len(occupied) else None
            for side, gap in (("left", left_gap), ("right", right_gap)):
                if gap is not None and gap < need:
                    neighbour = occupied[index - 1 if side == "left" else index + 1][2]
                    padding_faults.append(f"{name} ({master_name}) {side} gap {gap:.3f} um to {neighbour}")

    # nets
    reserved_faults = []
    trunk_faults = []
    net_wires = {}
    net_pins = {}
    driver_of = {}
    clock_ports = setting("CLOCK_PORTS").split()
    port_nets = {}
    for words in def_statements(args.def_path, "NETS"):
        name = words[1]
        pins = []
        i = 2
        while i < len(words) and words[i] == "(":
            pins.append((words[i + 1], words[i + 2]))
            i += 4
        net_pins[name] = pins
        for instance, pin in pins:
            if instance == "PIN" and pin in clock_ports:
                port_nets[pin] = name
        wires, via_places = parse_routing(words[i:], units, widths)
        net_wires[name] = (wires, via_places)

    # shapes on the reserved and strap layers
    straps_only = strap_layers()
    watched = {layer for layer, *_ in reserved} | set(straps_only)
    shapes, supply_nets = block_shapes(args.def_path, units, vias, net_wires, watched)

    # reserved tracks
    # A shape is on a reserved track when it overlaps the band of a minimum-width wire centred on
    # the track. Edges that only touch the band pass, and no spacing is added.
    reserved_checked = 0
    for name, kind, layer, x1, y1, x2, y2 in shapes:
        for reserved_layer, axis, first, pitch in reserved:
            if layer != reserved_layer:
                continue
            reserved_checked += 1
            half = widths[layer] / 2
            low, high = (x1, x2) if axis == "x" else (y1, y2)
            n = round(((low + high) / 2 - first) / pitch)
            for k in (n - 1, n, n + 1):
                track = first + k * pitch
                if low < track + half - 1e-6 and high > track - half + 1e-6:
                    reserved_faults.append((f"{layer} {kind}", f"{name} {kind} {layer} ({x1:.3f} {y1:.3f}) "
                                            f"({x2:.3f} {y2:.3f}) on the track at {axis} = {track:.3f}"))

    # strap layers
    straps, strap_checked, strap_faults, strap_wire = strap_check(shapes, supply_nets, straps_only)

    # clock network from the ports through buffers and clock gates
    pin_nets = defaultdict(dict)
    for name, pins in net_pins.items():
        for instance, pin in pins:
            pin_nets[instance][pin] = name
    trunk_nets = []
    leaf_count = 0
    pending = list(port_nets.values())
    seen = set(pending)
    if len(port_nets) != len(clock_ports):
        fail_run(f"clock ports {' '.join(sorted(set(clock_ports) - set(port_nets)))} have no net")
    while pending:
        net = pending.pop()
        sinks = 0
        for instance, pin in net_pins[net]:
            if instance == "PIN":
                continue
            master_name = instances[instance][0]
            master = masters[master_name]
            if master["class"].startswith("BLOCK") or SEQUENTIAL.match(master_name):
                sinks += 1
                continue
            if CLOCK_CELL.match(master_name) and pin in ("A", "CLK"):
                output = "Y" if master_name.startswith("BUF") else "GCLK"
                child = pin_nets[instance].get(output)
                if child and child not in seen:
                    seen.add(child)
                    pending.append(child)
        if sinks:
            leaf_count += 1
        else:
            trunk_nets.append(net)

    # trunk wire outside its layers, apart from vias and short ways into pins
    for net in trunk_nets:
        boxes = []
        for instance, pin in net_pins[net]:
            if instance != "PIN":
                box = instances[instance][1]
                margin = args.pin_access_um
                boxes.append((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
        wires, _ = net_wires[net]
        for layer, x1, y1, x2, y2 in wires:
            if layer in allowed_trunk:
                continue
            pin_access = level[layer] < level[trunk_layers[0]] and any(
                x1 >= b[0] and y1 >= b[1] and x2 <= b[2] and y2 <= b[3] for b in boxes)
            if not pin_access:
                trunk_faults.append(f"{net} {layer} ({x1:.3f} {y1:.3f}) ({x2:.3f} {y2:.3f})")

    routed = sum(1 for wires, _ in net_wires.values() if wires)
    if routed == 0:
        fail_run(f"{args.def_path} holds no routed wire")
    print(f"rules report of {args.def_path}")
    print(f"{'rule':<14} {'checked':>10} {'violations':>10}")
    print(f"{'padding':<14} {padded_count:>10} {len(padding_faults):>10}")
    print(f"{'reserved':<14} {reserved_checked:>10} {len(reserved_faults):>10}")
    for layer in straps_only:
        print(f"{layer + ' straps':<14} {strap_checked[layer]:>10} {len(strap_faults[layer]):>10}")
    print(f"{'clock trunk':<14} {len(trunk_nets):>10} {len(trunk_faults):>10}")
    print(f"clock nets: {len(trunk_nets)} trunk, {leaf_count} leaf; trunk layers {' '.join(sorted(allowed_trunk))}")
    for layer in straps_only:
        count = sum(len(rects) for (name, strap_layer), rects in straps.items() if strap_layer == layer)
        print(f"{layer}: {count} straps of {' '.join(sorted(supply_nets))}, "
              f"{strap_wire[layer] / 1000:.3f} mm of signal and clock wire")
    checks = [("padding", [("", fault) for fault in padding_faults]), ("reserved", reserved_faults)]
    checks += [(f"{layer} straps", strap_faults[layer]) for layer in straps_only]
    checks.append(("clock trunk", [("", fault) for fault in trunk_faults]))
    failed = False
    for label, faults in checks:
        if faults:
            failed = True
            kinds = defaultdict(int)
            for kind, _ in faults:
                kinds[kind] += 1
            detail = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()) if kind)
            print(f"FAIL: {label}: {len(faults)} violations" + (f" ({detail})" if detail else ""))
            for _, fault in faults[:args.examples]:
                print(f"  {fault}")
    if failed:
        sys.exit(1)
    print("rules report: PASS")


if __name__ == "__main__":
    main()
