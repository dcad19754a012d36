#!/usr/bin/env python3

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from readback import SLACK_LIMIT, clock_tree_arcs, group_end, top_level  # noqa: E402

READBACK = Path(__file__).resolve().parent / "readback.py"
CORNER = "SS"
SHIFT = 30.0
# an input of its own group in every release, with a setup arc in the late model and a hold arc
# in the early one
SETUP_PORT = "act_rd_ready"
HOLD_PORT = "gather_ready"
# outputs of their own groups, whose late longest-path arc is set back to its underated value
# and whose arcs are derated the wrong way
UNDERATED_PORT = "key_ready"
WRONG_WAY_PORT = "act_rdata_ready"
LATE_FACTOR = 1.05
# the clock whose latest clock tree path arc in the late model is derated
DERATED_CLOCK = "clk"


def fail(message):
    sys.exit(f"readback_bad: FAIL {message}")


def readback(views, final, arguments, out, *extra):
    command = [sys.executable, str(READBACK), str(views), str(final), "--corner", CORNER,
               "--late", arguments.late, "--early", arguments.early, "--judge", arguments.judge,
               "--out", str(out), *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    out.mkdir(parents=True, exist_ok=True)
    (out.parent / f"{out.name}.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def shift_arc(path, port, kind):
    # add SHIFT to every value of the port's timing group of this kind
    text = path.read_text()
    pin = re.search(r'^\s*pin\("' + re.escape(port) + r'"\)\s*\{', text, re.M)
    if pin is None:
        fail(f"{path}: no pin {port}")
    group = re.compile(r"timing\(\)\s*\{(?:(?!timing\(\)).)*?timing_type\s*:\s*" + kind + r"\s*;.*?\n\s*\}\n\s*\}",
                       re.S).search(text, pin.end())
    next_pin = re.compile(r'^\s*pin\("', re.M).search(text, pin.end())
    if group is None or (next_pin and group.start() > next_pin.start()):
        fail(f"{path}: pin {port} has no {kind} group")
    body = group.group(0)
    shifted = re.sub(r'values\(([^;]*)\);',
                     lambda values: "values(" + re.sub(r"-?[0-9.]+(?:[eE][-+]?\d+)?",
                                                       lambda number: f"{float(number.group(0)) + SHIFT:g}",
                                                       values.group(1)) + ");", body)
    if shifted == body:
        fail(f"{path}: no value in the {kind} group of {port}")
    path.write_text(text[:group.start()] + shifted + text[group.end():])


def scale_tables(path, pin, factor, chosen):
    # multiply the cell_rise and cell_fall values of the pin's timing groups that chosen picks
    text = path.read_text()
    match = re.search(r'^\s*pin\("' + re.escape(pin) + r'"\)\s*\{', text, re.M)
    if match is None:
        fail(f"{path}: no pin {pin}")
    start = match.end() - 1
    end = group_end(text, start)
    body = text[start:end]
    pieces = []
    position = 0
    scaled = 0
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        if timing.start() < position:
            continue
        close = group_end(body, timing.end() - 1)
        group = body[timing.start():close]
        if chosen(top_level(group[group.index("{"):])):
            group, count = re.subn(
                r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^;]*)(\);)",
                lambda table: table.group(1) + re.sub(r"-?[0-9.]+(?:[eE][-+]?\d+)?",
                                                      lambda number: f"{float(number.group(0)) * factor:.6g}",
                                                      table.group(2)) + table.group(3), group)
            scaled += count
        pieces.append(body[position:timing.start()] + group)
        position = close
    pieces.append(body[position:])
    if scaled == 0:
        fail(f"{path}: pin {pin} has no table to scale")
    path.write_text(text[:start] + "".join(pieces) + text[end:])
    return scaled


def port_figures(path, port):
    # setup and hold figures of one port in a ports file of the read-back: the top without
    # derates minus the block, and each top minus the block without CRPR
    for line in path.read_text().splitlines()[1:]:
        words = line.split(" ", 17)
        if len(words) >= 2 and words[1] == port:
            if len(words) < 18:
                fail(f"{path}: line not understood: {line}")
            figures = {}
            for check, first in (("setup", 2), ("hold", 9)):
                names = ("difference", "none", "instance", "every")
                values = [words[first + 2]] + words[first + 4:first + 7]
                figures[check] = {name: None if value == "-" else float(value) for name, value in zip(names, values)}
            return figures, words[17]
    fail(f"{path}: no port {port}")


