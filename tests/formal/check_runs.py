import argparse
import json
import sqlite3
import sys
from pathlib import Path


def task_status(folder):
    status_file = folder / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() and status_file.read_text().split() else None
    seconds = None
    log = folder / "logfile.txt"
    if log.is_file():
        for line in log.read_text().splitlines():
            if "summary: Elapsed clock time" in line:
                seconds = int(line.rsplit("(", 1)[1].rstrip(")"))
    return status, seconds


def property_status(folder, task):
    # with several tasks the run keeps one database, which each work folder names in status.path
    pointer = folder / "status.path"
    database = Path(pointer.read_text().strip()) if pointer.is_file() else Path("status.sqlite")
    if not database.is_absolute():
        database = folder / database
    if not database.is_file():
        return {}, []
    connection = sqlite3.connect(f"file:{database}?mode=ro", uri=True)
    task_id = connection.execute("select max(id) from task where name = ?", (task,)).fetchone()[0]
    latest = {}
    traces = []
    if task_id is not None:
        names = dict(connection.execute("select id, hdlname from task_property where task = ?", (task_id,)))
        for property_id, status, data in connection.execute(
                "select task_property, status, data from task_property_status order by id"):
            if property_id in names:
                latest[names[property_id].rsplit(".", 1)[-1].lstrip("\\")] = (status, json.loads(data or "{}"))
        traces = [row[0] for row in connection.execute(
            "select path from task_trace where task = ? and kind = 'vcd'", (task_id,))]
    connection.close()
    return latest, traces


def first_values(vcd_path, top, names):
    scope = []
    codes = {}
    values = {}
    with open(vcd_path) as vcd:
        lines = iter(vcd)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == [top] and words[4] in names:
                codes[words[3]] = words[4]
            elif words[0] == "$enddefinitions":
                break
        time = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0].startswith("#"):
                if time is not None:
                    break
                time = int(words[0][1:])
            elif len(words) == 2 and words[0].startswith("b") and words[1] in codes:
                values[codes[words[1]]] = words[0][1:]
            elif len(words) == 1 and words[0][0] in "01xz" and words[0][1:] in codes:
                values[codes[words[0][1:]]] = words[0][0]
    return values


def check_pass(folder, task, expected, kind):
    status, seconds = task_status(folder)
    found, _ = property_status(folder, task)
    problems = []
    if status != "PASS":
        problems.append(f"task status {status or 'missing'}")
    for name in expected:
        if name not in found:
            problems.append(f"{name} not in the run")
        elif found[name][0] != "PASS":
            problems.append(f"{name} {found[name][0]}")
    for name, result in found.items():
        if name not in expected:
            problems.append(f"{name} not expected ({result[0]})")
    done = sum(1 for name in expected if name in found and found[name][0] == "PASS")
    return problems, f"{done} of {len(expected)} {kind} in {seconds} s"


def check_fail(folder, task, expected, top):
    status, seconds = task_status(folder)
    found, traces = property_status(folder, task)
    problems = []
    if status != "FAIL":
        problems.append(f"task status {status or 'missing'}, not FAIL")
    failed = [name for name in expected if name in found and found[name][0] == "FAIL"]
    if not failed:
        problems.append(f"none of {', '.join(expected)} failed")
    steps = [found[name][1].get("step") for name in failed]
    trace = next((folder / path for path in traces if (folder / path).is_file()), None)
    if trace is None:
        problems.append("no trace file")
    else:
        reset = first_values(trace, top, {"rst", "rst_gate"})
        if reset.get("rst") != "1" or reset.get("rst_gate") != "1":
            problems.append(f"trace does not start in reset ({reset})")
    detail = (f"{', '.join(failed) or 'nothing'} failed at step {', '.join(map(str, steps)) or '-'} in {seconds} s, "
              f"trace {trace}")
    return problems, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True, help="work folder prefix given to sby")
    parser.add_argument("--top", default="tmu")
    parser.add_argument("--pass", dest="passes", action="append", default=[], metavar="TASK:PROPERTY,..")
    parser.add_argument("--cover", action="append", default=[], metavar="TASK:COVER,..")
    parser.add_argument("--fail", action="append", default=[], metavar="TASK:PROPERTY,..")
    args = parser.parse_args()

    passed = 0
    failed = 0
    for kind, entries in (("proved", args.passes), ("reached", args.cover), ("fail", args.fail)):
        for entry in entries:
            task, names = entry.split(":")
            folder = Path(f"{args.prefix}_{task}")
            if kind == "fail":
                problems, detail = check_fail(folder, task, names.split(","), args.top)
            else:
                problems, detail = check_pass(folder, task, names.split(","), kind)
            if problems:
                failed += 1
                print(f"FAIL {task}: {'; '.join(problems)} ({detail})")
            else:
                passed += 1
                print(f"pass {task}: {detail}")
    print(f"formal: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
