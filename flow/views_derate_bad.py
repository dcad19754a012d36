#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys


def fail(message):
    print(f"views-derate-bad: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no {path} (made by make views)")
    return open(path).read().split("\n")


def write(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines))


def timing_groups(lines):
    # first and last line of every clock-to-output group, with its pin and whether it has an sdf_cond
    groups = []
    pin = None
    index = 0
    while index < len(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', lines[index])
        if match:
            pin = match.group(1)
        if lines[index].strip() == "timing() {":
            depth = 0
            last = index
            while True:
                depth += lines[last].count("{") - lines[last].count("}")
                if depth == 0:
                    break
                last += 1
            body = [line.strip() for line in lines[index:last + 1]]
            if "timing_type : rising_edge;" in body:
                groups.append((index, last, pin, any(line.startswith("sdf_cond") for line in body)))
            index = last
        index += 1
    return groups


def path_rows(lines):
    header = next(index for index, line in enumerate(lines) if line.startswith("port\t"))
    fields = lines[header].split("\t")
    rows = [index for index in range(header + 1, len(lines)) if lines[index]]
    return fields, rows


def set_field(lines, index, fields, name, value):
    cells = lines[index].split("\t")
    cells[fields.index(name)] = value
    lines[index] = "\t".join(cells)


def main():
    parser = argparse.ArgumentParser(description="plants faults in copies of the derate step's inputs")
    parser.add_argument("--views", required=True, help="folder of make views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--step", required=True, help="command of the step, with {dir}, {corner} and {side}")
    args = parser.parse_args()

    design = args.design
    raw_name = os.path.join("raw", f"{design}_{args.corner}_late.lib")
    paths_name = f"{design}_{args.corner}.paths"
    sdc_name = f"{design}.model.sdc"
    raw = read(os.path.join(args.views, raw_name))
    paths = read(os.path.join(args.views, paths_name))
    sdc = read(os.path.join(args.views, sdc_name))

    groups = timing_groups(raw)
    fields, rows = path_rows(paths)
    ports = {paths[index].split("\t")[0]: index for index in rows}
    # the step lists its first misses in the order of the port names
    arc_ports = sorted({pin for _, _, pin, _ in groups if pin in ports})
    macro_line = next((line for line in paths if re.match(r"# \d+ macros: \S", line)), None)
    if len(arc_ports) < 5 or macro_line is None or macro_line.endswith(": -"):
        fail(f"{paths_name} and {raw_name} do not hold five arcs and a macro to plant faults in")
    macro = macro_line.split(": ", 1)[1].split()[0]
    clocks = sorted({paths[index].split("\t")[fields.index("sources")] for index in rows} - {"-"})
    if len(clocks) < 2:
        fail(f"{paths_name} names fewer than two clocks")
    derate_lines = [index for index, line in enumerate(sdc) if re.match(r"set_timing_derate -late \d", line)]
    if not derate_lines:
        fail(f"{sdc_name} has no design-wide late derate")
    first_cell = paths[ports[arc_ports[0]]].split("\t")[fields.index("data_lib_cells")].split()[-1]
    if first_cell == "-":
        fail(f"{arc_ports[0]} has no library cell in {paths_name}")

    cases = []

    def case(name, message, raw_lines=raw, paths_lines=paths, sdc_lines=sdc, note=""):
        folder = os.path.join(args.out, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "raw"))
        write(os.path.join(folder, raw_name), raw_lines)
        write(os.path.join(folder, paths_name), paths_lines)
        write(os.path.join(folder, sdc_name), sdc_lines)
        cases.append((name, folder, message, note))

    case("clean", None, note="the real inputs")

    planted = list(paths)
    set_field(planted, ports[arc_ports[0]], fields, "data_macros", macro)
    case("macro", rf"{re.escape(arc_ports[0])}: the path crosses a macro \({re.escape(macro)}\)", paths_lines=planted,
         note=f"{macro} in the data cone of {arc_ports[0]}")

    planted = [line for index, line in enumerate(paths) if index != ports[arc_ports[1]]]
    case("missing", rf"{re.escape(arc_ports[1])}: no entry in the path table", paths_lines=planted,
         note=f"the entry of {arc_ports[1]} taken out")

    planted = list(paths)
    set_field(planted, ports[arc_ports[2]], fields, "launch", "-")
    case("no_launch", rf"{re.escape(arc_ports[2])}: no launch point", paths_lines=planted,
         note=f"the launch points of {arc_ports[2]} taken out")

    planted = list(paths)
    own = paths[ports[arc_ports[3]]].split("\t")[fields.index("sources")]
    other = next(clock for clock in clocks if clock != own)
    for name in ("clocks", "sources", "roots"):
        set_field(planted, ports[arc_ports[3]], fields, name, other)
    case("clock", rf"{re.escape(arc_ports[3])}: launched by clocks .*not the model's related pin {re.escape(own)}",
         paths_lines=planted, note=f"{arc_ports[3]} launched by {other} instead of {own}")

    planted = list(paths)
    launch = set(paths[ports[arc_ports[4]]].split("\t")[fields.index("launch")].split())
    foreign = next(paths[index].split("\t")[fields.index("worst_starts")].split()[0] for index in rows
                   if paths[index].split("\t")[fields.index("worst_starts")] != "-"
                   and not launch & set(paths[index].split("\t")[fields.index("launch")].split()))
    set_field(planted, ports[arc_ports[4]], fields, "worst_starts", foreign)
    case("worst_start", rf"{re.escape(arc_ports[4])}: the worst timed paths start at {re.escape(foreign)}, not at",
         paths_lines=planted, note=f"the worst path of {arc_ports[4]} started at {foreign}")

    planted = list(raw)
    target = next(group for group in groups if not group[3])
    line = next(index for index in range(target[0], target[1]) if raw[index].strip().startswith("values("))
    planted[line] = planted[line].replace(",", ";", 1)
    case("garbled", rf"cannot parse .*{re.escape(raw_name)} line {target[0] + 1} .*is not a number", raw_lines=planted,
         note=f"a semicolon in line {line + 1}, in the group of {target[2]}")

    planted = list(sdc)
    planted[derate_lines[-1]] = re.sub(r"-late \S+", "-late 1.0000", planted[derate_lines[-1]])
    case("factor_one", r"left unchanged by the factor 1(\.0*)?$", sdc_lines=planted,
         note=f"line {derate_lines[-1] + 1} of the constraints set to a late derate of 1.0000")

    planted = list(sdc)
    planted.insert(derate_lines[-1] + 1, "set_timing_derate -late 1.0500 [get_cells {u_regs}]")
    case("derate_line", rf"cannot parse .*{re.escape(sdc_name)} line {derate_lines[-1] + 2} .*get_cells",
         sdc_lines=planted, note="a derate on an instance, which the step does not read")

    planted = list(sdc)
    planted.insert(derate_lines[-1] + 1, f"set_timing_derate -cell_delay -late 1.2000 [get_lib_cells {{{first_cell}}}]")
    case("mixed", rf"{re.escape(arc_ports[0])}: the derates along the path differ", sdc_lines=planted,
         note=f"a derate of its own on {first_cell}")

    removed = set()
    for first, last, _, _ in groups:
        removed.update(range(first, last + 1))
    planted = [line for index, line in enumerate(raw) if index not in removed]
    case("no_arcs", r"no clock-to-output arc", raw_lines=planted, note=f"the {len(groups)} clock-to-output groups taken out")

    misses = 0
    for name, folder, message, note in cases:
        out = os.path.join(folder, f"{design}_{args.corner}_late.lib")
        command = shlex.split(args.step.replace("{dir}", folder).replace("{corner}", args.corner)
                              .replace("{side}", "late"))
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(folder, "step.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        lines = (result.stdout + result.stderr).splitlines()
        if message is None:
            good = result.returncode == 0 and os.path.isfile(out)
            shown = next((line for line in lines if " groups " in line), lines[-1] if lines else "")
        else:
            found = [line for line in lines if line.startswith("views derate: FAIL: ") and re.search(message, line)]
            good = result.returncode == 1 and bool(found) and not os.path.exists(out)
            shown = found[0] if found else (lines[-1] if lines else "no output")
        print(f"views-derate-bad: {name} ({note}): {'as planted' if good else 'MISSED'}, exit {result.returncode}: {shown}")
        misses += not good
    if misses:
        fail(f"{misses} of {len(cases)} cases not as planted")
    print(f"views-derate-bad: every planted fault stopped the step with its own message, and the real inputs passed")


if __name__ == "__main__":
    main()
