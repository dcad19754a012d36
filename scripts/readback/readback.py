#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
SCRIPTS = Path(__file__).resolve().parent
DESIGN = "tmu"
SETTINGS = ["TECH_LEF", "CELL_LEFS", "MACRO_LEFS", "SLOW_LIBS", "KIT_TRACKS", "SITE",
            "PIN_LAYER_HOR", "PIN_LAYER_VER"]

# release 4.1 criteria, in ps and fF
SLACK_LIMIT = 2.0
CAPACITANCE_LIMIT = 3.0

# clock tree path arcs against the block's insertion delay, in ps
INSERTION_LIMIT = 2.0

# With the derates on every cell an output may read better than the block, and an input better
# than the same top without derates, by this much at most, in ps, since the model writer prints
# its tables to 0.01 ps. Inputs are held to the top without derates because no delay derate
# reaches their check arcs. Against the block they keep the interpolation of those tables, up to
# 0.09 ps better on release 4.1's database, which the 2 ps of the other judgments cover.
PESSIMISM_TOLERANCE = 0.01

# the tops, by folder, with the derates that each puts on
TOPS = {"top": "none", "top_derated": "instance", "top_every": "every", "top_global": "global"}

# judgments, with the top that each judges and its rule
JUDGMENTS = {
    "models": ("top", "within", "the models as they are, no derate at the top"),
    "derated": ("top_derated", "within", "the block's derates put on the instance's delay arcs by hand"),
    "pessimistic": ("top_every", "pessimistic",
                    "the block's derates on every cell of the top, the instance included, no output better than the "
                    "block and no input better than without the derates"),
    "global": ("top_global", "within", "the block's derates on every cell of the top and 1.0 on the model's cell"),
}

# Drivers and loads of the second case. With the constraints' drivers the inputs see 6 to 161 ps
# of slew at SS and clk about 45 ps. The strong clock driver takes clk to 12 ps, the foot of the
# clock slew axis of the check tables, and the weak data driver takes the inputs up to 308 ps,
# near the top of their data slew axis, where the lumped pin capacitance counts most. 15 fF,
# three to seven times the constraints' loads, moves the outputs up the load axis.
CASES = {
    "constraints": None,
    "second": {"clock_cell": "BUFx16f_ASAP7_75t_L", "data_cell": "INVx1_ASAP7_75t_L", "load": 15.0},
}
CLOCK_PORTS = ("clk", "hclk")
TIMEOUT = 1800


def fail(message):
    sys.exit(f"readback: FAIL {message}")


def flow_settings():
    # the flow's own values, so that the block is read with the views' LEF and Liberty
    probe = "print-%: ; @echo $($*)"
    settings = {}
    for name in SETTINGS:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "flow/config.mk",
                                 "--eval", probe, f"print-{name}"],
                                cwd=REPOSITORY, capture_output=True, text=True)
        value = result.stdout.strip()
        if result.returncode != 0 or not value:
            fail(f"flow setting {name} not found: {result.stderr.strip()}")
        settings[name] = value
    return settings


