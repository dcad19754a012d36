#!/usr/bin/env python3
"""Planted fault of the port-buffer check: the buffer of one input port moved 20 um inward."""
import re
import sys

PORT = "act_rdata[200]"
SHIFT = 20000


def main():
    if len(sys.argv) != 3:
        print("usage: move_buffer.py ROUTED_DEF OUT_DEF", file=sys.stderr)
        return 2
    text = open(sys.argv[1]).read()
    net = re.search(rf"^    - {re.escape(PORT)} \( PIN {re.escape(PORT)} \) \( (\S+) A \)", text, re.M)
    if not net:
        print(f"move_buffer: no buffer on the net of {PORT}", file=sys.stderr)
        return 1
    buffer = net.group(1)
    pattern = re.compile(rf"^(    - {re.escape(buffer)} \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+)", re.M)
    found = pattern.search(text)
    if not found:
        print(f"move_buffer: no placement of {buffer}", file=sys.stderr)
        return 1
    x, y = int(found.group(2)), int(found.group(3))
    moved = f"{found.group(1)}{x - SHIFT} {y}{found.group(4)}"
    open(sys.argv[2], "w").write(text[:found.start()] + moved + text[found.end():])
    print(f"moved: {PORT} buffer {buffer} from ({x} {y}) to ({x - SHIFT} {y})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
