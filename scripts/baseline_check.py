#!/usr/bin/env python3
"""Check that the checkout's sources equal the patched sources of release 1.2, file for file."""
import argparse
import filecmp
import os
import sys

FOLDERS = ["rtl", "tb", "model", "tests/cases"]
FILES = ["design.json"]
# the locked pending list of the testbench stands beside it and is no source of the release
NOT_SOURCES = {"tb/pending"}


def listing(root):
    names = set()
    for folder in FOLDERS:
        for base, folders, files in os.walk(os.path.join(root, folder)):
            folders[:] = [name for name in folders if name != "__pycache__"]
            for name in files:
                if name.endswith(".pyc"):
                    continue
                names.add(os.path.relpath(os.path.join(base, name), root))
    for name in FILES:
        if os.path.exists(os.path.join(root, name)):
            names.add(name)
    return names - NOT_SOURCES


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checkout")
    parser.add_argument("release_sources")
    args = parser.parse_args()
    ours = listing(args.checkout)
    theirs = listing(args.release_sources)
    if not theirs:
        print(f"FAIL: baseline: no sources found in {args.release_sources}")
        return 1
    faults = []
    for name in sorted(theirs - ours):
        faults.append(f"missing here: {name}")
    for name in sorted(ours - theirs):
        faults.append(f"not in release 1.2: {name}")
    for name in sorted(ours & theirs):
        if not filecmp.cmp(os.path.join(args.checkout, name), os.path.join(args.release_sources, name), shallow=False):
            faults.append(f"differs: {name}")
    for fault in faults:
        print(f"FAIL: baseline: {fault}")
    if faults:
        return 1
    print(f"baseline: {len(ours)} files equal to the patched sources of release 1.2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
