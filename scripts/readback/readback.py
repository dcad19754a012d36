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
    for name in ("ports.json", "paths.rpt", "ports_without_crpr.json", "paths_without_crpr.rpt", "reference_pins.txt"):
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


def pin_capacitances(path):
    # largest capacitance of each pin of the model, with its direction
    text = path.read_text()
    pins = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        depth = 0
        top = []
        for index in range(match.end() - 1, len(text)):
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            elif depth == 1:
                top.append(character)
        body = "".join(top)
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", body, re.M)
        values = [float(value) for value in
                  re.findall(r"^\s*(?:rise_|fall_)?capacitance\s*:\s*([-0-9.eE+]+)\s*;", body, re.M)]
        for low, high in re.findall(r"^\s*(?:rise|fall)_capacitance_range\s*\(\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\)",
                                    body, re.M):
            values += [float(low), float(high)]
        if direction is None or not values:
            fail(f"{path}: pin {match.group(1)} has no direction or capacitance")
        pins[match.group(1)] = {"direction": direction.group(1), "capacitance": max(values)}
    if not pins:
        fail(f"{path}: no pin")
    return pins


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


def compare(block, bare, model, derated, capacitances, judge):
    # Port by port: model minus block, the block's CRPR credit, the judged figure of both tops
    # and the release 4.1 verdict. The credit is the block's slack less its slack without CRPR,
    # and the judged figure the model's slack less the block's without CRPR, which stays right
    # where the credit makes another path the worst one.
    rows = []
    for name, port in block.items():
        if name not in model or name not in derated or name not in bare:
            fail(f"port {name} missing from one of the reports")
        row = {"port": name, "group": port["group"], "side": port["side"], "misses": []}
        if port["side"] == "from":
            if any(name not in capacitance for capacitance in capacitances):
                fail(f"input {name} is not a pin of the models")
            row["capacitance"] = max(capacitance[name]["capacitance"] for capacitance in capacitances)
            if row["capacitance"] > CAPACITANCE_LIMIT:
                row["misses"].append(f"pin capacitance {row['capacitance']:.2f} fF")
        for check in ("setup", "hold"):
            ours, plain, theirs, hand = port[check], bare[name][check], model[name][check], derated[name][check]
            if ours is None and plain is None and theirs is None and hand is None:
                continue
            if ours is None or plain is None or theirs is None or hand is None:
                row["misses"].append(f"{check} timed in the {'block' if ours else 'top'} alone")
                continue
            # The top's clocks reach the macro alone, so a credit there would be a fault of the top.
            for top in (theirs, hand):
                if abs(top["crpr"]) > 0.005:
                    fail(f"{name} {check}: the top gives {top['crpr']:.2f} ps of CRPR")
            credit = ours["slack"] - plain["slack"]
            if credit < -0.05:
                fail(f"{name} {check}: the block has {-credit:.2f} ps less slack with CRPR than without")
            item = {"block": ours["slack"], "model": theirs["slack"], "difference": theirs["slack"] - ours["slack"],
                    "crpr": max(credit, 0.0), "models": theirs["slack"] - plain["slack"],
                    "derated": hand["slack"] - plain["slack"]}
            row[check] = item
            if abs(item[judge]) > SLACK_LIMIT:
                text = f"{check} {item[judge] - item['crpr']:+.2f} ps against the block"
                if item["crpr"] > 0.005:
                    text += f", {item[judge]:+.2f} ps without its {item['crpr']:.2f} ps of CRPR"
                row["misses"].append(text)
        rows.append(row)
    return rows


def group_tables(rows, groups):
    header = ["group", "side", "ports", "setup_block", "setup_model", "setup_diff", "setup_crpr",
              "hold_block", "hold_model", "hold_diff", "hold_crpr", "cap_fF", "verdict"]
    judged_header = ["group", "setup_models", "setup_derated", "hold_models", "hold_derated"]
    lines, judged_lines = [], []
    for group in groups:
        members = [row for row in rows if row["group"] == group]
        line = [group, "in" if members[0]["side"] == "from" else "out", str(len(members))]
        judged_line = [group]
        for check in ("setup", "hold"):
            timed = [row[check] for row in members if check in row]
            line += [text_range([min(item["block"] for item in timed)], signed=False) if timed else "-",
                     text_range([min(item["model"] for item in timed)], signed=False) if timed else "-",
                     text_range([item["difference"] for item in timed]),
                     text_range([item["crpr"] for item in timed], signed=False)]
            judged_line += [text_range([item["models"] for item in timed]),
                            text_range([item["derated"] for item in timed])]
        capacitances = [row["capacitance"] for row in members if "capacitance" in row]
        line.append(text_range(capacitances, digits=2, signed=False))
        missed = sum(1 for row in members if row["misses"])
        line.append("pass" if missed == 0 else f"miss {missed}")
        lines.append(line)
        judged_lines.append(judged_line)
    return layout(header, lines), layout(judged_header, judged_lines)


