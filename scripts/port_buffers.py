#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tomllib
from collections import Counter

BUFFER = re.compile(r"^BUFx")
TIE = re.compile(r"^TIE(LO|HI)x")
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


def fail_run(message):
    print(f"FAIL: port buffers: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_cell_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        try:
            lef = open(path)
        except OSError as error:
            fail_run(f"cell LEF not readable: {error}")
        with lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer and pin not in masters[name]["pins"]:
                    x_low, y_low, x_high, y_high = (float(value) for value in words[1:5])
                    masters[name]["pins"][pin] = ((x_low + x_high) / 2, (y_low + y_high) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                        layer = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        fail_run(f"no {section} section in the DEF")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail_run(f"DEF not readable: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail_run("no UNITS line in the DEF")
    dbu = int(units.group(1))

    ports = {}
    for item in statements(text, "PINS"):
        words = item.split()
        if words[0] != "-":
            fail_run(f"pin statement not understood: {item[:80]}")
        name = unescape(words[1])
        port = {"net": None, "direction": None, "use": "SIGNAL", "rect": None, "place": None}
        for index, word in enumerate(words):
            if word == "NET":
                port["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                port["direction"] = words[index + 1]
            elif word == "USE":
                port["use"] = words[index + 1]
            elif word == "LAYER" and port["rect"] is None:
                numbers = [int(value) for value in words[index + 2:index + 10] if value.lstrip("-").isdigit()]
                port["rect"] = numbers[:4]
            elif word in ("PLACED", "FIXED") and port["place"] is None:
                port["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if port["use"] in ("POWER", "GROUND"):
            continue
        if None in (port["net"], port["direction"], port["rect"], port["place"]) or len(port["rect"]) != 4:
            fail_run(f"pin {name} not understood: {item[:120]}")
        ports[name] = port

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        if words[0] != "-" or len(words) < 3:
            fail_run(f"component statement not understood: {item[:80]}")
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if not placed or placed.group(4) not in ORIENTATIONS:
            fail_run(f"component {words[1]} has no placement")
        components[unescape(words[1])] = {
            "master": words[2], "status": placed.group(1),
            "place": (int(placed.group(2)), int(placed.group(3)), placed.group(4))}

    nets = {}
    for item in statements(text, "NETS"):
        words = item.split()
        if words[0] != "-":
            fail_run(f"net statement not understood: {item[:80]}")
        name = unescape(words[1])
        head = item.split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wire = 0
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", item)[1:]:
            points = []
            for x_text, y_text in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment):
                x = points[-1][0] if x_text == "*" else int(x_text)
                y = points[-1][1] if y_text == "*" else int(y_text)
                points.append((x, y))
            for (x_from, y_from), (x_to, y_to) in zip(points, points[1:]):
                wire += abs(x_to - x_from) + abs(y_to - y_from)
        nets[name] = {"connections": [(unescape(inst), pin) for inst, pin in connections], "wire": wire}
    return dbu, ports, components, nets


def port_point(port):
    x, y, orientation = port["place"]
    x_low, y_low, x_high, y_high = port["rect"]
    center_x, center_y = (x_low + x_high) / 2, (y_low + y_high) / 2
    if orientation in ("S", "FS"):
        center_y = -center_y
    if orientation in ("S", "FN"):
        center_x = -center_x
    if orientation not in ("N", "S", "FN", "FS"):
        fail_run(f"pin orientation {orientation} not handled")
    return x + center_x, y + center_y


def cell_pin_point(component, master, pin, dbu):
    if master is None or master["size"] is None or pin not in master["pins"]:
        fail_run(f"no LEF geometry for {component['master']} pin {pin}")
    width, height = master["size"]
    pin_x, pin_y = master["pins"][pin]
    x, y, orientation = component["place"]
    if orientation in ("S", "FN"):
        pin_x = width - pin_x
    if orientation in ("S", "FS"):
        pin_y = height - pin_y
    if orientation not in ("N", "S", "FN", "FS"):
        fail_run(f"cell orientation {orientation} not handled")
    return x + pin_x * dbu, y + pin_y * dbu


def allowed(config_path):
    try:
        config = tomllib.load(open(config_path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail_run(f"sign-off configuration not readable: {error}")
    names = {"unread_input": set(), "constant_output": set()}
    for entry in config.get("allow", []):
        if entry.get("what") in names:
            names[entry["what"]].update(entry.get("names", []))
    if not names["unread_input"] or not names["constant_output"]:
        fail_run(f"no unread inputs or constant outputs listed in {config_path}")
    return names


def listed(name, names):
    return name in names or name.split("[")[0] in names


def tie_driver(nets, pin_nets, components, component_name):
    # the one tie cell on the input net of a constant output's buffer
    net = nets.get(pin_nets.get((component_name, "A")))
    if net is None:
        return None
    ties = [(inst, pin) for inst, pin in net["connections"]
            if inst in components and TIE.match(components[inst]["master"])]
    return ties[0] if len(ties) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limit-um", type=float, default=5.0)
    arguments = parser.parse_args()

    clock_ports = os.environ.get("CLOCK_PORTS", "").split()
    lef_paths = os.environ.get("CELL_LEFS", "").split()
    if not clock_ports or not lef_paths:
        fail_run("settings CLOCK_PORTS and CELL_LEFS are not in the environment")
    masters = read_cell_lefs(lef_paths)
    names = allowed(arguments.config)
    dbu, ports, components, nets = read_def(arguments.def_file)
    pin_nets = {connection: net_name for net_name, net in nets.items() for connection in net["connections"]}

    faults = []
    sizes = Counter()
    distances = []
    counts = Counter()
    for name, port in sorted(ports.items()):
        if name in clock_ports:
            counts["clock"] += 1
            continue
        net = nets.get(port["net"])
        if net is None:
            faults.append(f"{name}: net {port['net']} not in the DEF")
            continue
        cell_pins = [(inst, pin) for inst, pin in net["connections"] if inst != "PIN"]
        if port["direction"] == "INPUT" and listed(name, names["unread_input"]):
            counts["unread"] += 1
            if cell_pins:
                faults.append(f"{name}: listed as unread, but drives {len(cell_pins)} cell pins")
            continue
        if port["direction"] == "INPUT" and not cell_pins:
            faults.append(f"{name}: drives no cell pin and is not listed as unread")
            continue
        if len(cell_pins) != 1:
            faults.append(f"{name}: {len(cell_pins)} cell pins on the port net, one expected")
            continue
        inst, pin = cell_pins[0]
        component = components.get(inst)
        if component is None:
            faults.append(f"{name}: cell {inst} not in the DEF")
            continue
        constant = port["direction"] == "OUTPUT" and listed(name, names["constant_output"])
        if constant:
            kind = None
            if TIE.match(component["master"]):
                kind = "tie"
            elif BUFFER.match(component["master"]) and pin == "Y":
                tie = tie_driver(nets, pin_nets, components, inst)
                if tie:
                    kind = "constant"
                    tie_x, tie_y = cell_pin_point(components[tie[0]], masters.get(components[tie[0]]["master"]),
                                                  tie[1], dbu)
                    buffer_x, buffer_y = cell_pin_point(component, masters.get(component["master"]), "A", dbu)
                    tie_reach = (abs(tie_x - buffer_x) + abs(tie_y - buffer_y)) / dbu
                    if tie_reach > arguments.limit_um:
                        faults.append(f"{name}: tie cell {tie[0]} lies {tie_reach:.2f} um from the buffer {inst}")
        elif port["direction"] == "INPUT":
            kind = "input" if BUFFER.match(component["master"]) and pin == "A" else None
        else:
            kind = "output" if BUFFER.match(component["master"]) and pin == "Y" else None
        if kind is None:
            faults.append(f"{name}: its cell is {inst} ({component['master']} pin {pin}), not its buffer")
            continue
        port_x, port_y = port_point(port)
        pin_x, pin_y = cell_pin_point(component, masters.get(component["master"]), pin, dbu)
        reach = (abs(pin_x - port_x) + abs(pin_y - port_y)) / dbu
        wire = net["wire"] / dbu
        distance = max(reach, wire)
        counts[kind] += 1
        sizes[f"{kind} {component['master']}"] += 1
        distances.append((distance, name, reach, wire))
        if distance > arguments.limit_um:
            faults.append(f"{name}: {inst} ({component['master']}) lies {reach:.2f} um from the pin "
                          f"with {wire:.2f} um of wire, over {arguments.limit_um:.1f} um")

    print(f"port buffers: {len(ports)} signal pins, {counts['input']} input buffers, {counts['output']} output "
          f"buffers, {counts['constant']} constant outputs on buffers and {counts['tie']} on tie cells, "
          f"{counts['unread']} unread inputs, {counts['clock']} clock ports")
    for size, count in sorted(sizes.items()):
        print(f"size: {size} {count}")
    for distance, name, reach, wire in sorted(distances, reverse=True)[:5]:
        print(f"farthest: {name} {distance:.2f} um ({reach:.2f} um pin to pin, {wire:.2f} um of wire)")
    for fault in faults:
        print(f"FAIL: port buffer: {fault}")
    if faults or not distances:
        print(f"port buffers: FAIL ({len(faults)} faults)")
        return 1
    print(f"port buffers: PASS, largest distance {distances and max(distances)[0]:.2f} um "
          f"(limit {arguments.limit_um:.1f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
