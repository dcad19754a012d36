#!/usr/bin/env python3
"""Check that the checkout's sources equal a release's sources, file for file."""
import argparse
import filecmp
import os
import sys

FOLDERS = ["rtl", "tb", "model", "tests/cases"]
FILES = ["design.json"]
# the locked pending list of the testbench stands beside it and is no source of the release
NOT_SOURCES = {"tb/pending"}


def listing(root, paths):
    names = set()
    for path in paths:
        if os.path.isfile(os.path.join(root, path)):
            names.add(path)
            continue
        for base, folders, files in os.walk(os.path.join(root, path)):
            folders[:] = [name for name in folders if name != "__pycache__"]
            for name in files:
                if name.endswith(".pyc"):
                    continue
                names.add(os.path.relpath(os.path.join(base, name), root))
    return names - NOT_SOURCES


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checkout")
    parser.add_argument("release_sources")
    parser.add_argument("--paths", nargs="+", default=FOLDERS + FILES,
                        help="folders and files to compare")
    parser.add_argument("--label", default="baseline")
    parser.add_argument("--release", default="release 1.2")
    parser.add_argument("--sources", default="the patched sources of release 1.2",
                        help="what the release sources are, for the closing line")
    parser.add_argument("--changed", nargs="+", default=[],
                        help="files of both that must differ, since a later release changed them")
    args = parser.parse_args()
    ours = listing(args.checkout, args.paths)
    theirs = listing(args.release_sources, args.paths)
    if not theirs:
        print(f"FAIL: {args.label}: no sources found in {args.release_sources}")
        return 1
    faults = []
    for name in sorted(theirs - ours):
        faults.append(f"missing here: {name}")
    for name in sorted(ours - theirs):
        faults.append(f"not in {args.release}: {name}")
    changed = set(args.changed)
    for name in sorted(changed - (ours & theirs)):
        faults.append(f"changed file not in both: {name}")
    for name in sorted(ours & theirs):
        same = filecmp.cmp(os.path.join(args.checkout, name), os.path.join(args.release_sources, name), shallow=False)
        if name in changed and same:
            faults.append(f"unchanged: {name}")
        elif name not in changed and not same:
            faults.append(f"differs: {name}")
    for fault in faults:
        print(f"FAIL: {args.label}: {fault}")
    if faults:
        return 1
    closing = f"{args.label}: {len(ours - changed)} files equal to {args.sources}"
    if changed:
        closing += f", {len(changed)} changed as listed: {' '.join(sorted(changed))}"
    print(closing)
    return 0


if __name__ == "__main__":
    sys.exit(main())
