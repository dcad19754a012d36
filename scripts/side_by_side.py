#!/usr/bin/env python3
"""Side-by-side simulation of changed units against the baseline commit.

For each unit of the list (tests/cases/side_by_side/units.toml) the old module is taken from the
baseline commit and renamed with the suffix _old, as are the submodules of the list that changed
since then, and a Verilator harness instantiates the old and the new module with the same inputs.
Reset is held for the flush, then the inputs are random, with occasional reset pulses, and every
output (and each probe, an internal signal of both) is compared in every cycle after the flush.
Ports that only the new unit has are named in the list with an expression: an added input is
driven by it, and an added output must equal it in every compared cycle, or in the next one. An
input of the new unit may lead an input of the baseline by a cycle, and a shim of the list may
stand for the baseline module. All other ports must be those of the baseline exactly. The run
stops at the first mismatch and names the cycle, the port and both values.

    side_by_side.py --units LIST --out FOLDER --kit-cells FILE [--bad] [--only MODULE] [--threads N] [--jobs N]

Up to --jobs units are built and run at once, with --threads shared among them.

With --bad each unit is checked against a copy of the new unit with the list's one-bit change
planted in it, and passes only when the mismatch is reported. A unit that cannot be checked
(missing file, build error, timeout, too few cycles) fails in either mode.
"""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib

HARNESS_MAIN = pathlib.Path(__file__).with_name("side_by_side_harness.cpp")
PORT = re.compile(r"^(input|output)\s+logic\s*((?:\[\d+:\d+\]\s*)*)(\w+)$")
RANGE = re.compile(r"\[(\d+):(\d+)\]")
BUILD_SECONDS = 900
RUN_SECONDS = 900


