#!/usr/bin/env python3

import os
import re
import subprocess
import sys
from pathlib import Path


def main():
    faults_file, good_def, floorplan, chains, netlist, used_spares, work = sys.argv[1:8]
    text = Path(good_def).read_text()
    chain_lines = Path(chains).read_text().splitlines()
    used_list = Path(used_spares).read_text()
    environment = dict(os.environ)
    expected = []
    added_nets = 0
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
        elif kind == "use":
            # a copy of the list of used spares gains the spare
            used_list += " ".join(words) + "\n"
            count = 1
        elif kind == "stitch":
            # the spare becomes the last flop of the chain, wired as a metal-only change would do it,
            # in the DEF and in a copy of the chain list, but stays out of the list of used spares
            name, chain = words
            port = re.search(rf"^\s*- scan_out\[{chain}\] \( PIN scan_out\[{chain}\] \) \( (\S+) \S+ \)", text, re.M)
            header = next((index for index, entry in enumerate(chain_lines) if entry.startswith(f"chain {chain} ")),
                          None)
            count = 0
            if port and header is not None and text.count(f"( {name} SI )") == 1 \
                    and text.count(f"( {port.group(1)} A )") == 1:
                text = text.replace(f"( {name} SI ) ", "").replace(f"( {name} SI )", "")
                text = text.replace(f"( {port.group(1)} A )", f"( {name} SI )")
                added_nets += 1
                net = f"    - scan_bad_spare_{added_nets} ( {name} QN ) ( {port.group(1)} A ) + USE SIGNAL ;\n"
                text, count = re.subn(r"^END NETS", lambda match: net + match.group(0), text, flags=re.M)
                text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;", text,
                              count=1, flags=re.M)
                end = header + 1
                while end < len(chain_lines) and chain_lines[end].startswith("  "):
                    end += 1
                link = " inverting" if len(chain_lines[end - 1].split()) == 2 else ""
                chain_lines.insert(end, f"  {name}{link}")
        else:
            sys.exit(f"break_placement: unknown fault {kind}")
        if count != 1:
            sys.exit(f"break_placement: fault '{fault}' matched {count} places in {good_def}")

    bad_def = Path(work) / "placement_bad.def"
    bad_def.write_text(text)
    bad_chains = Path(work) / "placement_bad_chains.txt"
    bad_chains.write_text("\n".join(chain_lines) + "\n")
    bad_used = Path(work) / "placement_bad_used_spares.txt"
    bad_used.write_text(used_list)
    result = subprocess.run([sys.executable, "scripts/check_placement.py", "--def", str(bad_def),
                             "--floorplan", floorplan, "--chains", str(bad_chains), "--netlist", netlist,
                             "--used-spares", str(bad_used)],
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