def run(folder, script, environment):
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("ports.json", "paths.rpt", "ports_without_crpr.json", "paths_without_crpr.rpt", "reference_pins.txt",
                 "launches.txt", "insertion.txt"):
        (folder / name).unlink(missing_ok=True)
    command = shlex.split(os.environ["PNR_RUN"]) + [str(SCRIPTS / script)]
    environment = dict(os.environ, READBACK_OUT=str(folder), **environment)
    with open(folder / "run.log", "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            fail(f"{folder.name}: no end after {TIMEOUT} s, see {folder / 'run.log'}")
    text = (folder / "run.log").read_text()
    failures = [line for line in text.splitlines() if line.startswith(("FAIL", "Error", "[ERROR"))]
    if status != 0 or failures:
        print(text[-3000:], file=sys.stderr)
        fail(f"{folder.name}: exit {status}, see {folder / 'run.log'}")


def read_ports(folder, name="ports.json"):
    # slack, CRPR and end points of each grouped port's worst setup and hold path, in ps
    path = folder / name
    if not path.is_file():
        fail(f"{folder.name}: no {name}, see {folder / 'run.log'}")
    try:
        entries = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: not understood: {error}")
    ports = {}
    for entry in entries:
        check = {"max": "setup", "min": "hold"}.get(entry.get("delay"))
        if check is None or not {"group", "side", "port", "slack", "report"} <= entry.keys():
            fail(f"{path}: entry not understood: {str(entry)[:200]}")
        port = ports.setdefault(entry["port"], {"group": entry["group"], "side": entry["side"]})
        if entry["slack"] is None:
            port[check] = None
            continue
        checks = (entry["report"] or {}).get("checks") or []
        if not checks:
            fail(f"{path}: {entry['port']} {check} has a slack but no reported path")
        worst = min(checks, key=lambda item: item["slack"])
        slack = worst["slack"] * 1e12
        # the JSON report gives four significant digits
        if abs(slack - entry["slack"]) > 0.5001 * 10 ** (math.floor(math.log10(max(abs(slack), 1e-3))) - 3) + 0.005:
            fail(f"{path}: {entry['port']} {check}: the report gives slack {slack:.2f}, "
                 f"the path search {entry['slack']:.2f}")
        # CRPR comes signed as it moves the required time, and is a credit on both checks
        port[check] = {"slack": entry["slack"], "crpr": abs(worst["crpr"]) * 1e12,
                       "start": worst["startpoint"], "end": worst["endpoint"]}
    for name, port in ports.items():
        if "setup" not in port or "hold" not in port:
            fail(f"{path}: {name} lacks its setup or hold entry")
    return ports


def group_end(text, start):
    # index after the brace that closes the group whose opening brace is at start
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    return None


def top_level(body):
    # the statements of a group without its subgroups
    kept = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 1:
            kept.append(character)
    return "".join(kept)


def pin_groups(path, text):
    pins = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        end = group_end(text, match.end() - 1)
        if end is None:
            fail(f"{path}: pin {match.group(1)} is not closed")
        pins[match.group(1)] = text[match.end() - 1:end]
    if not pins:
        fail(f"{path}: no pin")
    return pins


def pin_capacitances(path):
    # largest capacitance of each pin of the model, with its direction
    pins = {}
    for name, group in pin_groups(path, path.read_text()).items():
        body = top_level(group)
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", body, re.M)
        values = [float(value) for value in
                  re.findall(r"^\s*(?:rise_|fall_)?capacitance\s*:\s*([-0-9.eE+]+)\s*;", body, re.M)]
        for low, high in re.findall(r"^\s*(?:rise|fall)_capacitance_range\s*\(\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\)",
                                    body, re.M):
            values += [float(low), float(high)]
        if direction is None or not values:
            fail(f"{path}: pin {name} has no direction or capacitance")
        pins[name] = {"direction": direction.group(1), "capacitance": max(values)}
    return pins


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?\d+)?", text)]


