#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

PASS = re.compile(r"^RESET OFFSET PASS: seed (\d+), (\d+) resets, (\d+) first-stage edges late, "
                  r"(\d+) stalled-merge assertions, rst and rst_gate apart in (\d+) cycles$")
ENDED = re.compile(r"RESET OFFSET FAIL: |^BENCH FAIL$")
ORDER = re.compile(r"^rst_gate against rst at (assertion|release): together (\d+), early (\d+), late (\d+)$")
STAGE = re.compile(r"^first stage \S+: (\d+) edges of rst_n, (\d+) resolved a cycle late$")
STALLED = re.compile(r"^merge lanes stalled at the first forced edge of (\d+) assertions, (\d+) of them "
                     r"with a first stage late, (\d+) with rst_gate ahead of rst$")
ERROR = re.compile(r"^ERROR \d+ ps: (.*)$")
HOLD = re.compile(r"^(.+?) \(\S+\): (\d+ state bits changed|registers with a reset hold)")


def read_rows(out, lanes):
    expected = [line.split() for line in Path(lanes).read_text().splitlines() if line.strip()]
    rows = []
    for index, plusargs in enumerate(expected):
        seed = next((word.split("=", 1)[1] for word in plusargs if word.startswith("+seed=")), "?")
        path = Path(out) / "rows" / str(index) / "stdout"
        lines = path.read_text().splitlines() if path.is_file() else None
        rows.append((seed, lines))
    if not rows:
        sys.exit(f"check_runs: {lanes} holds no run")
    return rows


def check_pass(rows):
    totals = {"runs": 0, "resets": 0, "late": 0, "stalled": 0, "apart": 0, "edges": 0, "stalled_late": 0}
    orders = {"assertion": [0, 0, 0], "release": [0, 0, 0]}
    failed = []
    for seed, lines in rows:
        if lines is None:
            failed.append(f"seed {seed}: no output")
            continue
        result = next(filter(None, map(PASS.match, lines)), None)
        if result is None:
            errors = [line for line in lines if ERROR.match(line)]
            failed.append(f"seed {seed}: no RESET OFFSET PASS line" + (f", first error: {errors[0]}" if errors else ""))
            continue
        totals["runs"] += 1
        for key, value in zip(("resets", "late", "stalled", "apart"), result.groups()[1:]):
            totals[key] += int(value)
        for line in lines:
            if match := ORDER.match(line):
                for position in range(3):
                    orders[match.group(1)][position] += int(match.group(position + 2))
            elif match := STAGE.match(line):
                totals["edges"] += int(match.group(1))
            elif match := STALLED.match(line):
                totals["stalled_late"] += int(match.group(2))

    for line in failed:
        print(f"reset offset: {line}", file=sys.stderr)

    print(f"first stages: {totals['late']} of {totals['edges']} edges of rst_n resolved a cycle late")
    for edge, (together, early, late) in orders.items():
        print(f"rst_gate against rst at {edge}: together {together}, early {early}, late {late}")
    print(f"merge lanes stalled at {totals['stalled']} assertions, {totals['stalled_late']} of them with a first stage late")
    if failed:
        print(f"reset offset: FAIL, {len(failed)} of {len(rows)} runs without a pass")
        return 1
    if totals["apart"]:
        print(f"reset offset: FAIL, rst and rst_gate apart in {totals['apart']} cycles, expected 0")
        return 1
    print(f"reset offset: {totals['resets']} resets in {totals['runs']} runs pass, "
          f"rst and rst_gate apart in {totals['apart']} cycles")
    return 0


def check_fault(rows, expect, allow, label):
    failed = []
    expected_errors = 0
    first = None
    for seed, lines in rows:
        if lines is None:
            failed.append(f"seed {seed}: no output")
            continue
        if any(PASS.match(line) for line in lines):
            failed.append(f"seed {seed}: passed")
            continue
        if not any(ENDED.search(line) for line in lines):
            failed.append(f"seed {seed}: ended without a verdict")
            continue
        found = 0
        other = None
        for line in lines:
            error = ERROR.match(line)
            if error is None:
                continue
            hold = HOLD.match(error.group(1))
            unit = hold.group(1) if hold else None
            if unit == expect and hold.group(2).endswith("state bits changed"):
                found += 1
                first = first or line
            elif unit not in [expect] + allow:
                other = other or line
        if other:
            failed.append(f"seed {seed}: another error, {other}")
        elif found == 0:
            failed.append(f"seed {seed}: failed, but no hold error of the {expect}")
        expected_errors += found

    for line in failed:
        print(f"reset offset bad ({label}): {line}", file=sys.stderr)
    if failed:
        print(f"reset offset bad ({label}): NOT DETECTED in {len(failed)} of {len(rows)} runs")
        return 1
    print(f"reset offset bad ({label}): {len(rows)} of {len(rows)} runs failed, {expected_errors} hold errors of the {expect}")
    print(f"first: {first}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Judge the runs of the reset offset simulation.")
    parser.add_argument("--out", required=True, help="output folder of the runs")
    parser.add_argument("--lanes", required=True, help="plusargs of the runs, one run a line")
    parser.add_argument("--expect", help="unit whose hold checker must fail every run")
    parser.add_argument("--allow", action="append", default=[], help="unit whose hold errors may come as well")
    parser.add_argument("--label", default="fault", help="name of the fault in the report")
    arguments = parser.parse_args()

    rows = read_rows(arguments.out, arguments.lanes)
    if arguments.expect:
        return check_fault(rows, arguments.expect, arguments.allow, arguments.label)
    return check_pass(rows)


if __name__ == "__main__":
    sys.exit(main())
