#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

PASS = re.compile(r"^RESET OFFSET PASS: seed (\d+), (\d+) resets, (\d+) first-stage edges late, "
                  r"(\d+) stalled-merge assertions, rst_gate high with rst low in (\d+) cycles, "
                  r"rst high with rst_gate low in (\d+) cycles at assertions and (\d+) at releases$")
ENDED = re.compile(r"RESET OFFSET FAIL: |^BENCH FAIL$")
ORDER = re.compile(r"^rst_gate against rst at (assertion|release): 2 or more ahead (\d+), 1 ahead (\d+), "
                   r"together (\d+), 1 behind (\d+), 2 or more behind (\d+)$")
GATE_ALONE = re.compile(r"^rst_gate high with rst low in (\d+) clk cycles at assertions and (\d+) at releases$")
STAGE = re.compile(r"^first stage \S+: (\d+) edges of rst_n, (\d+) resolved a cycle late$")
STALLED = re.compile(r"^merge lanes stalled at the first reset edge of (\d+) assertions, (\d+) of them "
                     r"with a first stage late, (\d+) with rst ahead of rst_gate, (\d+) with rst_gate ahead of rst$")
LATE = re.compile(r"^rst after three clk edges at (\d+) assertions and (\d+) releases, rst_gate at (\d+) "
                  r"assertions and (\d+) releases$")
LAYERS = re.compile(r"^(\d+) layers checked after \d+ resets$")
UNIT = re.compile(r"^(.+?): hold check armed at (\d+) clk edges, (\d+) more with its own enable, (\d+) releases checked$")
ERROR = re.compile(r"^ERROR \d+ ps: (.*)$")
HOLD = re.compile(r"^(.+?) \(\S+\): (\d+ state bits changed|registers with a reset hold)")
KINDS = (
    (re.compile(r"^rst_gate high with rst low "), "rst_gate high with rst low"),
    (re.compile(r"^rst_gate (rose|fell) "), "reset order"),
    (re.compile(r"^rst(_gate)? (low|high) \d+ clk edges after rst_n "), "reset timing"),
)
ORDER_NAMES = ("2 or more ahead", "1 ahead", "together", "1 behind", "2 or more behind")
UNITS = 5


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


def read_figures(lines):
    figures = {"orders": {"assertion": [0] * 5, "release": [0] * 5}, "gate_alone": [0, 0], "edges": 0, "late": [0] * 4,
               "stalled": [0] * 4, "layers": 0, "units": {}}
    for line in lines:
        if match := ORDER.match(line):
            for position in range(5):
                figures["orders"][match.group(1)][position] += int(match.group(position + 2))
        elif match := GATE_ALONE.match(line):
            figures["gate_alone"] = [int(match.group(1)), int(match.group(2))]
        elif match := STAGE.match(line):
            figures["edges"] += int(match.group(1))
        elif match := STALLED.match(line):
            figures["stalled"] = [int(value) for value in match.groups()]
        elif match := LATE.match(line):
            figures["late"] = [int(value) for value in match.groups()]
        elif match := LAYERS.match(line):
            figures["layers"] = int(match.group(1))
        elif match := UNIT.match(line):
            figures["units"][match.group(1)] = [int(match.group(2)), int(match.group(3))]
    return figures


def add(total, part):
    return [first + second for first, second in zip(total, part)]


def check_pass(rows):
    totals = {"runs": 0, "resets": 0, "late": 0, "gate_alone": 0, "rst_alone": [0, 0], "edges": 0, "layers": 0,
              "armed": 0}
    late = [0] * 4
    stalled = [0] * 4
    orders = {"assertion": [0] * 5, "release": [0] * 5}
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
        figures = read_figures(lines)
        if len(figures["units"]) != UNITS:
            failed.append(f"seed {seed}: {len(figures['units'])} hold check lines, expected {UNITS}")
            continue
        totals["runs"] += 1
        totals["resets"] += int(result.group(2))
        totals["late"] += int(result.group(3))
        totals["gate_alone"] += int(result.group(5))
        totals["rst_alone"] = add(totals["rst_alone"], [int(result.group(6)), int(result.group(7))])
        totals["edges"] += figures["edges"]
        totals["layers"] += figures["layers"]
        totals["armed"] += sum(armed + active for armed, active in figures["units"].values())
        late = add(late, figures["late"])
        stalled = add(stalled, figures["stalled"])
        for edge in orders:
            orders[edge] = add(orders[edge], figures["orders"][edge])

    for line in failed:
        print(f"reset offset: {line}", file=sys.stderr)

    print(f"first stages: {totals['late']} of {totals['edges']} edges of rst_n resolved a cycle late")
    for edge, counts in orders.items():
        print(f"rst_gate against rst at {edge}: " + ", ".join(f"{name} {count}" for name, count in zip(ORDER_NAMES, counts)))
    print(f"rst three clk edges behind rst_n at {late[0]} assertions and {late[1]} releases, "
          f"rst_gate at {late[2]} assertions and {late[3]} releases")
    print(f"merge lanes stalled at {stalled[0]} assertions, {stalled[1]} of them with a first stage late, "
          f"{stalled[2]} with rst ahead of rst_gate, {stalled[3]} with rst_gate ahead of rst")
    print(f"{totals['layers']} layers matched the model")
    if failed:
        print(f"reset offset: FAIL, {len(failed)} of {len(rows)} runs without a pass")
        return 1
    if totals["gate_alone"] or totals["armed"]:
        print(f"reset offset: FAIL, rst_gate high with rst low in {totals['gate_alone']} cycles, expected 0")
        return 1
    print(f"reset offset: {totals['resets']} resets in {totals['runs']} runs pass, rst_gate high with rst low in "
          f"0 cycles (hold checks never armed), rst high with rst_gate low in {totals['rst_alone'][0]} cycles "
          f"at assertions and {totals['rst_alone'][1]} at releases")
    return 0