def clock_tree_arcs(path):
    # min and max clock tree path tables of each clock pin, keyed by clock, kind, source edge
    # and sink edge, with their transition axis in ps
    text = path.read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", text):
        variable = re.search(r"variable_1\s*:\s*(\w+)\s*;", match.group(2))
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        if variable and index and "variable_2" not in match.group(2):
            templates[match.group(1)] = (variable.group(1), index.group(1).split(","))
    pins = pin_groups(path, text)
    arcs = {}
    for clock in CLOCK_PORTS:
        if clock not in pins:
            fail(f"{path}: no pin {clock}")
        body = pins[clock]
        for match in re.finditer(r"timing\(\)\s*\{", body):
            end = group_end(body, match.end() - 1)
            group = body[match.end() - 1:end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", top_level(group))
            if kind is None or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            sense = re.search(r"timing_sense\s*:\s*(\w+)\s*;", top_level(group))
            if sense is None or sense.group(1) not in ("positive_unate", "negative_unate"):
                fail(f"{path}: {clock} {kind.group(1)} has no unate timing sense")
            for table in re.finditer(r"cell_(rise|fall)\((\w+)\)\s*\{\s*values\(([^;]*)\);\s*\}", group):
                sink_edge, template, values = table.groups()
                if template not in templates or templates[template][0] != "input_net_transition":
                    fail(f"{path}: {clock} {kind.group(1)} table {template} is not one over input transition")
                axis = templates[template][1]
                values = numbers(values)
                if len(values) != len(axis):
                    fail(f"{path}: {clock} {kind.group(1)} cell_{sink_edge} has {len(values)} values "
                         f"on an axis of {len(axis)}")
                source_edge = sink_edge if sense.group(1) == "positive_unate" else \
                    {"rise": "fall", "fall": "rise"}[sink_edge]
                arcs[(clock, kind.group(1)[:3], source_edge, sink_edge)] = list(zip(axis, values))
        for kind in ("min", "max"):
            if not any(key[:2] == (clock, kind) for key in arcs):
                fail(f"{path}: {clock} has no {kind}_clock_tree_path table")
    return arcs


def read_insertion(folder):
    # earliest and latest insertion of each clock and edge pair, by transition, from the block's
    # clock latency reports
    path = folder / "insertion.txt"
    if not path.is_file():
        fail(f"{folder.name}: no insertion.txt, see {folder / 'run.log'}")
    insertion = {}
    sinks = {}
    transition = clock = edges = None
    pending = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or set(line.strip()) == {"-"} or words == ["min", "max"] or line.strip().endswith(" skew"):
            continue
        if words[2:] == ["source", "latency"] and edges is not None:
            if float(words[0]) != 0 or float(words[1]) != 0:
                fail(f"{path}:{number}: the block gives {clock} a source latency")
        elif words[0] == "sinks" and len(words) == 3:
            sinks[words[1]] = int(words[2])
        elif words[0] == "registers" and len(words) == 2:
            sinks[""] = int(words[1])
        elif words[0] == "transition" and len(words) == 2:
            transition, clock, edges = words[1], None, None
        elif words[0] == "Clock" and len(words) == 2 and transition is not None:
            clock, edges = words[1], None
        elif len(words) == 3 and words[1] == "->" and clock is not None:
            edges = (words[0], words[2])
            pending = []
        elif "network latency" in line and edges is not None:
            match = re.match(r"^(\s*)(-?[0-9.]+)\s+network latency (\S+)$", line)
            if match is None:
                fail(f"{path}:{number}: not understood: {line}")
            pending.append(("max" if len(match.group(1)) > 2 else "min", match.group(3)))
        elif len(words) == 3 and words[2] == "latency" and edges is not None:
            low, high = float(words[0]), float(words[1])
            named = dict(pending)
            if len(pending) != 2 or set(named) != {"min", "max"}:
                fail(f"{path}:{number}: {clock} {edges[0]} to {edges[1]} lacks its earliest or latest sink")
            insertion.setdefault(transition, {})[(clock, edges[0], edges[1])] = {
                "min": low, "max": high, "min_sink": named["min"], "max_sink": named["max"]}
            edges = None
        else:
            fail(f"{path}:{number}: not understood: {line}")
    if not insertion:
        fail(f"{path}: no clock latency")
    return insertion, sinks


def compare_insertion(arcs, insertion):
    # every point of every clock tree path table of both models against the block, model minus
    # block in ps
    results = []
    blocks = {float(transition): value for transition, value in insertion.items()}
    for model, tables in arcs.items():
        for (clock, kind, source_edge, sink_edge), points in tables.items():
            for transition, value in points:
                block = blocks.get(float(transition), {}).get((clock, source_edge, sink_edge))
                if block is None:
                    fail(f"no block insertion of {clock} {source_edge} to {sink_edge} at {transition} ps")
                results.append({"model": model, "clock": clock, "kind": kind, "edge": sink_edge,
                                "source_edge": source_edge, "transition": transition, "block": block[kind],
                                "sink": block[f"{kind}_sink"], "difference": value - block[kind]})
    return results


def read_launches(folder):
    # registers at the start of each output's fan-in in the block
    path = folder / "launches.txt"
    if not path.is_file():
        fail(f"{folder.name}: no launches.txt, see {folder / 'run.log'}")
    launches = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if not fields[0]:
            fail(f"{path}: line not understood: {line[:200]}")
        launches[fields[0]] = sorted({pin.rsplit("/", 1)[0] for pin in fields[1:] if "/" in pin})
    return launches


def corner_sdc(source, corner, case, target):
    # The block's SDC names the slow corner's library for its drivers. The second case puts its
    # own cells on the drivers and its own load on every output.
    lines = []
    drivers = loads = 0
    for line in source.read_text().splitlines():
        if line.startswith("set_driving_cell"):
            line = re.sub(r"(-library \S+?)_SS_", rf"\g<1>_{corner}_", line)
            if case:
                port = re.search(r"\[get_ports \{([^}]+)\}\]$", line)
                cell = re.search(r"-lib_cell (\S+) -pin \{?Y\}? ", line)
                if port is None or cell is None:
                    fail(f"{source}: driver not understood: {line}")
                chosen = case["clock_cell"] if port.group(1) in CLOCK_PORTS else case["data_cell"]
                line = line[:cell.start(1)] + chosen + line[cell.end(1):]
            drivers += 1
        elif line.startswith("set_load") and case:
            line, count = re.subn(r"^set_load -pin_load \S+ ", f"set_load -pin_load {case['load']:.4f} ", line)
            if count != 1:
                fail(f"{source}: load not understood: {line}")
            loads += 1
        lines.append(line)
    if drivers == 0 or (case and loads == 0):
        fail(f"{source}: {drivers} drivers and {loads} loads found")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines) + "\n")
    return target