def moved_by(figures, good, check, name):
    if figures[check][name] is None or good[check][name] is None:
        return None
    return figures[check][name] - good[check][name]


def copy_views(views, target, names):
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    shutil.copy(views / "tmu.lef", target / "tmu.lef")
    for name in names:
        shutil.copy(views / name, target / name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("final", type=Path)
    parser.add_argument("--late", default="tmu_{corner}_late.lib")
    parser.add_argument("--early", default="tmu_{corner}_early.lib")
    parser.add_argument("--judge", default="models")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    out = arguments.out.resolve()
    views = arguments.views.resolve()
    final = arguments.final.resolve()
    late = arguments.late.format(corner=CORNER)
    early = arguments.early.format(corner=CORNER)
    results = []

    # the read-back as it is, whose tables the faults are measured against
    status, text = readback(views, final, arguments, out / "good")
    if not (out / "good" / "ports_constraints.txt").is_file() or not re.search(r"^readback: (PASS|FAIL \d+ misses)",
                                                                               text, re.M):
        print(text[-3000:], file=sys.stderr)
        fail("the read-back without a fault did not give its tables")
    good = {port: port_figures(out / "good" / "ports_constraints.txt", port)[0]
            for port in (SETUP_PORT, HOLD_PORT, UNDERATED_PORT, WRONG_WAY_PORT)}
    judgments = arguments.judge.split(",")

    # a setup arc of the late model and a hold arc of the early model each 30 ps larger
    changed = out / "views_arcs"
    copy_views(views, changed, {late, early})
    shift_arc(changed / late, SETUP_PORT, "setup_rising")
    shift_arc(changed / early, HOLD_PORT, "hold_rising")
    status, text = readback(changed, final, arguments, out / "arcs")
    for port, check in ((SETUP_PORT, "setup"), (HOLD_PORT, "hold")):
        figures, verdict = port_figures(out / "arcs" / "ports_constraints.txt", port)
        moved = moved_by(figures, good[port], check, "difference")
        seen = (status == 1 and moved is not None and abs(moved + SHIFT) < 0.5
                and re.search(rf"^constraints {re.escape(port)}: .*\b{check} ", text, re.M) is not None)
        results.append((f"{check} arc of {port} {SHIFT:+g} ps",
                        seen, f"exit {status}, {check} moved by {'-' if moved is None else f'{moved:+.2f}'} ps, {verdict}"))

    # one output's late longest-path arc set back to its underated value, which the models as
    # they are must miss in setup
    underated = out / "views_underated"
    copy_views(views, underated, {late, early})
    scale_tables(underated / late, UNDERATED_PORT, 1 / LATE_FACTOR,
                 lambda group: re.search(r"timing_type\s*:\s*rising_edge\s*;", group) and "sdf_cond" not in group)
    status, text = readback(underated, final, arguments, out / "underated",
                            *([] if "models" in judgments else ["--judge", ",".join(judgments + ["models"])]))
    figures, verdict = port_figures(out / "underated" / "ports_constraints.txt", UNDERATED_PORT)
    moved = moved_by(figures, good[UNDERATED_PORT], "setup", "none")
    seen = (status == 1 and moved is not None and moved > SLACK_LIMIT
            and re.search(rf"^constraints {re.escape(UNDERATED_PORT)}: .*\bmodels setup ", text, re.M) is not None)
    results.append((f"late arc of {UNDERATED_PORT} divided by {LATE_FACTOR:g}", seen,
                    f"exit {status}, setup moved by {'-' if moved is None else f'{moved:+.2f}'} ps, {verdict}"))

    # One output's clock-to-output tables divided by the late factor twice, in both models, which
    # a top with the derates on every cell still reads optimistic in setup. A fault in one model
    # alone would not show, because the top times setup with the larger of the two models'
    # tables and hold with the smaller.
    wrong_way = out / "views_wrong_way"
    copy_views(views, wrong_way, {late, early})
    for name in {late, early}:
        scale_tables(wrong_way / name, WRONG_WAY_PORT, 1 / LATE_FACTOR ** 2,
                     lambda group: re.search(r"timing_type\s*:\s*rising_edge\s*;", group))
    status, text = readback(wrong_way, final, arguments, out / "wrong_way",
                            *([] if "pessimistic" in judgments else ["--judge", ",".join(judgments + ["pessimistic"])]))
    figures, verdict = port_figures(out / "wrong_way" / "ports_constraints.txt", WRONG_WAY_PORT)
    moved = moved_by(figures, good[WRONG_WAY_PORT], "setup", "every")
    seen = (status == 1 and moved is not None and moved > SLACK_LIMIT
            and re.search(rf"^constraints {re.escape(WRONG_WAY_PORT)}: .*\bpessimistic setup ", text, re.M) is not None)
    results.append((f"arcs of {WRONG_WAY_PORT} divided by {LATE_FACTOR:g} twice in both models", seen,
                    f"exit {status}, setup moved by {'-' if moved is None else f'{moved:+.2f}'} ps, {verdict}"))

    # the latest clock tree path arc of one clock in the late model derated
    derated = out / "views_clock_tree"
    copy_views(views, derated, {late, early})
    scale_tables(derated / late, DERATED_CLOCK, LATE_FACTOR,
                 lambda group: re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;", group))
    points = {(edge, transition) for (clock, kind, source, edge), table in clock_tree_arcs(derated / late).items()
              if (clock, kind) == (DERATED_CLOCK, "max") for transition, value in table}
    status, text = readback(derated, final, arguments, out / "clock_tree")
    insertion = re.findall(r"^insertion (\S+) (\S+) (\S+) at (\S+) ps, (\w+) model: ([-+0-9.]+) ps", text, re.M)
    expected = [item for item in insertion if item[:2] == (DERATED_CLOCK, "max_clock_tree_path") and item[4] == "late"]
    seen = (status == 1 and len(insertion) == len(expected) and {(item[2], item[3]) for item in expected} == points
            and all(float(item[5]) > SLACK_LIMIT for item in expected))
    results.append((f"{DERATED_CLOCK} max_clock_tree_path of the late model times {LATE_FACTOR:g}", seen,
                    f"exit {status}, {len(expected)} of {len(insertion)} insertion misses on the derated arc, "
                    f"whose tables have {len(points)} points"))

    # a missing early model
    missing = out / "views_missing"
    copy_views(views, missing, {late} - {early})
    status, text = readback(missing, final, arguments, out / "missing")
    results.append(("missing early model", status == 1 and f"missing {missing / early}" in text, f"exit {status}"))

    # reports of the good run taken away or cut short, judged again without the tools
    faults = {
        "no_report": ("top's report missing", "constraints/top/ports.json", "no ports.json"),
        "cut_entry": ("block's hold entry of one port missing", "second/block/ports.json", "lacks its setup or hold entry"),
        "cut_file": ("block's report cut short", "constraints/block/ports.json", "not understood"),
        "odd_insertion": ("block's insertion report with a line not understood", "insertion/insertion.txt",
                          "not understood"),
    }
    for name, (title, report, message) in faults.items():
        folder = out / name
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(out / "good", folder)
        path = folder / report
        if name == "no_report":
            path.unlink()
        elif name == "cut_entry":
            entries = json.loads(path.read_text())
            kept = [entry for entry in entries if not (entry["port"] == HOLD_PORT and entry["delay"] == "min")]
            if len(kept) != len(entries) - 1:
                fail(f"{path}: no hold entry of {HOLD_PORT}")
            path.write_text(json.dumps(kept))
        elif name == "cut_file":
            text = path.read_text()
            path.write_text(text[:len(text) // 2])
        else:
            text = path.read_text()
            if "\nClock hclk\n" not in text:
                fail(f"{path}: no latency report of hclk")
            path.write_text(text.replace("\nClock hclk\n", "\nClock hclk\nlatency of hclk\n", 1))
        status, text = readback(views, final, arguments, folder, "--tables-only")
        results.append((title, status == 1 and message in text, f"exit {status}"))

    for title, seen, detail in results:
        print(f"{'failed as expected' if seen else 'NOT DETECTED'}: {title} ({detail})")
    missed = [title for title, seen, detail in results if not seen]
    if missed:
        fail(f"{len(missed)} of {len(results)} planted faults passed the read-back: {', '.join(missed)}")
    print(f"views-readback-bad: {len(results)} of {len(results)} planted faults failed the read-back")


if __name__ == "__main__":
    main()
