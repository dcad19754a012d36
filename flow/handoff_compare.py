#!/usr/bin/env python3
"""Compare a hand-off manifest with an earlier release's: the named files must have changed and
every other file must be byte-equal."""
import argparse
import sys


def read_manifest(path):
    release = None
    files = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("# release "):
                release = line[2:].split(",")[0]
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or len(fields[0]) != 64 or not fields[1].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            files[fields[2]] = (fields[0], int(fields[1]))
    if release is None:
        raise ValueError(f"{path}: no release line")
    return release, files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("earlier")
    parser.add_argument("current")
    parser.add_argument("--release", required=True, help="release that the current manifest must name")
    parser.add_argument("--changed", nargs="+", required=True, help="files that must differ")
    args = parser.parse_args()

    try:
        earlier_release, earlier = read_manifest(args.earlier)
        current_release, current = read_manifest(args.current)
    except (OSError, ValueError) as error:
        print(f"FAIL: handoff-compare: {error}")
        return 1

    failures = []
    if current_release != args.release:
        failures.append(f"the manifest names {current_release}, not {args.release}")
    for name in sorted(set(earlier) - set(current)):
        failures.append(f"missing: {name}")
    for name in sorted(set(current) - set(earlier)):
        failures.append(f"added: {name}")
    for name in args.changed:
        if name not in current or name not in earlier:
            failures.append(f"changed file not in both manifests: {name}")

    print(f"{'file':24} {earlier_release:>12} {current_release:>12}  verdict")
    for name in sorted(set(earlier) & set(current)):
        old, new = earlier[name][0], current[name][0]
        if name in args.changed:
            verdict = "new" if old != new else "unchanged, expected new"
            if old == new:
                failures.append(f"unchanged: {name}")
        else:
            verdict = "equal" if old == new else "differs"
            if old != new:
                failures.append(f"differs: {name}")
        print(f"{name:24} {old[:12]:>12} {new[:12]:>12}  {verdict}")

    for failure in failures:
        print(f"FAIL: handoff-compare: {failure}")
    if failures:
        return 1
    print(f"handoff-compare: {len(args.changed)} files new and {len(current) - len(args.changed)} equal to {earlier_release}'s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
