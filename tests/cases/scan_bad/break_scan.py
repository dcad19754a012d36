#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.dont_write_bytecode = True
sys.path.insert(0, str(REPOSITORY / "scripts"))
from scan_chains import PLAIN_NAME, read_description
from spare_table import read_used_spares

ROW = re.compile(r"^(\d+)\s+\S+\s+\d+\s+\d+\s+(?:odd|even)\s+(?:\d+ \S+|none)\s+"
                 r"(pass|none|fail at \d+)\s+(pass|none|fail at \d+)\s+(pass|FAIL)$")
SPARE_FLOP = re.compile(r"(?m)^\s*(\S+)\s+(spare_\d+_flop_\d+)\s*\(")


def stop(message):
    sys.exit(f"break_scan: {message}")


def instance_span(text, name):
    token = name if PLAIN_NAME.match(name) else "\\" + name
    matches = list(re.finditer(rf"(?m)^\s*\S+\s+{re.escape(token)}(?=[\s(])\s*\(", text))
    if len(matches) != 1:
        stop(f"instance {name} found {len(matches)} times")
    end = text.index(";", matches[0].end())
    return matches[0].start(), end


def connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(rf"\.{pin}\(\s*([^()]*?)\s*\)").search(text, start, end)
    if match is None:
        stop(f"{name} has no {pin} connection")
    return match


def replace_connection(text, name, pin, net):
    match = connection(text, name, pin)
    return text[:match.start(1)] + net + text[match.end(1):]


def declare(text, net):
    declaration = re.search(r"(?m)^\s*wire\b", text)
    return text[:declaration.start()] + f" wire {net};\n" + text[declaration.start():]


# the cell that drives scan_out[chain], and its other (input) connection
def port_buffer(text, chain):
    port = re.search(rf"\(\s*scan_out\[{chain}\]\s*\)", text)
    if port is None:
        stop(f"no cell drives scan_out[{chain}]")
    start = text.rindex(";", 0, port.start()) + 1
    end = text.index(";", port.end())
    statement = text[start:end]
    pins = re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", statement)
    inputs = [(pin, net) for pin, net in pins if net != f"scan_out[{chain}]"]
    if len(inputs) != 1:
        stop(f"the driver of scan_out[{chain}] is not a buffer")
    name = statement.split("(")[0].split()[1]
    return (name[1:] if name.startswith("\\") else name), inputs[0][0]


def flop(chains, place):
    chain, position = (int(value) for value in place.split(":"))
    if chain not in chains:
        stop(f"no chain {chain}")
    flops = chains[chain]["flops"]
    if not -len(flops) <= position < len(flops):
        stop(f"chain {chain} has no position {position}")
    return chain, flops[position]