def error_kind(text):
    hold = HOLD.match(text)
    if hold:
        return hold.group(1), hold.group(2).endswith("state bits changed")
    for pattern, kind in KINDS:
        if pattern.match(text):
            return kind, True
    return None, False


def check_fault(rows, expect, allow, label):
    failed = []
    found = dict.fromkeys(expect, 0)
    first = dict.fromkeys(expect)
    ended = 0
    gate_alone = [0, 0]
    gate_wrong = [0, 0]
    stalled_gate_first = 0
    armed = {}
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
        seen = dict.fromkeys(expect, 0)
        other = None
        for line in lines:
            error = ERROR.match(line)
            if error is None:
                continue
            kind, counts = error_kind(error.group(1))
            if kind in expect and counts:
                seen[kind] += 1
                first[kind] = first[kind] or line
            elif kind not in expect + allow:
                other = other or line
        if other:
            failed.append(f"seed {seed}: another error, {other}")
        for kind, count in seen.items():
            if count == 0:
                failed.append(f"seed {seed}: failed, but no error of kind '{kind}'")
            found[kind] += count

        # figures of the runs that reached their end
        if any(GATE_ALONE.match(line) for line in lines):
            figures = read_figures(lines)
            ended += 1
            gate_alone = add(gate_alone, figures["gate_alone"])
            gate_wrong = add(gate_wrong, [sum(figures["orders"]["assertion"][:2]), sum(figures["orders"]["release"][3:])])
            stalled_gate_first += figures["stalled"][3]
            for unit, (count, _) in figures["units"].items():
                armed[unit] = armed.get(unit, 0) + count

    for line in failed:
        print(f"reset offset bad ({label}): {line}", file=sys.stderr)
    if failed:
        print(f"reset offset bad ({label}): NOT DETECTED in {len(failed)} of {len(rows)} runs")
        return 1
    print(f"reset offset bad ({label}): {len(rows)} of {len(rows)} runs failed, "
          + ", ".join(f"{count} errors of kind '{kind}'" for kind, count in found.items()))
    if ended:
        print(f"reset offset bad ({label}): in {ended} runs that reached their end, rst_gate rose before rst at "
              f"{gate_wrong[0]} assertions ({stalled_gate_first} with the merge lanes stalled) and fell after it at "
              f"{gate_wrong[1]} releases, high with rst low in {gate_alone[0]} cycles at assertions and "
              f"{gate_alone[1]} at releases")
        print(f"reset offset bad ({label}): hold checks armed at "
              + ", ".join(f"{count} clk edges for the {unit}" for unit, count in armed.items()))
    for kind, line in first.items():
        print(f"first of kind '{kind}': {line}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Judge the runs of the reset offset simulation.")
    parser.add_argument("--out", required=True, help="output folder of the runs")
    parser.add_argument("--lanes", required=True, help="plusargs of the runs, one run a line")
    parser.add_argument("--expect", action="append", default=[],
                        help="unit whose hold checker, or kind of reset fault, must fail every run")
    parser.add_argument("--allow", action="append", default=[], help="unit or kind whose errors may come as well")
    parser.add_argument("--label", default="fault", help="name of the fault in the report")
    arguments = parser.parse_args()

    rows = read_rows(arguments.out, arguments.lanes)
    if arguments.expect:
        return check_fault(rows, arguments.expect, arguments.allow, arguments.label)
    return check_pass(rows)


if __name__ == "__main__":
    sys.exit(main())
