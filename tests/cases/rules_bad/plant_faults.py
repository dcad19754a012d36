#!/usr/bin/env python3

import argparse
import os
import re
import sys

KINDS = ["padding", "reserved", "trunk", "m7_wire", "strap_tracks"]


def fail(message):
    print(f"plant_faults: {message}", file=sys.stderr)
    sys.exit(1)


def statements(lines, section):
    start_line = next((i for i, l in enumerate(lines) if l.startswith(section + " ")), None)
    if start_line is None:
        fail(f"the DEF has no {section} section")
    found = {}
    start = None
    for i in range(start_line + 1, len(lines)):
        stripped = lines[i].strip()
        if stripped.startswith("END " + section):
            break
        if stripped.startswith("- "):
            start = i
        if start is not None and stripped.endswith(";"):
            found[lines[start].split()[1]] = (start, i)
            start = None
    return found


def add_wire(lines, nets, net_name, wire):
    start, end = nets[net_name]
    if "ROUTED" not in " ".join(lines[start:end + 1]):
        fail(f"net {net_name} has no routing")
    lines[end] = lines[end].rstrip()[:-1].rstrip() + f"\n      NEW {wire} ;"


def plant_padding(lines, units):
    # a scan flop moved to abut the right edge of another
    widths = {}
    master = None
    for path in os.environ.get("CELL_LEFS", "").split():
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                widths[master] = round(float(words[1]) * units)
    if not widths:
        fail("no cell sizes: CELL_LEFS names no cell LEF")
    component = re.compile(r"^(\s*- (\S+) (SDFH\S+) .*\+ PLACED \( )(\d+) (\d+)( \) (\S+) ;.*)$")
    flops = [(i, component.match(l)) for i, l in enumerate(lines) if component.match(l)]
    if len(flops) < 2:
        fail("fewer than two placed scan flops in the DEF")
    (moved_line, moved), (_, anchor) = flops[0], flops[len(flops) // 2]
    if anchor.group(3) not in widths:
        fail(f"no size for {anchor.group(3)} in the cell LEFs")
    x = int(anchor.group(4)) + widths[anchor.group(3)]
    lines[moved_line] = f"{moved.group(1)}{x} {anchor.group(5)} ) {anchor.group(7)} ;"
    return f"{moved.group(2)} moved against {anchor.group(2)}"


def signal_net(lines, nets):
    name = next((name for name, (start, end) in nets.items()
                 if "ROUTED" in " ".join(lines[start:end + 1]) and "USE CLOCK" not in lines[start]), None)
    if name is None:
        fail("no routed signal net in the DEF")
    return name


def plant_reserved(lines, units, nets):
    # 5 um of M6 on the track at y = 0.016 + 0.256 n, over the middle of the left half
    signal = signal_net(lines, nets)
    y = round((0.016 + 0.256 * 300) * units)
    add_wire(lines, nets, signal, f"M6 ( {40 * units} {y} ) ( {45 * units} {y} )")
    return f"{signal} has M6 on the reserved track at y = {y / units:.3f}"


def plant_trunk(lines, units, nets):
    # 10 um of M3 on the net from the clock port, far from any pin of it
    trunk = next((name for name, (start, end) in nets.items() if "( PIN clk )" in lines[start]), None)
    if trunk is None:
        fail("no net from the clock port clk")
    add_wire(lines, nets, trunk, f"M3 ( {100 * units + 18} {120 * units} ) ( {100 * units + 18} {130 * units} )")
    return f"{trunk} has M3 at x = 100"


def plant_m7_wire(lines, units, nets):
    # 5 um of M7 on a signal net, on a kept track between the straps
    signal = signal_net(lines, nets)
    x = round((0.208 + 0.256 * 200) * units)
    add_wire(lines, nets, signal, f"M7 ( {x} {40 * units} ) ( {x} {45 * units} )")
    return f"{signal} has M7 at x = {x / units:.3f}"


def plant_strap_tracks(lines, units):
    # a strap of each supply net on a reserved track, 10 um on M7 at x = 0.016 + 0.256 n and on M6
    special = statements(lines, "SPECIALNETS")
    planted = []
    for use, strap in (("POWER", f"M7 32 + SHAPE STRIPE ( {round((0.016 + 0.256 * 400) * units)} {20 * units} ) "
                                 f"( * {30 * units} )"),
                       ("GROUND", f"M6 32 + SHAPE STRIPE ( {60 * units} {round((0.016 + 0.256 * 200) * units)} ) "
                                  f"( {70 * units} * )")):
        found = next(((name, span) for name, span in special.items()
                      if f"+ USE {use}" in " ".join(lines[span[0]:span[1] + 1])), None)
        if found is None:
            fail(f"no special net of USE {use}")
        net_name, (start, end) = found
        lines[end] = lines[end].rstrip()[:-1].rstrip() + f"\n      + ROUTED {strap} ;"
        planted.append(f"{net_name} has a strap {strap.split()[0]} on a reserved track")
    return "; ".join(planted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--fault", dest="kinds", action="append", choices=KINDS,
                        help="the fault to plant, again for more; every kind when none is named")
    args = parser.parse_args()
    kinds = args.kinds or KINDS

    try:
        lines = open(args.source).read().split("\n")
    except OSError as error:
        fail(f"cannot read {args.source}: {error}")
    units = next((int(m.group(1)) for m in (re.match(r"UNITS DISTANCE MICRONS (\d+)", l) for l in lines[:50]) if m),
                 None)
    if units is None:
        fail(f"{args.source} is not a DEF: it gives no database units")

    # The target is written only once every fault is planted, so a fault that cannot be planted
    # leaves it as it was, even where it is the source.
    planted = []
    nets = statements(lines, "NETS") if set(kinds) & {"reserved", "trunk", "m7_wire"} else {}
    for kind in kinds:
        if kind == "padding":
            planted.append(plant_padding(lines, units))
        elif kind == "reserved":
            planted.append(plant_reserved(lines, units, nets))
        elif kind == "trunk":
            planted.append(plant_trunk(lines, units, nets))
        elif kind == "m7_wire":
            planted.append(plant_m7_wire(lines, units, nets))
        else:
            planted.append(plant_strap_tracks(lines, units))
    with open(args.target, "w") as out:
        out.write("\n".join(lines))
    for message in planted:
        print(f"plant_faults: {message}")


if __name__ == "__main__":
    main()
