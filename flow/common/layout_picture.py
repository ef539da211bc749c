#!/usr/bin/env python3
"""Placement picture from the output of layout_boxes.tcl, cells coloured by top-level unit"""

import re
import struct
import sys
import zlib

PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (127, 127, 127),
]


def unit_of(name):
    top = name.split("/")[0]
    top = re.sub(r"\\?\[\d+\\?\]", "", top)
    return top if "/" in name else "lane"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    boxes_path, png_path = sys.argv[1], sys.argv[2]
    boxes = []
    for line in open(boxes_path):
        kind, name, *coords = line.split()
        boxes.append((kind, name, *map(int, coords)))
    die = next(box for box in boxes if box[0] == "die")
    scale = 1600.0 / (die[4] - die[2])
    width = 1600
    height = int((die[5] - die[3]) * scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(x0, y0, x1, y1, colour, outline=False):
        left = max(0, int((x0 - die[2]) * scale))
        right = min(width - 1, max(left, int((x1 - die[2]) * scale)))
        top = max(0, height - 1 - int((y1 - die[3]) * scale))
        bottom = min(height - 1, max(top, height - 1 - int((y0 - die[3]) * scale)))
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                if outline and top < y < bottom and left < x < right:
                    continue
                offset = (y * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    units = sorted({unit_of(box[1]) for box in boxes if box[0] == "cell"})
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
    for kind, name, x0, y0, x1, y1 in boxes:
        if kind == "macro":
            fill(x0, y0, x1, y1, (200, 200, 200))
            fill(x0, y0, x1, y1, (80, 80, 80), outline=True)
        elif kind == "cell":
            fill(x0, y0, x1, y1, colours[unit_of(name)])
    for kind, name, x0, y0, x1, y1 in boxes:
        if kind == "fence":
            fill(x0, y0, x1, y1, (0, 0, 0), outline=True)
        elif kind == "pin":
            fill(x0, y0 - 100, x1 + 600, y1 + 100, (0, 0, 0))
    fill(*die[2:], (0, 0, 0), outline=True)
    write_png(png_path, width, height, pixels)
    print("colours: " + ", ".join(f"{unit} {colours[unit]}" for unit in units))


if __name__ == "__main__":
    main()