def layout(header, lines):
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    return "\n".join("  ".join(text.rjust(width) if column > 1 else text.ljust(width)
                               for column, (text, width) in enumerate(zip(line, widths)))
                     for line in [header] + lines)


def port_lines(rows):
    lines = []
    for row in rows:
        words = [row["group"], row["port"]]
        for check in ("setup", "hold"):
            item = row.get(check)
            words += ["-"] * 6 if item is None else [f"{item['block']:.2f}", f"{item['model']:.2f}",
                                                      f"{item['difference']:+.2f}", f"{item['crpr']:.2f}",
                                                      f"{item['models']:+.2f}", f"{item['derated']:+.2f}"]
        words.append(f"{row['capacitance']:.2f}" if "capacitance" in row else "-")
        words.append("pass" if not row["misses"] else "miss: " + "; ".join(row["misses"]))
        lines.append(" ".join(words))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, help="folder of the block's LEF abstract and timing models")
    parser.add_argument("final", type=Path, help="folder of the routed block's database, DEF, SPEF and SDC")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--late", default="tmu_{corner}_late.lib", help="late model in the views folder")
    parser.add_argument("--early", default="tmu_{corner}_early.lib", help="early model in the views folder")
    parser.add_argument("--judge", choices=("models", "derated"), default="models",
                        help="judge the models as they are, or with the block's derates put on by hand")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build/readback")
    parser.add_argument("--tables-only", action="store_true",
                        help="judge the reports of an earlier run in --out without running the tools")
    arguments = parser.parse_args()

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
    if not arguments.tables_only:
        settings = flow_settings()
        threads = min(int(os.environ.get("NUM_CORES", "4")), 4)
        common = dict(settings, NUM_CORES=str(threads),
                      READBACK_LIBS=settings["SLOW_LIBS"].replace("_SS_", f"_{arguments.corner}_"))
        die = die_polygon(final / f"{DESIGN}.def", out / "die_polygon.txt")

    print(f"read-back at {arguments.corner}: late model {late}, early model {early}, block {final}")
    print(f"slack in ps, model minus block port by port as a range, CRPR of the block's paths, "
          f"pin capacitance in fF; judged on the {'derates by hand' if arguments.judge == 'derated' else 'models as they are'}")
    misses = []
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
            run(folder / "top", "top_timing.tcl", dict(top, READBACK_TOP_DERATES="0"))
            run(folder / "top_derated", "top_timing.tcl", dict(top, READBACK_TOP_DERATES="1"))
        block = read_ports(folder / "block")
        bare = read_ports(folder / "block", "ports_without_crpr.json")
        model = read_ports(folder / "top")
        derated = read_ports(folder / "top_derated")
        rows = compare(block, bare, model, derated, capacitances, arguments.judge)
        groups = list(dict.fromkeys(row["group"] for row in rows))
        table, judged_table = group_tables(rows, groups)
        if drivers is None:
            title = "drivers and loads of the constraints"
        else:
            title = (f"{drivers['clock_cell']} on the clocks, {drivers['data_cell']} on the other inputs, "
                     f"{drivers['load']:g} fF on every output")
        text = (f"{case}: {title}, models as they are\n{table}\n\n"
                f"{case}: model minus block without CRPR, models as they are and with the derates by hand\n"
                f"{judged_table}\n")
        print("\n" + text)
        (out / f"table_{case}.txt").write_text(
            f"generated by scripts/readback/readback.py at {arguments.corner}, late model {late.name}, "
            f"early model {early.name}\n{text}")
        (out / f"ports_{case}.txt").write_text(
            "generated by scripts/readback/readback.py: group port, then for setup and for hold the block, "
            "the model, model minus block, the block's CRPR, and the model and the model with the derates by "
            "hand minus the block without CRPR, then pin capacitance and verdict\n" + port_lines(rows) + "\n")
        misses += [f"{case} {row['port']}: {'; '.join(row['misses'])}" for row in rows if row["misses"]]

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

    if misses:
        print(f"\nmisses of the release 4.1 criteria at {arguments.corner}: {len(misses)}")
        print("\n".join(misses))
        fail(f"{len(misses)} misses at {arguments.corner}")
    print(f"\nreadback: PASS at {arguments.corner}, every port within {SLACK_LIMIT:g} ps and every input pin "
          f"at most {CAPACITANCE_LIMIT:g} fF")


if __name__ == "__main__":
    main()