def die_polygon(def_file, target):
    # the outline of the routed block, in database units, for the top's die
    with open(def_file) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) < 4 or not line.rstrip().endswith(";"):
                    fail(f"{def_file}: die area not understood: {line.strip()}")
                target.write_text(" ".join(f"{{{x} {y}}}" for x, y in points) + "\n")
                return target
            if line.startswith("COMPONENTS"):
                break
    fail(f"{def_file}: no DIEAREA")


def text_range(values, digits=1, signed=True):
    if not values:
        return "-"
    sign = "+" if signed else ""
    low, high = min(values), max(values)
    if f"{low:{sign}.{digits}f}" == f"{high:{sign}.{digits}f}":
        return f"{low:{sign}.{digits}f}"
    return f"{low:{sign}.{digits}f}..{high:{sign}.{digits}f}"


def judged_misses(item, side, check, judgments):
    # the misses of one check of a port, by judgment
    misses = []
    for judgment in judgments:
        top, rule, title = JUDGMENTS[judgment]
        figure = item["figure"][top]
        if rule == "within" and abs(figure) > SLACK_LIMIT:
            text = f"{judgment} {check} {figure + item['crpr']:+.2f} ps against the block"
            if item["crpr"] > 0.005:
                text += f", {figure:+.2f} ps without its {item['crpr']:.2f} ps of CRPR"
            misses.append((judgment, text))
        elif rule == "pessimistic" and side == "to" and figure > PESSIMISM_TOLERANCE:
            misses.append((judgment, f"{judgment} {check} {figure:+.2f} ps optimistic against the block without CRPR"))
        elif rule == "pessimistic" and side == "from" and figure - item["figure"]["top"] > PESSIMISM_TOLERANCE:
            misses.append((judgment, f"{judgment} {check} {figure - item['figure']['top']:+.2f} ps better than "
                                     f"the top without derates"))
    return misses


def compare(block, bare, tops, capacitances, judgments):
    # Port by port: each top minus the block, the block's CRPR credit, and each top's judged
    # figure, its slack less the block's without CRPR. The credit is the block's slack less its
    # slack without CRPR. The judged figure stays right where the credit makes another path the
    # worst one, and on an output it is the block's arrival less the top's on setup and the
    # top's less the block's on hold.
    rows = []
    for name, port in block.items():
        if name not in bare or any(name not in top for top in tops.values()):
            fail(f"port {name} missing from one of the reports")
        row = {"port": name, "group": port["group"], "side": port["side"], "misses": []}
        if port["side"] == "from":
            if any(name not in capacitance for capacitance in capacitances):
                fail(f"input {name} is not a pin of the models")
            row["capacitance"] = max(capacitance[name]["capacitance"] for capacitance in capacitances)
            if row["capacitance"] > CAPACITANCE_LIMIT:
                row["misses"].append(("pins", f"pin capacitance {row['capacitance']:.2f} fF"))
        for check in ("setup", "hold"):
            ours, plain = port[check], bare[name][check]
            theirs = {top: report[name][check] for top, report in tops.items()}
            timed = [ours, plain] + list(theirs.values())
            if all(value is None for value in timed):
                continue
            if any(value is None for value in timed):
                row["misses"].append(("timing", f"{check} timed in the {'block' if ours else 'top'} alone"))
                continue
            # The top's clocks reach the macro alone, so a credit there would be a fault of the top.
            for top, value in theirs.items():
                if abs(value["crpr"]) > 0.005:
                    fail(f"{name} {check}: {top} gives {value['crpr']:.2f} ps of CRPR")
            credit = ours["slack"] - plain["slack"]
            if credit < -0.05:
                fail(f"{name} {check}: the block has {-credit:.2f} ps less slack with CRPR than without")
            item = {"block": ours["slack"], "crpr": max(credit, 0.0), "start": ours["start"].rsplit("/", 1)[0],
                    "slack": {top: value["slack"] for top, value in theirs.items()},
                    "figure": {top: value["slack"] - plain["slack"] for top, value in theirs.items()}}
            row[check] = item
            row["misses"] += judged_misses(item, port["side"], check, judgments)
        rows.append(row)
    return rows


