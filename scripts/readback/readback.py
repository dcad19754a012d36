#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
SCRIPTS = Path(__file__).resolve().parent
DESIGN = "tmu"
SETTINGS = ["TECH_LEF", "CELL_LEFS", "MACRO_LEFS", "SLOW_LIBS", "KIT_TRACKS", "SITE",
            "PIN_LAYER_HOR", "PIN_LAYER_VER"]
FIELDS = ["name", "side", "ports", "timed_setup", "timed_hold", "setup", "setup_start", "setup_end", "setup_pessimism",
          "hold", "hold_start", "hold_end", "hold_pessimism"]


def fail(message):
    sys.exit(f"readback: FAIL {message}")


def flow_settings():
    # the flow's own values, so that the block is read with the views' LEF and Liberty
    probe = "print-%: ; @echo $($*)"
    settings = {}
    for name in SETTINGS:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "flow/config.mk",
                                 "--eval", probe, f"print-{name}"],
                                cwd=REPOSITORY, capture_output=True, text=True)
        value = result.stdout.strip()
        if result.returncode != 0 or not value:
            fail(f"flow setting {name} not found: {result.stderr.strip()}")
        settings[name] = value
    return settings


def run(name, script, environment, out):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "groups.txt").unlink(missing_ok=True)
    command = shlex.split(os.environ["PNR_RUN"]) + [str(SCRIPTS / script)]
    environment = dict(os.environ, READBACK_OUT=str(folder), **environment)
    with open(folder / "run.log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    text = (folder / "run.log").read_text()
    failures = [line for line in text.splitlines() if line.startswith(("FAIL", "Error"))]
    if status != 0 or failures or not (folder / "groups.txt").exists():
        print(text[-3000:], file=sys.stderr)
        fail(f"{name}: exit {status}, see {folder / 'run.log'}")
    groups = {}
    for line in (folder / "groups.txt").read_text().splitlines():
        words = line.split()
        if len(words) != len(FIELDS):
            fail(f"{name}: line not understood in groups.txt: {line}")
        groups[words[0]] = dict(zip(FIELDS, words))
    ports = {}
    for line in (folder / "ports.txt").read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            fail(f"{name}: line not understood in ports.txt: {line}")
        ports[words[1]] = {"group": words[0], "setup": slack(words[2]), "hold": slack(words[3])}
    return groups, ports


def slack(value):
    return None if value == "none" else float(value)


def cell(value):
    return "none" if value is None else f"{value:.1f}"


def difference(model, block):
    if model is None or block is None:
        return "-"
    return f"{model - block:+.1f}"


def port_range(group, check, model, block):
    # model minus block, port by port, over the ports that both time
    values = [model[port][check] - block[port][check] for port in block
              if block[port]["group"] == group and None not in (model[port][check], block[port][check])]
    if not values:
        return "-"
    return f"{min(values):+.1f}..{max(values):+.1f}"


def corner_sdc(source, corner, folder):
    # the block's SDC names the slow corner's library for its drivers
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / f"{source.stem}_{corner}.sdc"
    lines = []
    for line in source.read_text().splitlines():
        if line.startswith("set_driving_cell"):
            line = re.sub(r"(-library \S+?)_SS_", rf"\g<1>_{corner}_", line)
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, help="folder of the block's LEF abstract and timing models")
    parser.add_argument("final", type=Path, help="folder of the routed block's database, SPEF and SDC")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build/readback")
    arguments = parser.parse_args()

    if "PNR_RUN" not in os.environ:
        fail("PNR_RUN is not set; give it the router command of tools/tools.mk")
    views = arguments.views.resolve()
    final = arguments.final.resolve()
    needed = [views / f"{DESIGN}.lef", views / f"{DESIGN}_{arguments.corner}.lib", views / f"{DESIGN}.model.sdc",
              final / f"{DESIGN}.odb", final / f"{DESIGN}.spef", final / f"{DESIGN}.sdc"]
    for path in needed:
        if not path.is_file():
            fail(f"missing {path}")

    settings = flow_settings()
    threads = min(int(os.environ.get("NUM_CORES", "4")), 4)
    common = dict(settings, NUM_CORES=str(threads), READBACK_CORNER=arguments.corner,
                  READBACK_LIBS=settings["SLOW_LIBS"].replace("_SS_", f"_{arguments.corner}_"))
    out = arguments.out.resolve()

    # block as routed, and again without the input drivers, as the model was written
    block_sdc = corner_sdc(final / f"{DESIGN}.sdc", arguments.corner, out / "constraints")
    block = dict(common, READBACK_DB=str(final / f"{DESIGN}.odb"), READBACK_SPEF=str(final / f"{DESIGN}.spef"))
    reference, reference_ports = run("block", "block_timing.tcl", dict(block, READBACK_SDC=str(block_sdc)), out)
    undriven, undriven_ports = run("block_undriven", "block_timing.tcl",
                                   dict(block, READBACK_SDC=str(views / f"{DESIGN}.model.sdc")), out)

    # model in the top, with the block's drivers, without and with the block's global derates,
    # and once more without drivers, against the block timed as the model was written
    top = dict(common, READBACK_VIEWS=str(views), READBACK_BLOCK_SDC=str(block_sdc))
    driven = dict(top, READBACK_TOP_DRIVERS="1", READBACK_REFERENCE_PINS=str(out / "block/reference_pins.txt"))
    model, model_ports = run("top", "top_timing.tcl", dict(driven, READBACK_TOP_DERATES="0"), out)
    derated, derated_ports = run("top_derated", "top_timing.tcl", dict(driven, READBACK_TOP_DERATES="1"), out)
    bare, bare_ports = run("top_undriven", "top_timing.tcl",
                           dict(top, READBACK_TOP_DRIVERS="0", READBACK_TOP_DERATES="1",
                                READBACK_REFERENCE_PINS=str(out / "block_undriven/reference_pins.txt")), out)

    header = ["group", "side", "check", "timed", "block", "model", "derated", "model-block", "derated-block",
              "block_crpr", "by_port", "undriven_block", "undriven_derated", "diff"]
    rows = []
    lost = []
    for name, row in reference.items():
        for table in (model, derated, bare):
            if name not in table:
                fail(f"group {name} missing from the top's report")
        for check in ("setup", "hold"):
            block_slack, model_slack, derated_slack, undriven_slack, bare_slack = [
                slack(table[name][check]) for table in (reference, model, derated, undriven, bare)]
            if row[f"timed_{check}"] != model[name][f"timed_{check}"]:
                lost.append(f"{name} {check} ({row[f'timed_{check}']} ports timed in the block, "
                            f"{model[name][f'timed_{check}']} in the model)")
            rows.append([name, row["side"], check, row[f"timed_{check}"],
                         cell(block_slack), cell(model_slack), cell(derated_slack),
                         difference(model_slack, block_slack), difference(derated_slack, block_slack),
                         row[f"{check}_pessimism"], port_range(name, check, derated_ports, reference_ports),
                         cell(undriven_slack), cell(bare_slack), difference(bare_slack, undriven_slack)])
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(text.rjust(width) if column > 2 else text.ljust(width)
                       for column, (text, width) in enumerate(zip(line, widths)))
             for line in [header] + rows]
    table = "\n".join(lines)
    print(f"slack in ps at corner {arguments.corner}; model and derated with the block's drivers, "
          f"by_port gives derated minus block port by port")
    print(table)
    (out / "table.txt").write_text(table + "\n")
    if lost:
        fail("timed ports differ: " + ", ".join(lost))


if __name__ == "__main__":
    main()
