#!/usr/bin/env python3

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

READBACK = Path(__file__).resolve().parent / "readback.py"
CORNER = "SS"
SHIFT = 30.0
# an input of its own group in every release, with a setup arc in the late model and a hold arc
# in the early one
SETUP_PORT = "act_rd_ready"
HOLD_PORT = "gather_ready"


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


def port_figures(path, port):
    # setup and hold differences of one port in a ports file of the read-back
    for line in path.read_text().splitlines()[1:]:
        words = line.split(" ", 15)
        if len(words) >= 2 and words[1] == port:
            if len(words) < 16:
                fail(f"{path}: line not understood: {line}")
            difference = {"setup": words[4], "hold": words[10]}
            return ({check: None if value == "-" else float(value) for check, value in difference.items()},
                    words[15])
    fail(f"{path}: no port {port}")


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
    good = {port: port_figures(out / "good" / "ports_constraints.txt", port)[0] for port in (SETUP_PORT, HOLD_PORT)}

    # a setup arc of the late model and a hold arc of the early model each 30 ps larger
    changed = out / "views_arcs"
    shutil.rmtree(changed, ignore_errors=True)
    changed.mkdir(parents=True)
    shutil.copy(views / "tmu.lef", changed / "tmu.lef")
    for name in {late, early}:
        shutil.copy(views / name, changed / name)
    shift_arc(changed / late, SETUP_PORT, "setup_rising")
    shift_arc(changed / early, HOLD_PORT, "hold_rising")
    status, text = readback(changed, final, arguments, out / "arcs")
    for port, check in ((SETUP_PORT, "setup"), (HOLD_PORT, "hold")):
        figures, verdict = port_figures(out / "arcs" / "ports_constraints.txt", port)
        moved = None if None in (figures[check], good[port][check]) else figures[check] - good[port][check]
        seen = (status == 1 and moved is not None and abs(moved + SHIFT) < 0.5
                and re.search(rf"^constraints {re.escape(port)}: .*\b{check} ", text, re.M) is not None)
        results.append((f"{check} arc of {port} {SHIFT:+g} ps",
                        seen, f"exit {status}, {check} moved by {'-' if moved is None else f'{moved:+.2f}'} ps, {verdict}"))

    # a missing early model
    missing = out / "views_missing"
    shutil.rmtree(missing, ignore_errors=True)
    missing.mkdir(parents=True)
    shutil.copy(views / "tmu.lef", missing / "tmu.lef")
    if late != early:
        shutil.copy(views / late, missing / late)
    status, text = readback(missing, final, arguments, out / "missing")
    results.append(("missing early model", status == 1 and f"missing {missing / early}" in text, f"exit {status}"))

    # reports of the good run taken away or cut short, judged again without the tools
    faults = {
        "no_report": ("top's report missing", "constraints/top/ports.json", "no ports.json"),
        "cut_entry": ("block's hold entry of one port missing", "second/block/ports.json", "lacks its setup or hold entry"),
        "cut_file": ("block's report cut short", "constraints/block/ports.json", "not understood"),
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
        else:
            text = path.read_text()
            path.write_text(text[:len(text) // 2])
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
