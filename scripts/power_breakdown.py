#!/usr/bin/env python3
"""Power of a sign-off run by part and by unit, with the duties of the macros and clock gates.

Reads the run's figures (report.json), its per-instance power table (power/instances.tsv), the
workload activity that the power was computed with (activity/activity.tcl), the macro views that
it read (power/macro*.lib), the limits (the analysis power of each macro) and the routed netlist.

The second total charges the views' clock-pin energy of each macro only in the cycles in which its
chip enable is high, as a compiler SRAM spends most of it, in place of every edge at its clock pin.

    power_breakdown.py RUN_FOLDER NETLIST LIMITS [--out REPORT]

Any missing file, unparsed line or figure, or a table that does not add up to the run's total,
fails with exit 1.
"""
import argparse
import collections
import json
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import vt_units  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_PIN_POWER = re.compile(r"pin\(clk\)\s*\{.*?internal_power\(\)\s*\{(.*?)\n\s*\}\s*\n\s*\}", re.S)
POWER_VALUES = re.compile(r"(rise|fall)_power\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", re.S)
CELL_NAME = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
FIGURES = ["power_mw", "macro_power_mw", "sequential_power_mw", "combinational_power_mw",
           "clock_power_mw", "leakage_power_mw"]
WORKLOAD_PERIOD = re.compile(r"runs clk at ([0-9.]+) ns")
THROUGH = ("BUF", "INV", "CKINV", "HB")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def read_figures(run):
    try:
        report = json.loads(read_text(run / "report.json"))
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{run / 'report.json'}: no figures ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{run / 'report.json'}: missing figures {', '.join(missing)}")
    # the clock period that the workload ran at, from the power check's own item
    try:
        items = report["checks"]["power"]["items"]
    except (KeyError, TypeError):
        raise InputError(f"{run / 'report.json'}: no power check")
    periods = [WORKLOAD_PERIOD.search(item.get("text", "")) for item in items if item.get("name") == "period/clk"]
    if len(periods) != 1 or periods[0] is None:
        raise InputError(f"{run / 'report.json'}: the power check gives no workload period of clk")
    figures["period_clk_ns"] = float(periods[0].group(1))
    return figures


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: not a per-instance power table")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError("six fields expected")
            table[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
        except ValueError as error:
            raise InputError(f"{path}:{number}: unparsed line ({error}): {line[:80]}")
    if not table:
        raise InputError(f"{path}: no instance")
    return table


def read_activity(path):
    # the figures come first, then the loop that applies them, which also tells that the file is whole
    lines = read_text(path).splitlines()
    ends = [number for number, line in enumerate(lines) if line.startswith("foreach {objects setter}")]
    if not ends:
        raise InputError(f"{path}: no loop that applies the activity at its end, so the file is cut short")
    activity = {}
    for number, line in enumerate(lines[:ends[0]], start=1):
        match = ACTIVITY.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed figures: {line[:80]}")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def clock_pin_energy(run):
    """Energy of one rising and one falling edge at each macro view's clock pin, in joules."""
    energy = {}
    for path in sorted((run / "power").glob("macro*.lib")):
        text = read_text(path)
        cell = CELL_NAME.search(text)
        block = CLOCK_PIN_POWER.search(text)
        if not cell or not block:
            raise InputError(f"{path}: no cell or no clock pin power")
        edges = {}
        for edge, values in POWER_VALUES.findall(block.group(1)):
            numbers = [float(value) for value in values.replace(",", " ").split()]
            if len(set(numbers)) != 1:
                raise InputError(f"{path}: clock pin energy depends on the slew, which is not modelled here")
            edges[edge] = numbers[0] * 1e-12
        if set(edges) != {"rise", "fall"}:
            raise InputError(f"{path}: clock pin energy needs a rise and a fall table")
        energy[cell.group(1)] = edges
    if not energy:
        raise InputError(f"{run / 'power'}: no macro view")
    return energy


def clock_sources(cells):
    """For every register and macro, the clock gate or port at the root of its clock pin."""
    driver = {}
    for name, (base, _, pins) in cells.items():
        for pin, net in pins:
            if pin in vt_units.OUTPUT_PINS and base != "MACRO":
                driver[net] = name
    sources = {}
    for name, (base, _, pins) in cells.items():
        clock = [net for pin, net in pins if pin in ("CLK", "clk")]
        if base.startswith("ICG") or not clock:
            continue
        net = clock[0]
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                sources[name] = f"port {net}"
                break
            if cells[source][0].startswith("ICG"):
                sources[name] = source
                break
            if not cells[source][0].startswith(THROUGH):
                sources[name] = f"cell {source}"
                break
            net = dict(cells[source][2])["A"]
        else:
            raise InputError(f"clock of {name} not traced")
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path)
    parser.add_argument("netlist")
    parser.add_argument("limits")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    lines = []

    def say(text=""):
        lines.append(text)

    try:
        figures = read_figures(arguments.run)
        instances = read_instances(arguments.run / "power" / "instances.tsv")
        activity = read_activity(arguments.run / "activity" / "activity.tcl")
        energy = clock_pin_energy(arguments.run)
        try:
            analysis_mw = tomllib.loads(read_text(arguments.limits))["power"]["macro_mw"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            raise InputError(f"{arguments.limits}: no power.macro_mw ({error})")
        cells = vt_units.read_netlist(arguments.netlist)
    except (InputError, SystemExit) as error:
        print(f"FAIL: power breakdown: {error}")
        return 1

    frequency = 1.0 / (figures["period_clk_ns"] * 1e-9)
    cycle_rate = 2.0 * frequency
    unit = vt_units.units_of(cells)
    try:
        sources = clock_sources(cells)
    except InputError as error:
        print(f"FAIL: power breakdown: {error}")
        return 1

    def part_of(name, base):
        if base == "MACRO":
            return "macros"
        if base.startswith("ICG") or name.startswith(("clkbuf", "clkload", "clknet")):
            return "clock network"
        if base.startswith(("SDF", "DFF", "ASYNC")):
            return "sequential"
        return "combinational"

    # parts and units from the table
    parts = collections.Counter()
    leakage = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    missing = [name for name in cells if name not in instances]
    if missing:
        print(f"FAIL: power breakdown: {len(missing)} netlist cells have no power, e.g. {missing[0]}")
        return 1
    table_total = 0.0
    for name, (cell, internal, switching, leak, total) in instances.items():
        table_total += total
        if name not in cells:
            if total > 0.0:
                print(f"FAIL: power breakdown: {name} ({cell}) has power but is not in the netlist")
                return 1
            continue
        base = cells[name][0]
        part = part_of(name, base)
        parts[part] += total * 1e3
        leakage[part] += leak * 1e3
        by_unit[unit[name]][part] += total * 1e3

    # macros: the limits' analysis figures, the views' clock-pin energy, the rest
    macros = sorted(name for name, (base, _, _) in cells.items() if base == "MACRO")
    analysis = 0.0
    clock_pin = 0.0
    clock_pin_enabled = 0.0
    macro_rows = []
    for name in macros:
        master = instances[name][0]
        if master not in energy or master not in analysis_mw:
            print(f"FAIL: power breakdown: no clock pin energy or analysis figure of {master}")
            return 1
        clock = activity.get(f"{name}.clk")
        enable = activity.get(f"{name}.ce_in")
        if clock is None or enable is None:
            print(f"FAIL: power breakdown: no activity at {name}.clk or {name}.ce_in")
            return 1
        edge_energy = energy[master]
        per_cycle = edge_energy["rise"] + edge_energy["fall"]
        actual = clock[0] / 2.0 * per_cycle * 1e3
        enabled = enable[1] * frequency * per_cycle * 1e3
        analysis += analysis_mw[master]
        clock_pin += actual
        clock_pin_enabled += enabled
        macro_rows.append((name, master, enable[1], clock[0] / cycle_rate, actual, enabled, instances[name][4] * 1e3))

    # the table must add up to the run's figures
    instance_sum = table_total * 1e3
    checks = [
        ("power_mw", figures["power_mw"], instance_sum + analysis),
        ("macro_power_mw", figures["macro_power_mw"], parts["macros"] + analysis),
        ("sequential_power_mw", figures["sequential_power_mw"], parts["sequential"]),
        ("combinational_power_mw", figures["combinational_power_mw"], parts["combinational"]),
        ("clock_power_mw", figures["clock_power_mw"], parts["clock network"]),
        ("leakage_power_mw", figures["leakage_power_mw"], sum(leakage.values())),
    ]
    say(f"power of the run in {arguments.run}, clk at {figures['period_clk_ns']} ns")
    say()
    say(f"{'part':28s} {'sign-off mW':>12s} {'table mW':>10s}")
    failed = []
    for name, reported, computed in checks:
        say(f"{name:28s} {reported:12.3f} {computed:10.3f}")
        if abs(reported - computed) > max(0.02, 0.002 * abs(reported)):
            failed.append(name)
    say()
    cell_power = figures["power_mw"] - figures["macro_power_mw"]
    second = figures["power_mw"] - clock_pin + clock_pin_enabled
    say(f"{'macros':40s} {figures['macro_power_mw']:9.3f} mW")
    say(f"{'  analysis figures of the limits':40s} {analysis:9.3f} mW")
    say(f"{'  views, clock-pin energy':40s} {clock_pin:9.3f} mW")
    say(f"{'  views, the rest':40s} {parts['macros'] - clock_pin:9.3f} mW")
    say(f"{'sequential':40s} {parts['sequential']:9.3f} mW")
    say(f"{'combinational':40s} {parts['combinational']:9.3f} mW")
    say(f"{'clock network':40s} {parts['clock network']:9.3f} mW")
    say(f"{'leakage (in the parts above)':40s} {sum(leakage.values()):9.3f} mW, "
        f"{sum(leakage.values()) - leakage['macros']:.3f} of it in the cells")
    say(f"{'standard cells (power - macros)':40s} {cell_power:9.3f} mW")
    say(f"{'total, sign-off':40s} {figures['power_mw']:9.3f} mW")
    say(f"{'total, clock-pin energy when enabled':40s} {second:9.3f} mW")
    say()

    say(f"{'unit':28s} {'macros':>8s} {'seq':>8s} {'comb':>8s} {'clock':>8s} {'all mW':>8s}")
    for name in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
        row = by_unit[name]
        say(f"{name:28s} {row['macros']:8.3f} {row['sequential']:8.3f} {row['combinational']:8.3f} "
            f"{row['clock network']:8.3f} {sum(row.values()):8.3f}")
    say()

    say(f"{'macro':40s} {'enable':>7s} {'clock':>7s} {'pin mW':>7s} {'when en':>7s} {'views mW':>8s}")
    for name, master, enable, clock, actual, enabled, total in macro_rows:
        say(f"{name:40s} {enable:7.3f} {clock:7.3f} {actual:7.3f} {enabled:7.3f} {total:8.3f}")
    say()

    # clock gates and what they clock
    clocked = collections.defaultdict(list)
    for name, source in sources.items():
        clocked[source].append(name)
    say(f"{'clock gate':48s} {'duty':>6s} {'flops':>6s} {'macros':>6s} {'flop mW':>8s}")
    gates = sorted(name for name, (base, _, _) in cells.items() if base.startswith("ICG"))
    for gate in gates:
        clock = activity.get(f"{gate}.CLK")
        gated = activity.get(f"{gate}.GCLK")
        if clock is None or gated is None or clock[0] <= 0.0:
            print(f"FAIL: power breakdown: no activity at the pins of {gate}")
            return 1
        loads = clocked.get(gate, [])
        flops = [name for name in loads if cells[name][0] != "MACRO"]
        flop_power = sum(instances[name][4] for name in flops) * 1e3
        say(f"{gate:48s} {gated[0] / clock[0]:6.3f} {len(flops):6d} {len(loads) - len(flops):6d} {flop_power:8.3f}")
    say()

    # registers on the free-running clocks, by unit and register name
    free = collections.defaultdict(list)
    for name, source in sources.items():
        if source.startswith("port") and cells[name][0] != "MACRO":
            group = re.sub(r"(\[\d+\])*(\$\S*)?$", "", name)
            group = re.sub(r"\[\d+\]", "[*]", group)
            free[(source, unit[name], group)].append(name)
    by_free_unit = collections.defaultdict(lambda: [0, 0.0])
    say(f"{'free-running register group':60s} {'flops':>6s} {'mW':>7s}")
    for (source, owner, group), names in sorted(free.items(), key=lambda item: -len(item[1])):
        power = sum(instances[name][4] for name in names) * 1e3
        by_free_unit[(source, owner)][0] += len(names)
        by_free_unit[(source, owner)][1] += power
        if len(names) >= 8:
            say(f"{source + ' ' + group:60s} {len(names):6d} {power:7.3f}")
    say()
    say(f"{'free-running registers by unit':60s} {'flops':>6s} {'mW':>7s}")
    for (source, owner), (count, power) in sorted(by_free_unit.items(), key=lambda item: -item[1][0]):
        say(f"{source + ' ' + owner:60s} {count:6d} {power:7.3f}")
    others = collections.Counter(cells[source[5:]][0] for source in sources.values() if source.startswith("cell"))
    if others:
        say()
        say("registers whose clock pin a cell other than a buffer or gate drives (spares tie theirs): "
            + ", ".join(f"{count} by {base}" for base, count in sorted(others.items())))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        pathlib.Path(arguments.out).write_text(text)
    if failed:
        print(f"FAIL: power breakdown: the table does not add up to the run's {', '.join(failed)}")
        return 1
    print("power breakdown: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