def row_misses(row, judgment):
    return [text for kind, text in row["misses"] if kind in (judgment, "pins", "timing")]


def group_table(rows, groups, judgment):
    top = JUDGMENTS[judgment][0]
    header = ["group", "side", "ports", "setup_block", "setup_model", "setup_diff", "setup_crpr",
              "hold_block", "hold_model", "hold_diff", "hold_crpr", "cap_fF", "verdict"]
    lines = []
    for group in groups:
        members = [row for row in rows if row["group"] == group]
        line = [group, "in" if members[0]["side"] == "from" else "out", str(len(members))]
        for check in ("setup", "hold"):
            timed = [row[check] for row in members if check in row]
            line += [text_range([min(item["block"] for item in timed)], signed=False) if timed else "-",
                     text_range([min(item["slack"][top] for item in timed)], signed=False) if timed else "-",
                     text_range([item["slack"][top] - item["block"] for item in timed]),
                     text_range([item["crpr"] for item in timed], signed=False)]
        capacitances = [row["capacitance"] for row in members if "capacitance" in row]
        line.append(text_range(capacitances, digits=2, signed=False))
        missed = sum(1 for row in members if row_misses(row, judgment))
        line.append("pass" if missed == 0 else f"miss {missed}")
        lines.append(line)
    return layout(header, lines)


def figure_table(rows, groups):
    header = ["group"] + [f"{check}_{derates}" for check in ("setup", "hold") for derates in TOPS.values()]
    lines = []
    for group in groups:
        members = [row for row in rows if row["group"] == group]
        line = [group]
        for check in ("setup", "hold"):
            timed = [row[check] for row in members if check in row]
            line += [text_range([item["figure"][top] for item in timed]) for top in TOPS]
        lines.append(line)
    return layout(header, lines)


def launch_table(rows, launches, judgment):
    # outputs that more than one register launches, with the start of the block's worst path
    top = JUDGMENTS[judgment][0]
    header = ["port", "group", "launched_by", "setup_start", "setup_block", "setup_crpr", "setup_model", "setup_judged",
              "hold_start", "hold_block", "hold_crpr", "hold_model", "hold_judged", "verdict"]
    lines = []
    for row in rows:
        if row["side"] != "to" or len(launches.get(row["port"], [])) < 2:
            continue
        line = [row["port"], row["group"], str(len(launches[row["port"]]))]
        for check in ("setup", "hold"):
            item = row.get(check)
            line += ["-"] * 5 if item is None else [item["start"], f"{item['block']:.2f}", f"{item['crpr']:.2f}",
                                                    f"{item['slack'][top]:.2f}", f"{item['figure'][top]:+.2f}"]
        misses = row_misses(row, judgment)
        line.append("pass" if not misses else f"miss {len(misses)}")
        lines.append(line)
    return layout(header, lines) if lines else "none"


def layout(header, lines):
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    return "\n".join("  ".join(text.rjust(width) if column > 1 else text.ljust(width)
                               for column, (text, width) in enumerate(zip(line, widths))).rstrip()
                     for line in [header] + lines)


def port_lines(rows):
    lines = []
    for row in rows:
        words = [row["group"], row["port"]]
        for check in ("setup", "hold"):
            item = row.get(check)
            words += ["-"] * 7 if item is None else [
                f"{item['block']:.2f}", f"{item['slack']['top']:.2f}", f"{item['slack']['top'] - item['block']:+.2f}",
                f"{item['crpr']:.2f}"] + [f"{item['figure'][top]:+.2f}" for top in TOPS]
        words.append(f"{row['capacitance']:.2f}" if "capacitance" in row else "-")
        words.append("pass" if not row["misses"] else "miss: " + "; ".join(text for kind, text in row["misses"]))
        lines.append(" ".join(words))
    return "\n".join(lines)


