#!/usr/bin/env python3

import argparse
import sys


def fail(message):
    print(f"plant_fault: {message}", file=sys.stderr)
    sys.exit(1)


def shift_rect(line, deltas):
    words = line.split()
    values = [float(word) + delta for word, delta in zip(words[1:5], deltas)]
    indent = line[:len(line) - len(line.lstrip())]
    return indent + "RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in values) + " ;"


def first_rect(lines, start, stop):
    for index in range(start, len(lines)):
        if lines[index].strip() == stop:
            break
        if lines[index].split()[:1] == ["RECT"]:
            return index
    return None


def plant_lef(lines, kind, pin):
    # a supply pin strap moved by 0.456 um, a signal pin by one database unit, an M7
    # strap's obstruction widened by one M7 track
    if kind == "supply_pin":
        header, stop, deltas = "  PIN VDD", "END VDD", (0.456, 0, 0.456, 0)
    elif kind == "signal_pin":
        header, stop, deltas = f"  PIN {pin}", f"END {pin}", (0.001, 0, 0, 0)
    else:
        header, stop, deltas = "    LAYER M7 ;", "END", (0, 0, 0.064, 0)
    start = 0
    if kind == "strap":
        if "  OBS" not in lines:
            fail("the abstract has no OBS section")
        start = lines.index("  OBS")
    if header not in lines[start:]:
        fail(f"the abstract has no line '{header.strip()}'" + (" in its obstruction" if start else ""))
    at = lines.index(header, start)
    index = first_rect(lines, at + 1, stop)
    if index is None:
        fail(f"'{header.strip()}' has no rectangle")
    lines[index] = shift_rect(lines[index], deltas)
    return f"{header.strip()}: {lines[index].strip()}"


def plant_def(lines, layer):
    # the first supply strap of the layer widened by 64 database units
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("SPECIALNETS "):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside:
            words = line.split()
            for at in range(len(words) - 2):
                if words[at] in ("ROUTED", "NEW") and words[at + 1] == layer and words[at + 2].isdigit():
                    words[at + 2] = str(int(words[at + 2]) + 64)
                    indent = line[:len(line) - len(line.lstrip())]
                    lines[index] = indent + " ".join(words)
                    return f"line {index + 1}: {lines[index].strip()}"
    fail(f"the DEF has no supply wire on {layer}" if inside else "the DEF has no SPECIALNETS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["supply_pin", "signal_pin", "strap", "def_strap"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="act_rd_addr[0]")
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    try:
        text = open(args.source).read()
    except OSError as error:
        fail(f"cannot read {args.source}: {error}")
    lines = text.split("\n")
    if args.kind == "def_strap":
        if not any(line.startswith("UNITS DISTANCE MICRONS") for line in lines[:50]):
            fail(f"{args.source} is not a DEF")
        planted = plant_def(lines, args.layer)
    else:
        if not any(line.startswith("MACRO ") for line in lines):
            fail(f"{args.source} is not a LEF abstract")
        planted = plant_lef(lines, args.kind, args.pin)
    with open(args.target, "w") as out:
        out.write("\n".join(lines))
    print(f"plant_fault: {args.kind} in {args.target}, {planted}")


if __name__ == "__main__":
    main()
