import struct
import zlib
from collections import defaultdict


def merge_straps(rects):
    """Joins the pieces of each strap: rectangles of one width that touch or overlap along their length."""
    lines = defaultdict(list)
    for x1, y1, x2, y2 in rects:
        if y2 - y1 >= x2 - x1:
            lines[("vertical", x1, x2)].append((y1, y2))
        else:
            lines[("horizontal", y1, y2)].append((x1, x2))
    merged = []
    for (direction, low, high), spans in lines.items():
        spans.sort()
        runs = [list(spans[0])]
        for start, end in spans[1:]:
            if start <= runs[-1][1]:
                runs[-1][1] = max(runs[-1][1], end)
            else:
                runs.append([start, end])
        for start, end in runs:
            merged.append((low, start, high, end) if direction == "vertical" else (start, low, end, high))
    return sorted(merged)


def png_chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_png(path, image, comment=None):
    """Writes an image of 8-bit RGB pixels, top row first, as a PNG file with an optional comment."""
    height, width, channels = image.shape
    if channels != 3 or image.dtype.name != "uint8":
        raise ValueError(f"{path}: the image is not 8-bit RGB")
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(png_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        if comment:
            out.write(png_chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        out.write(png_chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(png_chunk(b"IEND", b""))
