#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# module header of tmu
header = re.search(r"module tmu\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit("strip_scan_outputs: no module tmu in " + source)
ports = [name.strip() for name in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("strip_scan_outputs: tmu has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

# the output declaration becomes a wire, so its drivers stay and drive nothing outside
declaration = re.compile(r"^\s*output\s+\[7:0\]\s+scan_out;", re.M)
if not declaration.search(text):
    sys.exit("strip_scan_outputs: no output declaration of scan_out")
text = declaration.sub(" wire [7:0] scan_out;", text, count=1)

open(target, "w").write(text)