def insertion_table(results, sinks, corner):
    header = ["clock", "arc", "edges", "transition_ps", "block_ps", "late_diff", "early_diff", "sink_at_0", "verdict"]
    lines = []
    keys = list(dict.fromkeys((item["clock"], item["kind"], item["source_edge"], item["edge"]) for item in results))
    for clock, kind, source_edge, edge in keys:
        items = [item for item in results
                 if (item["clock"], item["kind"], item["source_edge"], item["edge"]) == (clock, kind, source_edge, edge)]
        transitions = sorted({item["transition"] for item in items}, key=float)
        line = [clock, f"{kind}_clock_tree_path", f"{source_edge} to {edge}", f"{transitions[0]}..{transitions[-1]}",
                text_range([item["block"] for item in items], digits=2, signed=False)]
        for model in ("late", "early"):
            line.append(text_range([item["difference"] for item in items if item["model"] == model], digits=3))
        first = min(items, key=lambda item: float(item["transition"]))
        line.append(first["sink"])
        missed = sum(1 for item in items if abs(item["difference"]) > INSERTION_LIMIT)
        line.append("pass" if missed == 0 else f"miss {missed}")
        lines.append(line)
    counted = ", ".join(f"{count} of {clock}" for clock, count in sinks.items() if clock)
    unclocked = sinks[""] - sum(count for clock, count in sinks.items() if clock)
    return (f"clock insertion at {corner}: the block without derates and without a driver on the clock ports, whose "
            f"transition is set to each point of the arcs' axis, against both models' clock tree path arcs; the "
            f"earliest and latest arrival over the clock pins of the registers and memories ({counted}), not the "
            f"clock gates nor the {unclocked} register clock pins that no clock reaches, from the clock port's edge "
            f"to the sinks' edge that the arc's timing sense gives; model minus block in ps\n"
            + layout(header, lines) + "\n")


def extremes(values):
    low, high = min(values), max(values)
    return f"{low[0]:+.2f} ps ({low[1]}) to {high[0]:+.2f} ps ({high[1]})"


def worst_lines(corner, judgments, results, capacitances, insertion):
    # lowest and highest judged figure of the inputs and of the outputs, the largest input pin and
    # the largest insertion difference
    largest = max(((max(capacitance[name]["capacitance"] for capacitance in capacitances), name)
                   for name, pin in capacitances[0].items() if pin["direction"] == "input"))
    furthest = max(insertion, key=lambda item: abs(item["difference"]))
    lines = []
    for judgment in judgments:
        top, rule, title = JUDGMENTS[judgment]
        figures = {"from": [], "to": []}
        changes = []
        for case, rows in results.items():
            for row in rows:
                for check in ("setup", "hold"):
                    if check in row:
                        item = row[check]
                        figures[row["side"]].append((item["figure"][top], f"{case} {row['port']} {check}"))
                        if row["side"] == "from":
                            changes.append((item["figure"][top] - item["figure"]["top"],
                                            f"{case} {row['port']} {check}"))
        words = [f"inputs {extremes(figures['from'])}" if figures["from"] else "inputs -"]
        if rule == "pessimistic" and changes:
            words.append(f"inputs against the top without derates {extremes(changes)}")
        words.append(f"outputs after credit {extremes(figures['to'])}" if figures["to"] else "outputs -")
        lines.append(f"worst at {corner} on {judgment}: {', '.join(words)}, input pins {largest[0]:.2f} fF "
                     f"({largest[1]}), clock insertion {furthest['difference']:+.3f} ps ({furthest['clock']} "
                     f"{furthest['kind']}_clock_tree_path {furthest['edge']} at {furthest['transition']} ps, "
                     f"{furthest['model']} model)")
    return lines


