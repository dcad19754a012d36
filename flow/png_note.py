#!/usr/bin/env python3

import struct
import sys
import zlib

source, target, note = sys.argv[1:4]
data = open(source, "rb").read()
if data[:8] != b"\x89PNG\r\n\x1a\n":
    sys.exit(f"png_note: {source} is not a PNG file")
body = b"Comment\x00" + note.encode()
chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
with open(target, "wb") as out:
    out.write(data[:33] + chunk + data[33:])