def free_spare(text, chains, used):
    chained = {name for entry in chains.values() for name in entry["flops"]}
    spares = sorted(name for _, name in SPARE_FLOP.findall(text) if name not in chained and name not in used)
    if not spares:
        stop("the netlist has no free spare flop")
    return spares[0], next(cell for cell, name in SPARE_FLOP.findall(text) if name == spares[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--description", required=True, help="chain description of the netlist")
    parser.add_argument("--used-spares", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()

    good = Path(arguments.netlist).read_text()
    chains, _ = read_description(arguments.description)
    used = read_used_spares(arguments.used_spares)
    used_text = Path(arguments.used_spares).read_text()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    missed = 0
    faults = [line.split() for line in Path(arguments.faults).read_text().splitlines()
              if line.strip() and not line.startswith("#")]
    for number, (kind, *places) in enumerate(faults):
        folder = work / f"fault_{number}"
        folder.mkdir(parents=True, exist_ok=True)
        text = good
        used_list = used_text
        description = None
        message = None
        structural = True
        if kind == "swap" and len(places) == 2:
            (first_chain, first), (second_chain, second) = (flop(chains, place) for place in places)
            first_net = connection(text, first, "SI").group(1)
            second_net = connection(text, second, "SI").group(1)
            text = replace_connection(text, first, "SI", second_net)
            text = replace_connection(text, second, "SI", first_net)
            broken = {first_chain, second_chain}
        elif kind == "open" and len(places) == 1:
            chain, name = flop(chains, places[0])
            text = declare(replace_connection(text, name, "SI", "scan_bad_open"), "scan_bad_open")
            broken = {chain}
        elif kind == "loop" and len(places) == 2:
            # a flop takes its scan input from a later flop of its chain
            (chain, first), (_, later) = (flop(chains, place) for place in places)
            text = replace_connection(text, first, "SI", connection(text, later, "QN").group(1))
            broken = {chain}
            message = "flops form a loop off the chains"
        elif kind == "test-low" and len(places) == 1:
            # the chains behind this clock gate depend on the placement, so any may fail
            text = replace_connection(text, places[0], "SE", "1'b0")
            broken = None
            structural = False
        elif kind == "used-spare" and not places:
            # a free spare marked as used in a copy of the list, while it stays off the chains
            name, cell = free_spare(text, chains, used)
            used_list += f"{name} {cell} stand-in use for the scan tests\n"
            broken = set()
            message = f"FAIL: used spare {name} is on no chain"
        elif kind == "unstitch-last" and len(places) == 1:
            # the last flop of the chain is taken off it and its scan input tied low, as a spare has it
            chain, name = flop(chains, f"{places[0]}:-1")
            link = connection(text, name, "SI").group(1)
            buffer, pin = port_buffer(text, chain)
            text = replace_connection(replace_connection(text, name, "SI", "1'b0"), buffer, pin, link)
            broken = set()
            message = (f"FAIL: used spare {name} is on no chain" if name in used
                       else f"scan flops are on no chain, first {name}")
        elif kind == "stitch-unlisted" and len(places) == 1:
            # a free spare joins the end of the chain as a metal-only change would, but is not listed
            chain, last = flop(chains, f"{places[0]}:-1")
            name, _ = free_spare(text, chains, used)
            link = connection(text, last, "QN").group(1)
            buffer, pin = port_buffer(text, chain)
            start, end = instance_span(text, name)
            pins = (f"(.CLK({connection(text, last, 'CLK').group(1)}), .D(1'b0), .QN(scan_bad_spare), "
                    f".SE({connection(text, last, 'SE').group(1)}), .SI({link}))")
            head = text[start:text.index("(", start)]
            text = text[:start] + head + pins + text[end:]
            text = declare(replace_connection(text, buffer, pin, "scan_bad_spare"), "scan_bad_spare")
            broken = set()
            message = f"FAIL: spare flop {name} is on chain {chain} but not in the list of used spares"
        elif kind == "stale-description" and len(places) == 1:
            # the description of the netlist without the last flop of the chain
            chain, _ = flop(chains, f"{places[0]}:-1")
            lines = Path(arguments.description).read_text().splitlines()
            header = next(index for index, line in enumerate(lines) if line.startswith(f"chain {chain} "))
            length = len(chains[chain]["flops"])
            last = header + length
            words = lines[header].split()
            words[5] = str(length - 1)
            words[-1] = "odd" if (sum(chains[chain]["links"][:-1]) + chains[chain]["out_link"]) % 2 else "even"
            lines[header] = " ".join(words)
            del lines[last]
            description = folder / "scan_chains.txt"
            description.write_text("\n".join(lines) + "\n")
            broken = set()
            message = f"FAIL: chain {chain} differs from {description}"
            structural = False
        else:
            stop(f"cannot read fault '{' '.join([kind] + places)}'")

        label = f"{kind} {' '.join(places)}".strip()
        bad = folder / "tmu.v"
        bad.write_text(text)
        used_file = folder / "used_spares.txt"
        used_file.write_text(used_list)
        print(f"== {label}: {bad}")
        command = [sys.executable, str(REPOSITORY / "scripts" / "scan_shift.py"), str(bad),
                   "--used-spares", str(used_file), "--work", str(folder / "run"),
                   "--verilator", arguments.verilator, "--threads", arguments.threads]
        if description:
            command += ["--description", str(description)]
        result = subprocess.run(command, capture_output=True, text=True)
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
        if message and message not in result.stdout:
            problems.append(f"'{message}' was not reported")

        # the chain description is refused as well, except where the fault is not in the chain wiring
        if structural:
            described = subprocess.run([sys.executable, str(REPOSITORY / "scripts" / "scan_chains.py"), str(bad),
                                        "--used-spares", str(used_file), "--out", str(folder / "scan_chains.txt")],
                                       capture_output=True, text=True)
            verdict = described.stdout.strip().splitlines()[-1:] or [""]
            print(f"chain description: {verdict[0]} (exit {described.returncode})")
            if described.returncode != 1 or (folder / "scan_chains.txt").exists():
                problems.append("the chain description was written")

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
