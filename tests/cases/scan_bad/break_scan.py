#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.dont_write_bytecode = True
sys.path.insert(0, str(REPOSITORY / "scripts"))
from scan_shift import PLAIN_NAME, read_chain_file

ROW = re.compile(r"^(\d+)\s+\S+\s+\d+\s+\d+\s+\d+\s+\S+\s+(?:\d+ \S+|none)\s+"
                 r"(pass|fail at \d+)\s+(pass|fail at \d+)\s+(pass|FAIL)$")


def instance_span(text, name):
    token = name if PLAIN_NAME.match(name) else "\\" + name
    matches = list(re.finditer(rf"(?m)^\s*\S+\s+{re.escape(token)}(?=[\s(])\s*\(", text))
    if len(matches) != 1:
        sys.exit(f"break_scan: instance {name} found {len(matches)} times")
    end = text.index(";", matches[0].end())
    return matches[0].start(), end


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.compile(r"\.SI\(\s*([^()]*?)\s*\)").search(text, start, end)
    if match is None:
        sys.exit(f"break_scan: {name} has no SI connection")
    return match


def replace_scan_input(text, name, net):
    match = scan_input(text, name)
    return text[:match.start(1)] + net + text[match.end(1):]


def tie_test_enable(text, name):
    start, end = instance_span(text, name)
    match = re.compile(r"\.SE\(\s*([^()]*?)\s*\)").search(text, start, end)
    if match is None:
        sys.exit(f"break_scan: {name} has no SE connection")
    return text[:match.start(1)] + "1'b0" + text[match.end(1):]


def flop(chains, place):
    chain, position = (int(value) for value in place.split(":"))
    if chain not in chains:
        sys.exit(f"break_scan: no chain {chain}")
    flops = chains[chain]["flops"]
    if position >= len(flops):
        sys.exit(f"break_scan: chain {chain} has no position {position}")
    return chain, flops[position]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()

    good = Path(arguments.netlist).read_text()
    chains = read_chain_file(arguments.chains)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    missed = 0
    faults = [line.split() for line in Path(arguments.faults).read_text().splitlines()
              if line.strip() and not line.startswith("#")]
    for number, (kind, *places) in enumerate(faults):
        text = good
        if kind == "swap" and len(places) == 2:
            (first_chain, first), (second_chain, second) = (flop(chains, place) for place in places)
            first_net = scan_input(text, first).group(1)
            second_net = scan_input(text, second).group(1)
            text = replace_scan_input(text, first, second_net)
            text = replace_scan_input(text, second, first_net)
            broken = {first_chain, second_chain}
        elif kind == "open" and len(places) == 1:
            chain, name = flop(chains, places[0])
            text = replace_scan_input(text, name, "scan_bad_open")
            declaration = re.search(r"(?m)^\s*wire\b", text)
            text = text[:declaration.start()] + " wire scan_bad_open;\n" + text[declaration.start():]
            broken = {chain}
        elif kind == "test-low" and len(places) == 1:
            # the chains behind this clock gate depend on the placement, so any may fail
            text = tie_test_enable(text, places[0])
            broken = None
        else:
            sys.exit(f"break_scan: cannot read fault '{' '.join([kind] + places)}'")

        label = f"{kind} {' '.join(places)}"
        bad = work / f"fault_{number}" / "tmu.v"
        bad.parent.mkdir(parents=True, exist_ok=True)
        bad.write_text(text)
        print(f"== {label}: {bad}")
        result = subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "scan_shift.py"), str(bad),
                                 "--chains", arguments.chains, "--work", str(bad.parent / "run"),
                                 "--verilator", arguments.verilator, "--threads", arguments.threads],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        rows = {int(match.group(1)): match.groups()[1:] for match in
                (ROW.match(line) for line in result.stdout.splitlines()) if match}
        problems = []
        if result.returncode != 1:
            problems.append(f"exit status {result.returncode}, not 1")
        if sorted(rows) != sorted(chains):
            problems.append("the table does not list every chain")
        shifted = {chain for chain, (walking, mixed, _) in rows.items() if walking != "pass" or mixed != "pass"}
        failed = {chain for chain, (_, _, verdict) in rows.items() if verdict == "FAIL"}
        if broken is None:
            if not shifted:
                problems.append("no chain was failed by the shift simulation")
            if failed != shifted:
                problems.append("the chain trace and the shift simulation disagree")
        else:
            for chain in sorted(broken - (shifted & failed)):
                problems.append(f"chain {chain} was not failed by the shift simulation")
            for chain in sorted(failed - broken):
                problems.append(f"chain {chain} failed, but its links are intact")
        for problem in problems:
            print(f"break_scan: {label}: {problem}")
        missed += bool(problems)

    if missed:
        print(f"break_scan: {missed} of {len(faults)} faults were not detected")
        return 1
    print(f"break_scan: the scan shift failed on all {len(faults)} faults, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
