#!/usr/bin/env python3

import os
import re
import subprocess
import sys
from pathlib import Path


def main():
    faults_file, good_def, floorplan, chains, netlist, work = sys.argv[1:7]
    text = Path(good_def).read_text()
    environment = dict(os.environ)
    expected = []
    for line in Path(faults_file).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fault, message = (part.strip() for part in line.split("|", 1))
        kind, *words = fault.split()
        expected.append(message)
        if kind == "turn":
            pattern = rf"(^\s*- {re.escape(words[0])} \S+ \+ \w+ \( -?\d+ -?\d+ \) )\w+ ;"
            text, count = re.subn(pattern, rf"\g<1>{words[1]} ;", text, flags=re.M)
        elif kind == "move":
            pattern = rf"(^\s*- {re.escape(words[0])} \+ NET .*?\+ (?:FIXED|PLACED) \( )-?\d+ -?\d+( \))"
            text, count = re.subn(pattern, rf"\g<1>{words[1]} {words[2]}\g<2>", text, flags=re.M | re.S)
        elif kind == "unhook":
            pattern = rf"(^\s*- {re.escape(words[0])} \( PIN {re.escape(words[0])} \) )\( \S+ \S+ \)"
            text, count = re.subn(pattern, r"\g<1>", text, flags=re.M)
        elif kind == "stack":
            target = re.search(rf"^\s*- {re.escape(words[1])} \S+ \+ \w+ (\( -?\d+ -?\d+ \))", text, flags=re.M)
            pattern = rf"(^\s*- {re.escape(words[0])} \S+ \+ \w+ )\( -?\d+ -?\d+ \)"
            count = 0
            if target:
                text, count = re.subn(pattern, rf"\g<1>{target.group(1)}", text, flags=re.M)
        elif kind == "die":
            corners = " ".join(f"( {x} {y} )" for x, y in zip(words[0::2], words[1::2]))
            text, count = re.subn(r"^DIEAREA .*;$", f"DIEAREA {corners} ;", text, flags=re.M)
        elif kind == "add":
            name, master, x, y, orient = words
            line = f"- {name} {master} + PLACED ( {x} {y} ) {orient} ;\n"
            text, count = re.subn(r"^END COMPONENTS", lambda match: line + match.group(0), text, flags=re.M)
            text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + 1} ;", text,
                          count=1, flags=re.M)
        elif kind == "setting":
            environment[words[0]] = " ".join(words[1:])
            count = 1
        else:
            sys.exit(f"break_placement: unknown fault {kind}")
        if count != 1:
            sys.exit(f"break_placement: fault '{fault}' matched {count} places in {good_def}")

    bad_def = Path(work) / "placement_bad.def"
    bad_def.write_text(text)
    result = subprocess.run([sys.executable, "scripts/check_placement.py", "--def", str(bad_def),
                             "--floorplan", floorplan, "--chains", chains, "--netlist", netlist],
                            env=environment, capture_output=True, text=True)
    print(result.stdout, end="")
    missed = [m for m in expected if m not in result.stdout]
    for message in missed:
        print(f"break_placement: the check did not report '{message}'")
    if result.returncode != 1 or missed:
        print("break_placement: the check let a bad placement through")
        return 1
    print(f"break_placement: the check failed on all {len(expected)} faults, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
