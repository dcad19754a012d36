#!/usr/bin/env python3
"""Writes the except list of the [frozen] table in the sign-off configuration.

The list holds the cells of the start database that the ECO removed (the gates that the patch
left without a load, from the patch stage's list) and the flops that it added to the clock
tree, as name patterns. It replaces the block between the two marker comments.
"""
import re
import sys

BEGIN = "# except list, written by scripts/frozen_except.py"
END = "# end of the except list"


def main():
    if len(sys.argv) != 4:
        print("usage: frozen_except.py CONFIG SWEPT ADDED_FLOP_PATTERNS", file=sys.stderr)
        return 2
    config, swept, patterns = sys.argv[1:]
    removed = []
    for line in open(swept):
        words = line.split()
        if words and not line.startswith("#"):
            removed.append(words[0])
    flops = [line.strip() for line in open(patterns) if line.strip() and not line.startswith("#")]
    names = sorted(removed) + flops
    lines = [BEGIN, "except = ["]
    for start in range(0, len(names), 6):
        chunk = names[start:start + 6]
        lines.append("  " + ", ".join(f'"{name}"' for name in chunk) + ",")
    lines[-1] = lines[-1].rstrip(",")
    lines += ["]", END]
    text = open(config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        print(f"FAIL: frozen_except: {config} has no except block")
        return 1
    text = pattern.sub(lambda match: "\n".join(lines), text)
    open(config, "w").write(text)
    print(f"frozen_except: {len(removed)} removed cells and {len(flops)} flop patterns in {config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