def judgment_list(text):
    judgments = [name for name in text.split(",") if name]
    unknown = [name for name in judgments if name not in JUDGMENTS]
    if unknown or not judgments:
        raise argparse.ArgumentTypeError(f"not a judgment: {text} (choose from {', '.join(JUDGMENTS)})")
    return list(dict.fromkeys(judgments))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, help="folder of the block's LEF abstract and timing models")
    parser.add_argument("final", type=Path, help="folder of the routed block's database, DEF, SPEF and SDC")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--late", default="tmu_{corner}_late.lib", help="late model in the views folder")
    parser.add_argument("--early", default="tmu_{corner}_early.lib", help="early model in the views folder")
    parser.add_argument("--judge", type=judgment_list, default=["models"],
                        help="judgments, separated by commas: models (the models as they are), derated (the block's "
                             "derates on the instance by hand) and pessimistic (the derates on every cell of the top, "
                             "with no output better than the block and no input better than without them)")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build/readback")
    parser.add_argument("--tables-only", action="store_true",
                        help="judge the reports of an earlier run in --out without running the tools")
    arguments = parser.parse_args()
    judgments = arguments.judge

    views = arguments.views.resolve()
    final = arguments.final.resolve()
    late = views / arguments.late.format(corner=arguments.corner)
    early = views / arguments.early.format(corner=arguments.corner)
    needed = [views / f"{DESIGN}.lef", late, early, final / f"{DESIGN}.odb", final / f"{DESIGN}.def",
              final / f"{DESIGN}.spef", final / f"{DESIGN}.sdc"]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        fail("missing " + ", ".join(missing))
    if not arguments.tables_only and "PNR_RUN" not in os.environ:
        fail("PNR_RUN is not set; give it the router command of tools/tools.mk")

    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    capacitances = [pin_capacitances(late), pin_capacitances(early)]
    if capacitances[0].keys() != capacitances[1].keys():
        fail(f"{late.name} and {early.name} have different pins")
    arcs = {"late": clock_tree_arcs(late), "early": clock_tree_arcs(early)}
    if not arguments.tables_only:
        settings = flow_settings()
        threads = min(int(os.environ.get("NUM_CORES", "4")), 4)
        common = dict(settings, NUM_CORES=str(threads),
                      READBACK_LIBS=settings["SLOW_LIBS"].replace("_SS_", f"_{arguments.corner}_"))
        die = die_polygon(final / f"{DESIGN}.def", out / "die_polygon.txt")

    print(f"read-back at {arguments.corner}: late model {late}, early model {early}, block {final}")
    print(f"slack in ps, model minus block port by port as a range, CRPR of the block's paths, "
          f"pin capacitance in fF; judged on " + "; ".join(f"{name}, {JUDGMENTS[name][2]}" for name in judgments))
    misses = []
    results = {}
    for case, drivers in CASES.items():
        folder = out / case
        if not arguments.tables_only:
            sdc = corner_sdc(final / f"{DESIGN}.sdc", arguments.corner, drivers, folder / f"{DESIGN}.sdc")
            run(folder / "block", "block_timing.tcl",
                dict(common, READBACK_DB=str(final / f"{DESIGN}.odb"), READBACK_SPEF=str(final / f"{DESIGN}.spef"),
                     READBACK_SDC=str(sdc)))
            top = dict(common, READBACK_LEF=str(views / f"{DESIGN}.lef"), READBACK_LATE=str(late),
                       READBACK_EARLY=str(early), READBACK_DIE=str(die), READBACK_BLOCK_SDC=str(sdc),
                       READBACK_REFERENCE_PINS=str(folder / "block/reference_pins.txt"))
            for name, derates in TOPS.items():
                run(folder / name, "top_timing.tcl", dict(top, READBACK_TOP_DERATES=derates))
        block = read_ports(folder / "block")
        bare = read_ports(folder / "block", "ports_without_crpr.json")
        tops = {name: read_ports(folder / name) for name in TOPS}
        launches = read_launches(folder / "block")
        rows = compare(block, bare, tops, capacitances, judgments)
        results[case] = rows
        groups = list(dict.fromkeys(row["group"] for row in rows))
        if drivers is None:
            title = "drivers and loads of the constraints"
        else:
            title = (f"{drivers['clock_cell']} on the clocks, {drivers['data_cell']} on the other inputs, "
                     f"{drivers['load']:g} fF on every output")
        parts = []
        for judgment in judgments:
            parts.append(f"{case}: {title}, judged on {judgment}, {JUDGMENTS[judgment][2]}\n"
                         f"{group_table(rows, groups, judgment)}\n")
            parts.append(f"{case}: ports launched by more than one register in the block, its worst setup and "
                         f"hold path's start, judged on {judgment}\n{launch_table(rows, launches, judgment)}\n")
        parts.append(f"{case}: top minus block without CRPR, for the tops with no derates (none, judged on models), "
                     f"with the derates on the instance (instance, judged on derated) and with the derates on "
                     f"every cell (every, judged on pessimistic)\n{figure_table(rows, groups)}\n")
        text = "\n".join(parts)
        print("\n" + text)
        (out / f"table_{case}.txt").write_text(
            f"generated by scripts/readback/readback.py at {arguments.corner}, late model {late.name}, "
            f"early model {early.name}\n{text}")
        (out / f"ports_{case}.txt").write_text(
            "generated by scripts/readback/readback.py: group port, then for setup and for hold the block, "
            "the top with no derates, that top minus the block, the block's CRPR, and the tops with no derates, "
            "with the derates on the instance and with the derates on every cell minus the block without CRPR, "
            "then pin capacitance and verdict\n" + port_lines(rows) + "\n")
        misses += [f"{case} {row['port']}: {'; '.join(text for kind, text in row['misses'])}"
                   for row in rows if row["misses"]]

    # input pins outside the groups, held to the same capacitance limit
    grouped = set(block)
    others = sorted(name for name, pin in capacitances[0].items()
                    if pin["direction"] == "input" and name not in grouped)
    other_misses = [name for name in others
                    if max(capacitance[name]["capacitance"] for capacitance in capacitances) > CAPACITANCE_LIMIT]
    if others:
        largest = max(max(capacitance[name]["capacitance"] for capacitance in capacitances) for name in others)
        print(f"inputs outside the groups: {len(others)}, largest pin capacitance {largest:.2f} fF")
    misses += [f"pin {name}: pin capacitance "
               f"{max(capacitance[name]['capacitance'] for capacitance in capacitances):.2f} fF" for name in other_misses]

    # clock tree path arcs against the block's nominal insertion
    folder = out / "insertion"
    if not arguments.tables_only:
        sdc = folder / f"{DESIGN}.sdc"
        folder.mkdir(parents=True, exist_ok=True)
        sdc.write_text("".join(line for line in (final / f"{DESIGN}.sdc").read_text().splitlines(keepends=True)
                               if not line.startswith("set_driving_cell")))
        transitions = sorted({transition for tables in arcs.values() for points in tables.values()
                              for transition, value in points}, key=float)
        run(folder, "clock_insertion.tcl",
            dict(common, READBACK_DB=str(final / f"{DESIGN}.odb"), READBACK_SPEF=str(final / f"{DESIGN}.spef"),
                 READBACK_SDC=str(sdc), READBACK_CLOCK_PORTS=" ".join(CLOCK_PORTS),
                 READBACK_TRANSITIONS=" ".join(transitions)))
    insertion, sinks = read_insertion(folder)
    if set(sinks) != {"", *CLOCK_PORTS} or min(sinks.values()) == 0:
        fail(f"{folder / 'insertion.txt'}: sinks not counted for every clock: {sinks}")
    differences = compare_insertion(arcs, insertion)
    text = insertion_table(differences, sinks, arguments.corner)
    print("\n" + text)
    (out / "table_insertion.txt").write_text(
        f"generated by scripts/readback/readback.py at {arguments.corner}, late model {late.name}, "
        f"early model {early.name}\n{text}")
    misses += [f"insertion {item['clock']} {item['kind']}_clock_tree_path {item['edge']} at {item['transition']} ps, "
               f"{item['model']} model: {item['difference']:+.2f} ps against the block's {item['block']:.2f} ps"
               for item in differences if abs(item["difference"]) > INSERTION_LIMIT]

    print()
    print("\n".join(worst_lines(arguments.corner, judgments, results, capacitances, differences)))
    if misses:
        print(f"\nmisses of the read-back's criteria at {arguments.corner}: {len(misses)}")
        print("\n".join(misses))
        fail(f"{len(misses)} misses at {arguments.corner}")
    rules = {"within": f"every port within {SLACK_LIMIT:g} ps",
             "pessimistic": f"no output better than the block and no input better than without the derates, "
                            f"by more than {PESSIMISM_TOLERANCE:g} ps"}
    print(f"\nreadback: PASS at {arguments.corner}, "
          + ", ".join(f"{name}: {rules[JUDGMENTS[name][1]]}" for name in judgments)
          + f"; every input pin at most {CAPACITANCE_LIMIT:g} fF and every clock tree path arc within "
          f"{INSERTION_LIMIT:g} ps of the block")


if __name__ == "__main__":
    main()