class CheckError(Exception):
    """The check of a unit could not run."""


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"git show {commit}:{path} failed: {result.stderr.strip()}")
    return result.stdout


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def ports_of(text, module):
    """The (direction, width, name) of each port of an ANSI module header."""
    header = re.search(rf"^module\s+{module}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S | re.M)
    if header is None:
        raise CheckError(f"no header of module {module}")
    ports = []
    for entry in header.group(1).split(","):
        entry = " ".join(re.sub(r"//.*", "", entry).split())
        match = PORT.match(entry)
        if match is None:
            raise CheckError(f"module {module}: cannot read the port '{entry}'")
        direction, ranges, name = match.groups()
        # a packed array port is driven and compared as one vector
        width = 1
        for high, low in RANGE.findall(ranges):
            if int(low) != 0:
                raise CheckError(f"module {module}: port {name} does not start at bit 0")
            width *= int(high) + 1
        ports.append((direction, width, name))
    return ports


def rename_module(text, module, suffix):
    renamed, count = re.subn(rf"^module\s+{module}\b", f"module {module}{suffix}", text, flags=re.M)
    if count != 1:
        raise CheckError(f"module {module} is declared {count} times")
    return renamed


def rename_instances(text, module, suffix):
    """The text with every instance of module renamed with the suffix; also the number of instances."""
    return re.subn(rf"^(\s*){module}(?=\s+(?:#|\w+\s*\())", rf"\g<1>{module}{suffix}", text, flags=re.M)


def module_names(text):
    return re.findall(r"^module\s+(\w+)", text, flags=re.M)


def plant(text, bad):
    """The copy of the new unit with the one-bit change of the list."""
    if text.count(bad["find"]) != 1:
        raise CheckError(f"the planted change's text occurs {text.count(bad['find'])} times, not once")
    if bad["find"] == bad["replace"]:
        raise CheckError("the planted change changes nothing")
    return text.replace(bad["find"], bad["replace"])


def random_value(width):
    words = (width + 31) // 32
    if words == 1:
        return f"{width}'($urandom)"
    return f"{width}'({{{', '.join(['$urandom'] * words)}}})"


def added_rule(module, name, rule):
    """An added port's rule as (expression, cycle lead, exception); an added input driven like the
    inputs of both has the rule {} and no expression."""
    if isinstance(rule, str):
        return rule, 0, None
    if rule == {}:
        return None, 0, None
    if isinstance(rule, dict) and isinstance(rule.get("next"), str) and set(rule) <= {"next", "except"}:
        return rule["next"], 1, rule.get("except")
    raise CheckError(f"{module}: added port {name} takes one SV expression, or a table with next and except")


def probe_paths(module, probe):
    """The (old, new) paths of a probe, the same name in both or a table of the two."""
    if isinstance(probe, str):
        return probe, probe
    if isinstance(probe, dict) and set(probe) == {"old", "new"}:
        return probe["old"], probe["new"]
    raise CheckError(f"{module}: a probe is a name or a table with old and new")


def harness(unit, ports, old_ports, config):
    """SV text of the harness: both units, the input drive and the compare."""
    module = unit["module"]
    clock, reset = unit["clock"], unit.get("reset")
    added = unit.get("added", {})
    leads = unit.get("leads", {})
    old_widths = {name: width for _, width, name in old_ports}
    driven = {name for name, rule in added.items() if rule == {}}
    new_alone = driven | set(leads)
    added_inputs = [(width, name) for direction, width, name in ports
                    if direction == "input" and name in added and name not in driven]
    added_outputs = [(width, name) for direction, width, name in ports if direction == "output" and name in added]
    inputs = [(width, name) for direction, width, name in ports
              if direction == "input" and name != clock and (name not in added or name in driven)]
    outputs = [(width, name) for direction, width, name in ports if direction == "output" and name not in added]
    led = [(width, name, leads[name]) for width, name in inputs if name in leads]
    drive = unit.get("inputs", {})
    flush = unit.get("flush", {})
    counts = unit.get("counts", {})
    probes = [probe_paths(module, probe) for probe in unit.get("probes", [])]
    unknown = (set(drive) | set(flush)) - {name for _, name in inputs}
    if unknown:
        raise CheckError(f"{module}: {sorted(unknown)} are not inputs of the unit that both units have")
    if reset is not None and reset not in {name for _, name in inputs}:
        raise CheckError(f"{module}: reset {reset} is not an input of the unit")
    for width, name, old_name in led:
        if old_widths.get(old_name) != width:
            raise CheckError(f"{module}: {name} and the baseline's {old_name} differ in width")
    parameters = ", ".join(f".{name} ({value})" for name, value in unit.get("parameters", {}).items())
    parameters = f" #({parameters})" if parameters else ""
    old_module = unit["shim"]["module"] if "shim" in unit else f"{module}_old"

    def declare(width, name):
        return f"  logic [{width - 1}:0] {name};"

    def connect(prefix):
        lines = [f"    .{name} ({name})" for _, name in [(1, clock)] + inputs if prefix == "new" or name not in new_alone]
        if prefix == "old":
            lines += [f"    .{old_name} ({old_name})" for _, _, old_name in led]
        lines += [f"    .{name} ({prefix}_{name})" for _, name in outputs]
        if prefix == "new":
            lines += [f"    .{name} ({name})" for _, name in added_inputs]
            lines += [f"    .{name} (new_{name})" for _, name in added_outputs]
        return ",\n".join(lines)

    def next_value(width, name):
        setting = drive.get(name, {})
        return f"{width}'({setting['value']})" if "value" in setting else random_value(width)

    text = [
        f"// generated by scripts/side_by_side.py: {module} against commit {config['baseline']}",
        "module side_by_side (",
        "  input  logic        clk,",
        "  output logic        mismatch,",
        "  output logic [63:0] compared,",
        "  output logic        counts_seen",
        ");",
        "",
        f"  `include \"{pathlib.Path(config['include']).name}\"",
        "",
        "  // inputs of both units",
    ]
    text += [declare(width, name) for width, name in inputs]
    text += [f"  assign {name} = {width}'({drive[name]['assign']});" for width, name in inputs
             if "assign" in drive.get(name, {})]
    if led:
        text += ["", "  // inputs of the baseline that the new unit takes a cycle earlier"]
        text += [declare(width, old_name) for width, _, old_name in led]
    text += ["", "  // outputs of the baseline unit and of the new one"]
    for width, name in outputs:
        text += [declare(width, f"old_{name}"), declare(width, f"new_{name}")]
    if added_inputs or added_outputs:
        text += ["", "  // ports of the new unit alone"]
        for width, name in added_inputs:
            text += [declare(width, name), f"  assign {name} = {width}'({added[name]});"]
        text += [declare(width, f"new_{name}") for width, name in added_outputs]
    text += [
        "",
        f"  {old_module}{parameters} u_old (",
        connect("old"),
        "  );",
        "",
        f"  {module}{parameters} u_new (",
        connect("new"),
        "  );",
        "",
    ]
    if "model" in unit:
        text += ["  // model of the unit's surroundings", unit["model"].rstrip(), ""]
    text += [
        "  // reset held for the flush, then random inputs with reset pulses of 1 to 8 cycles",
        f"  int flush_left = {config['flush_cycles']};",
        "  int reset_left = 0;",
        "  logic compare_on = 1'b0;",
        "",
        "  always @(negedge clk) begin",
    ]
    text += [f"    {old_name} <= {name};" for _, name, old_name in led]
    text += [
        "    if (flush_left > 0) begin",
        "      flush_left <= flush_left - 1;",
    ]
    if reset is not None:
        text.append(f"      {reset} <= 1'b1;")
    for width, name in inputs:
        if name == reset or "assign" in drive.get(name, {}):
            continue
        value = f"{width}'({flush[name]})" if name in flush else next_value(width, name)
        text.append(f"      {name} <= {value};")
    text += ["    end else begin", "      compare_on <= 1'b1;"]
    if reset is not None:
        text += [
            "      if (reset_left > 0) begin",
            "        reset_left <= reset_left - 1;",
            f"        {reset} <= 1'b1;",
            f"      end else if ($urandom_range({unit['reset_every'] - 1}) == 0) begin",
            "        reset_left <= $urandom_range(7);",
            f"        {reset} <= 1'b1;",
            "      end else begin",
            f"        {reset} <= 1'b0;",
            "      end",
        ]
    for width, name in inputs:
        if name == reset or "assign" in drive.get(name, {}):
            continue
        every = drive.get(name, {}).get("every", 1)
        if every == 1:
            text.append(f"      {name} <= {next_value(width, name)};")
        else:
            text.append(f"      if ($urandom_range({every - 1}) == 0) {name} <= {next_value(width, name)};")
    text += [
        "    end",
        "  end",
        "",
        "  // every output and probe in every cycle after the flush",
        "  longint cycle = 0;",
        "",
        "  initial begin",
        "    mismatch = 1'b0;",
        "    compared = '0;",
        "  end",
        "",
    ]
    ahead = []
    for width, name in added_outputs:
        expression, lead, exception = added_rule(module, name, added[name])
        if lead:
            ahead.append((width, name, expression, exception))
    if ahead:
        text.append("  // added outputs that must equal their expression in the next cycle")
        for width, name, _, _ in ahead:
            text += [declare(width, f"ahead_{name}"), f"  logic ahead_{name}_on = 1'b0;"]
        text.append("")
    text += [
        "  always @(posedge clk) begin",
        "    cycle <= cycle + 1;",
    ]
    for width, name, _, exception in ahead:
        keep = f" & ~({exception})" if exception else ""
        text += [f"    ahead_{name} <= new_{name};", f"    ahead_{name}_on <= compare_on{keep};"]
    text += [
        "    if (compare_on) begin",
        "      compared <= compared + 1;",
    ]
    compares = [(f"port {name} old", f"old_{name}", f"new_{name}") for _, name in outputs]
    for width, name in added_outputs:
        expression, lead, _ = added_rule(module, name, added[name])
        if not lead:
            compares.append((f"added port {name} expected", f"{width}'({expression})", f"new_{name}"))
    compares += [(f"internal {new} old", f"u_old.{old}", f"u_new.{new}") for old, new in probes]
    for label, old, new in compares:
        text += [
            f"      if ({old} != {new}) begin",
            f"        $display(\"MISMATCH {module} cycle %0d {label} %h new %h\", cycle, {old}, {new});",
            "        mismatch <= 1'b1;",
            "      end",
        ]
    for width, name, expression, _ in ahead:
        text += [
            f"      if (ahead_{name}_on && {width}'({expression}) != ahead_{name}) begin",
            f"        $display(\"MISMATCH {module} cycle %0d added port {name} in the cycle before, expected %h new %h\", "
            f"cycle - 1, {width}'({expression}), ahead_{name});",
            "        mismatch <= 1'b1;",
            "      end",
        ]
    text += ["    end", "  end", ""]

    text.append("  // events that show the inputs reach the unit's work")
    for index, (label, expression) in enumerate(counts.items()):
        text += [
            f"  longint count_{index} = 0;",
            f"  always @(posedge clk) if (compare_on && ({expression})) count_{index} <= count_{index} + 1;",
        ]
    seen = " && ".join(f"count_{index} != 0" for index in range(len(counts))) or "1'b1"
    text += [f"  assign counts_seen = {seen};", "", "  final begin"]
    for index, label in enumerate(counts):
        text.append(f"    $display(\"  {label}: %0d\", count_{index});")
    text += ["  end", "", "endmodule", ""]
    return "\n".join(text)


def check_unit(unit, config, args, threads, report):
    """Build and run one unit; the result is 'pass', 'mismatch' or raises CheckError."""
    module = unit["module"]
    baseline = config["baseline"]
    folder = pathlib.Path(args.out) / (module + ("_bad" if args.bad else ""))
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    new_text = read(unit["file"])
    old_text = git_show(baseline, unit["file"])
    if new_text == old_text:
        report(f"note: {unit['file']} is unchanged since {baseline}")
    for shared in unit.get("shared", []):
        if read(shared) != git_show(baseline, shared):
            raise CheckError(f"{shared} changed since {baseline}, so it cannot be shared")

    # baseline modules of changed submodules, renamed for the old unit
    old_parts = [old_text]
    for changed in unit.get("changed", []):
        part = git_show(baseline, changed)
        if read(changed) == part:
            report(f"note: {changed} is unchanged since {baseline}")
        old_parts.append(part)
    for changed in unit.get("changed", []):
        for name in module_names(git_show(baseline, changed)):
            instances = 0
            for index, part in enumerate(old_parts):
                if index == 0 or name not in module_names(part):
                    old_parts[index], found = rename_instances(part, name, "_old")
                    instances += found
                else:
                    old_parts[index] = rename_module(part, name, "_old")
            if instances == 0:
                raise CheckError(f"{module}: no instance of the changed submodule {name}")
    old_text, old_submodules = rename_module(old_parts[0], module, "_old"), "".join(old_parts[1:])

    # a shim of the list stands for the baseline module and instantiates it
    old_ports_text, old_ports_module = old_text, f"{module}_old"
    if "shim" in unit:
        shim_text = read(unit["shim"]["file"])
        if rename_instances(shim_text, module + "_old", "")[1] == 0:
            raise CheckError(f"{module}: the shim has no instance of {module}_old")
        old_submodules += shim_text
        old_ports_text, old_ports_module = shim_text, unit["shim"]["module"]

    if args.bad:
        if "bad" not in unit:
            raise CheckError(f"{module}: the list plants no change")
        new_text = plant(new_text, unit["bad"])
    new_ports = ports_of(new_text, module)
    old_ports = ports_of(old_ports_text, old_ports_module)
    added = unit.get("added", {})
    new_outputs = {name for direction, _, name in new_ports if direction == "output"}
    for name, rule in added.items():
        expression, lead, _ = added_rule(module, name, rule)
        if expression is None and name in new_outputs:
            raise CheckError(f"{module}: added output {name} needs an expression")
        if lead and name not in new_outputs:
            raise CheckError(f"{module}: added input {name} cannot take next")
    leads = unit.get("leads", {})
    new_names = {name for _, _, name in new_ports if name != unit["clock"]}
    old_names = {name for _, _, name in old_ports}
    not_new = set(added) - new_names
    if not_new:
        raise CheckError(f"{module}: added {sorted(not_new)} are not ports of the new unit")
    not_added = set(added) & old_names
    if not_added:
        raise CheckError(f"{module}: added {sorted(not_added)} are ports of {baseline} as well")
    new_inputs = {name for direction, _, name in new_ports if direction == "input"}
    old_inputs = {name for direction, _, name in old_ports if direction == "input"}
    wrong = {name for name, old_name in leads.items()
             if name not in new_inputs or name in old_names or name in added
             or old_name not in old_inputs or old_name in new_names}
    if wrong:
        raise CheckError(f"{module}: leads {sorted(wrong)} must pair an input of the new unit alone with one of the baseline alone")
    if ([port for port in old_ports if port[2] not in leads.values()]
            != [port for port in new_ports if port[2] not in added and port[2] not in leads]):
        raise CheckError(f"{module}: the ports other than those added differ from those of {baseline}")

    (folder / "old.sv").write_text(old_text + old_submodules)
    (folder / "new.sv").write_text(new_text)
    (folder / "harness.sv").write_text(harness(unit, new_ports, old_ports, config))
    include = pathlib.Path(config["include"])
    if not include.is_file():
        raise CheckError(f"{include} is missing")
    if not pathlib.Path(args.kit_cells).is_file():
        raise CheckError(f"{args.kit_cells} is missing")

    build = [
        "verilator", "--cc", "--exe", "--build", "-j", str(threads), "-O3", "-Wno-fatal",
        "--top-module", "side_by_side", "--Mdir", str(folder / "obj"), "-o", "side_by_side",
        f"-I{include.parent.resolve()}", "-CFLAGS", "-O2",
        str(pathlib.Path(args.kit_cells).resolve()),
        *[str(pathlib.Path(shared).resolve()) for shared in unit.get("shared", [])],
        *[str(pathlib.Path(changed).resolve()) for changed in unit.get("changed", [])],
        str((folder / "old.sv").resolve()), str((folder / "new.sv").resolve()),
        str((folder / "harness.sv").resolve()), str(HARNESS_MAIN.resolve()),
    ]
    started = time.monotonic()
    with open(folder / "build.log", "w") as log:
        try:
            status = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the build took more than {BUILD_SECONDS} s")
    if status != 0:
        report((folder / "build.log").read_text()[-3000:])
        raise CheckError(f"the build failed (see {folder / 'build.log'})")
    built = time.monotonic()

    cycles = args.cycles or config["cycles"]
    run = [str(folder / "obj" / "side_by_side"), f"+cycles={cycles}", "+verilator+rand+reset+0",
           f"+verilator+seed+{args.seed}"]
    with open(folder / "run.log", "w") as log:
        try:
            status = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the run took more than {RUN_SECONDS} s")
    output = (folder / "run.log").read_text()
    report(output.rstrip())
    report(f"  build {built - started:.0f} s, run {time.monotonic() - built:.0f} s")
    if status == 2 and "MISMATCH" in output:
        return "mismatch"
    if status == 0 and f"SIDE BY SIDE PASS: {cycles} cycles compared" in output:
        return "pass"
    raise CheckError(f"the run ended with status {status} (see {folder / 'run.log'})")


def judge_unit(unit, config, args, threads):
    """The lines to print for one unit, and whether it went as expected."""
    module = unit["module"]
    label = f"{module} with the planted change" if args.bad else module
    lines = [f"side-by-side {label} against {config['baseline']}"]
    try:
        result = check_unit(unit, config, args, threads, lines.append)
    except CheckError as error:
        lines.append(f"side-by-side {label}: ERROR, {error}")
        return lines, False
    if args.bad and result == "mismatch":
        lines.append(f"side-by-side {label}: the mismatch was caught")
        return lines, True
    if not args.bad and result == "pass":
        lines.append(f"side-by-side {label}: PASS")
        return lines, True
    lines.append(f"side-by-side {label}: FAIL")
    return lines, False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--units", required=True, help="list of units (TOML)")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--kit-cells", required=True, help="clock gate model of the kit")
    parser.add_argument("--bad", action="store_true", help="check copies with the planted change")
    parser.add_argument("--only", help="check this module alone")
    parser.add_argument("--cycles", type=int, help="cycles per unit instead of the list's")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4, help="threads of all units together")
    parser.add_argument("--jobs", type=int, help="units at once (default: as many as threads)")
    args = parser.parse_args()

    units_file = pathlib.Path(args.units)
    config = tomllib.loads(read(units_file))
    if config["cycles"] < 10_000_000 and args.cycles is None:
        print("side-by-side: the list asks for fewer than 10,000,000 cycles", file=sys.stderr)
        return 1
    units = [unit for unit in config["unit"] if args.only in (None, unit["module"])]
    if not units:
        print(f"side-by-side: no unit {args.only} in {units_file}", file=sys.stderr)
        return 1

    # a unit's run takes one thread, and its build the threads that its share leaves
    jobs = max(1, min(args.jobs or args.threads, args.threads, len(units)))
    threads = max(1, args.threads // jobs)
    started = time.monotonic()
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(judge_unit, unit, config, args, threads) for unit in units]
        for unit, future in zip(units, futures):
            lines, expected = future.result()
            print("\n".join(lines), flush=True)
            if not expected:
                failed.append(unit["module"])

    minutes = (time.monotonic() - started) / 60
    if failed:
        print(f"side-by-side{' (bad)' if args.bad else ''}: FAIL for {', '.join(failed)} ({minutes:.1f} minutes)")
        return 1
    print(f"side-by-side{' (bad)' if args.bad else ''}: all {len(units)} units as expected "
          f"({minutes:.1f} minutes, {jobs} at once)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
