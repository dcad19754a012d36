#!/usr/bin/env python3

import os
import re
import sys
from pathlib import Path


def env(name):
    value = os.environ.get(name)
    if value is None or value.strip() == "":
        sys.exit(f"build_rules: {name} is not set")
    return value.strip()


def read_tracks(path):
    tracks = []
    pattern = re.compile(
        r"^make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
        r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)\s*$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        match = pattern.match(stripped)
        if not match:
            sys.exit(f"build_rules: {path}:{number}: line not understood: {stripped}")
        layer = match.group(1)
        x_offset, x_pitch, y_offset, y_pitch = (float(v) for v in match.groups()[1:])
        tracks.append((layer, x_offset, x_pitch, y_offset, y_pitch))
    return tracks


def layer_directions(tech_lef):
    directions = {}
    layer = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and layer:
            directions[layer] = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return directions


def signal_pin_counts(lef):
    """Pins that are not supply pins, per master. The clock pin counts as a signal pin."""
    counts = {}
    master = None
    pin = None
    use = None
    for line in lef.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            counts[master] = 0
        elif words[0] == "PIN" and master:
            pin = words[1]
            use = "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                counts[master] += 1
            pin = None
        elif words[0] == "END" and master and len(words) > 1 and words[1] == master:
            master = None
    return counts


# a file whose content is unchanged keeps its date, so that make starts no layout stage for it
def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def main():
    out_dir = Path(env("RULES_DIR"))
    out_dir.mkdir(parents=True, exist_ok=True)
    kit_tracks = Path(env("KIT_TRACKS"))
    directions = layer_directions(Path(env("TECH_LEF")))
    reserved_layers = env("RESERVED_LAYERS").split()
    period = int(env("RESERVED_PERIOD"))
    phase = int(env("RESERVED_PHASE"))
    if period < 2 or not 0 <= phase < period:
        sys.exit("build_rules: RESERVED_PERIOD must be 2 or more and RESERVED_PHASE below it")

    # reserved tracks
    track_lines = []
    reserved_lines = []
    summary = []
    seen = set()
    for layer, x_offset, x_pitch, y_offset, y_pitch in read_tracks(kit_tracks):
        if layer not in reserved_layers:
            track_lines.append(
                f"make_tracks {layer} -x_offset {x_offset:.3f} -x_pitch {x_pitch:.3f}"
                f" -y_offset {y_offset:.3f} -y_pitch {y_pitch:.3f}")
            continue
        if layer in seen:
            sys.exit(f"build_rules: {layer} has more than one track pattern in the kit")
        seen.add(layer)
        vertical = directions.get(layer) == "VERTICAL"
        offset, pitch = (x_offset, x_pitch) if vertical else (y_offset, y_pitch)
        for index in range(period):
            if index == phase:
                continue
            kept = offset + index * pitch
            if vertical:
                track_lines.append(
                    f"make_tracks {layer} -x_offset {kept:.3f} -x_pitch {period * pitch:.3f}"
                    f" -y_offset {y_offset:.3f} -y_pitch {y_pitch:.3f}")
            else:
                track_lines.append(
                    f"make_tracks {layer} -x_offset {x_offset:.3f} -x_pitch {x_pitch:.3f}"
                    f" -y_offset {kept:.3f} -y_pitch {period * pitch:.3f}")
        axis = "x" if vertical else "y"
        first = offset + phase * pitch
        reserved_lines.append(
            f"lappend reserved_tracks [list {layer} {axis} {first:.3f} {period * pitch:.3f}]")
        summary.append(f"{layer}: reserved {axis} = {first:.3f} + {period * pitch:.3f} n, "
                       f"kept {period - 1} of {period} tracks")
    missing = set(reserved_layers) - seen
    if missing:
        sys.exit(f"build_rules: no kit tracks for {' '.join(sorted(missing))}")

    # padding by signal pin count
    min_pins = int(env("PAD_MIN_PINS"))
    sites = int(env("PAD_SITES"))
    padded = []
    for lef in env("CELL_LEFS").split():
        for master, count in signal_pin_counts(Path(lef)).items():
            if count >= min_pins:
                padded.append(master)
    padded.sort()
    scan_flops = [m for m in padded if m.startswith("SDF")]
    if not scan_flops:
        sys.exit("build_rules: no scan flop reaches the pin count, so the count is wrong")

    # clock trunks and signal layers
    clock_lines = [
        f"set_routing_layers -signal {env('SIGNAL_LAYERS')} -clock {env('CLOCK_TRUNK_LAYERS')}",
        f"set_wire_rc -clock -layer {env('CLOCK_TRUNK_LAYERS').split('-')[0]}",
    ]

    header = f"# generated by flow/rules/build_rules.py from {kit_tracks}"
    write_if_changed(out_dir / "tracks.tcl", header + "\n" + "\n".join(track_lines) + "\n")
    write_if_changed(out_dir / "reserved.tcl",
        "# generated by flow/rules/build_rules.py\nset reserved_tracks {}\n"
        + "\n".join(reserved_lines) + "\n")
    write_if_changed(out_dir / "padding.tcl",
        "# generated by flow/rules/build_rules.py\n"
        f"set_placement_padding -masters {{{' '.join(padded)}}} -left {sites} -right {sites}\n")
    write_if_changed(out_dir / "clock_route.tcl",
        "# generated by flow/rules/build_rules.py\n" + "\n".join(clock_lines) + "\n")
    summary.append(f"padding: {len(padded)} masters with {min_pins} or more signal pins, "
                   f"{sites} site each side, {len(scan_flops)} of them scan flops")
    summary.append(f"clock trunks: {env('CLOCK_TRUNK_LAYERS')}, signals {env('SIGNAL_LAYERS')}")
    write_if_changed(out_dir / "rules.txt", "\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
