#!/usr/bin/env python3
"""Design description of a patched copy of the sources, for synthesis, the testbench and sign-off.

The copy's own design.json names its files relative to the copy. The description written here
names them from the repository root, where the tools run, and tells the testbench where the
copy's test cases are.
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: eco_design.py COPY OUT", file=sys.stderr)
        return 2
    copy, out = sys.argv[1].rstrip("/"), sys.argv[2]
    design = json.load(open(os.path.join(copy, "design.json")))

    def moved(path):
        target = f"{copy}/{path}"
        if not os.path.exists(target):
            print(f"FAIL: eco_design: {target} does not exist")
            sys.exit(1)
        return target

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["plusargs"] = [f"{line} +cases={copy}/tests/cases".strip() for line in bench.get("plusargs") or [""]]
    design["model"] = moved(design["model"])
    with open(out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco_design: {out} names {len(design['files'])} RTL files of {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
