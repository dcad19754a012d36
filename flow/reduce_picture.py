#!/usr/bin/env python3

import re
import sys

import numpy as np

from layout_common import write_png

source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# binary PPM from the viewer
data = open(source, "rb").read()
header = re.match(rb"P6\s+(\d+)\s+(\d+)\s+255\s", data)
if not header:
    sys.exit(f"reduce_picture: {source} is not an 8-bit binary PPM file")
source_width, source_height = int(header.group(1)), int(header.group(2))
if source_width % width:
    sys.exit(f"reduce_picture: {source_width} pixels do not divide into {width}")
pixels = np.frombuffer(data, dtype=np.uint8, count=source_width * source_height * 3, offset=header.end())
image = pixels.reshape(source_height, source_width, 3).astype(np.float32)

# average each square of pixels
factor = source_width // width
height = source_height // factor
image = image[:height * factor].reshape(height, factor, width, factor, 3).mean(axis=(1, 3))

# 16 levels a channel keep the file small
step = 255 / 15
image = (np.round(image / step) * step).clip(0, 255).astype(np.uint8)

write_png(target, image)
print(f"reduce_picture: {target}, {width} x {height} pixels")
