#!/usr/bin/env python3
"""Two netlists compared register by register with eqcheck.

diff:  lists the compare points that differ (registers, output ports, clock-gate enables and
       macro inputs) as lines 'output PORT' and 'data INSTANCE [PIN]'; exit 0 when the run ends
       with points that differ and none undecided, 1 otherwise.
proof: exit 0 only when eqcheck proves the two equal.
Both take the scan outputs off copies of the netlists and hold scan_en and test_mode at 0.
--match names registers of the candidate that stand for registers of the golden under another
name (a spare flop that keeps its own instance name): lines 'INSTANCE RTL_REGISTER POLARITY'.
Each entry must match one instance of the candidate and one register of the golden, and the
candidate's copy takes the golden register's name.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def strip_scan_outputs(source, target):
    result = subprocess.run([sys.executable, "scripts/strip_scan_outputs.py", source, target])
    if result.returncode != 0:
        fail(f"could not take the scan outputs off {source}")


def instance_names(path):
    names = {}
    for line in open(path):
        match = re.match(r"\s*\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match:
            name = match.group(1)
            names[name[1:] if name.startswith("\\") else name] = name
    return names


def apply_matches(match_file, golden, candidate):
    """Rename the matched instances in the candidate's copy; returns the job lines it needs."""
    golden_names = instance_names(golden)
    candidate_names = instance_names(candidate)
    renames = {}
    polarities = set()
    for number, line in enumerate(open(match_file), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or words[2] not in ("same", "inverted"):
            fail(f"{match_file} line {number}: unread entry '{line.strip()}'")
        instance, register, polarity = words
        if instance not in candidate_names:
            fail(f"{match_file} line {number}: no instance {instance} in the candidate")
        found = [name for name in golden_names if name == register or name.startswith(register + "$")]
        if len(found) != 1:
            fail(f"{match_file} line {number}: {len(found)} registers of the golden match {register}")
        if found[0] in candidate_names:
            fail(f"{match_file} line {number}: the candidate already has an instance {found[0]}")
        renames[candidate_names[instance]] = "\\" + found[0] + " "
        polarities.add(polarity)
        print(f"match: {instance} stands for {found[0]} ({polarity})")
    if not renames:
        fail(f"{match_file} has no entry")
    text = open(candidate).read()
    for old, new in renames.items():
        pattern = re.compile(r"(^\s*\w+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + new + m.group(2).lstrip(), text)
        if count != 1:
            fail(f"instance {old} was found {count} times in the candidate")
    open(candidate, "w").write(text)
    return ["polarity: either"] if "inverted" in polarities else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=["diff", "proof"], required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--points")
    parser.add_argument("--match")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--eqcheck", default="eqcheck")
    arguments = parser.parse_args()

    work = os.path.realpath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(f"{work}/in")
    strip_scan_outputs(arguments.golden, f"{work}/in/golden.v")
    strip_scan_outputs(arguments.candidate, f"{work}/in/candidate.v")
    extra = []
    if arguments.match:
        extra = apply_matches(arguments.match, f"{work}/in/golden.v", f"{work}/in/candidate.v")
    libraries = ", ".join(f"'{os.path.realpath(path)}'" for path in arguments.libs)
    lines = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        "verilog_design1_top: 'tmu'",
        "verilog_design2_top: 'tmu'",
        f"liberty_files: [{libraries}]",
        "registers: paired",
        "clock: ['clk', 'hclk']",
        "control_rule: off",
        "constants: {scan_en: 0, test_mode: 0}",
        f"threads: {arguments.threads}",
        "budget_wall_s: 1800",
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
    ]
    if arguments.mode == "diff":
        lines.insert(5, "search: points")
    lines += extra
    open(f"{work}/job.yaml", "w").write("\n".join(lines) + "\n")
    with open(f"{work}/run.log", "w") as log:
        result = subprocess.run([arguments.eqcheck, "--config", "job.yaml"], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT)
    try:
        report = json.load(open(f"{work}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"eqcheck wrote no readable report ({error}), exit {result.returncode}")
    verdict = report.get("verdict", "")
    print(f"eqcheck exit {result.returncode}: {verdict}: {report.get('why', '')}")

    if arguments.mode == "proof":
        if result.returncode != 0 or verdict != "EQUIVALENT":
            fail("the netlists are not proved equal")
        print("equivalence: proved equal, register by register")
        return

    reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    diagnosis = report.get("diagnosis", {})
    if result.returncode != 2 or len(reasons) != 1:
        fail(f"the run did not end with a list of points (exit {result.returncode})")
    # the reason's own counts, since the diagnosis after it may stop early and count the rest
    counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reasons[0].get("detail", ""))
    if not counts:
        fail(f"unread reason '{reasons[0].get('detail')}'")
    if int(counts.group(2)) != 0:
        fail(f"{counts.group(2)} points are undecided")
    points = []
    for item in reasons[0].get("objects", []):
        kind, _, name = item.partition(" ")
        if kind != "differs":
            fail(f"unread point '{item}'")
        if ":" in name:
            instance, _, pin = name.rpartition(":")
            points.append(f"data {instance}" if pin == "data" else f"data {instance} {pin}")
        else:
            points.append(f"output {name}")
    if len(points) != reasons[0].get("objects_count"):
        fail("the report lists fewer points than it counts")
    with open(arguments.points, "w") as out:
        out.write(f"# generated by tools/equiv_netlists.py: points of {arguments.golden} that differ from "
                  f"{arguments.candidate}\n")
        for point in points:
            out.write(point + "\n")
        for item in diagnosis.get("unmatched", []):
            out.write(f"# unmatched in the {item.get('design')}: {item.get('register')} ({item.get('cause')})\n")
    print(f"equivalence: {len(points)} points differ, listed in {arguments.points}")


if __name__ == "__main__":
    main()
