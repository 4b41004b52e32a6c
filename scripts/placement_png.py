#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 design, one colour per unit."""

import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

# unit of a cell from the first matching prefix of its hierarchical name
UNITS = [
    ("lane 0", r"g_lane\[0\]\.detector", (220, 50, 47)),
    ("lane 1", r"g_lane\[1\]\.detector", (203, 75, 22)),
    ("lane crossings", r"g_lane\[", (181, 137, 0)),
    ("corner turn", r"corner_turn", (38, 139, 210)),
    ("SDRAM A", r"sdram_a", (42, 161, 152)),
    ("SDRAM B", r"sdram_b", (108, 113, 196)),
    ("sensor path", r"sensor_(path|io|monitor)", (133, 153, 0)),
    ("calibration", r"calibration", (211, 54, 130)),
    ("trace", r"trace", (147, 161, 161)),
    ("network", r"network", (88, 110, 117)),
    ("control", r"control", (0, 43, 54)),
]
OTHER = (180, 180, 180)
SCALE = 6


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    module = next(iter(design["modules"].values()))
    patterns = [(name, re.compile(pattern), colour) for name, pattern, colour in UNITS]
    tiles = {}
    counts = {}
    max_x = max_y = 0
    for cell_name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        max_x, max_y = max(max_x, x), max(max_y, y)
        unit = next(((name, colour) for name, regex, colour in patterns if regex.search(cell_name)), ("other", OTHER))
        tiles.setdefault((x, y), {}).setdefault(unit, 0)
        tiles[(x, y)][unit] += 1
        counts[unit[0]] = counts.get(unit[0], 0) + 1

    if not tiles:
        print("no placed cell found")
        return 1

    # paint each tile with its most common unit
    width, height = (max_x + 1) * SCALE, (max_y + 1) * SCALE
    pixels = bytearray([255] * (width * height * 3))
    for (x, y), units in tiles.items():
        colour = max(units.items(), key=lambda item: item[1])[0][1]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(args.png, width, height, pixels)

    for name, pattern, colour in UNITS + [("other", "", OTHER)]:
        if name in counts:
            print(f"{name:16s} rgb{colour}  {counts[name]:6d} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
