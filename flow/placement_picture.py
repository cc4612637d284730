#!/usr/bin/env python3
"""Draw a placed DEF as a small PNG: macros, standard-cell density, supply straps and ports."""

import argparse
import re
import struct
import zlib
from pathlib import Path

MACRO = (70, 80, 110)
STRAP = (200, 60, 60)
PORT = (20, 140, 60)
BACKGROUND = (250, 250, 250)
CORE_EDGE = (150, 150, 150)


def read_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and name not in classes:
                classes[name] = words[1]
    return sizes, classes


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for pixel in pixels[y * width:(y + 1) * width] for v in pixel)
                    for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    text = Path(args.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = max(1, round((die[3] - die[1]) * scale))
    density = [0.0] * (width * height)
    pixels = [BACKGROUND] * (width * height)

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            for px in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[py * width + px] = colour

    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        size = sizes[master]
        x0, y0 = int(x) / units, int(y) / units
        if orient in ("E", "W", "FE", "FW"):
            size = (size[1], size[0])
        if classes.get(master) == "BLOCK":
            macros.append((x0, y0, x0 + size[0], y0 + size[1]))
            continue
        px = min(width - 1, int((x0 + size[0] / 2) * scale))
        py = min(height - 1, int((die[3] - y0 - size[1] / 2) * scale))
        density[py * width + px] += size[0] * size[1] * scale * scale

    for index, value in enumerate(density):
        if value > 0:
            shade = int(230 - 150 * min(1.0, value))
            pixels[index] = (shade, shade, min(255, shade + 20))
    for box in macros:
        fill(*box, MACRO)

    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    for layer, strap_width, x0, y0, x1, y1 in re.findall(
            r"(M6|M7|M8|M9) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", special):
        half = int(strap_width) / units / 2
        x0, x1 = sorted((float(x0) / units, float(x1 if x1 != "*" else x0) / units))
        y0, y1 = sorted((float(y0) / units, float(y1 if y1 != "*" else y0) / units))
        fill(x0 - half, y0 - half, x1 + half, y1 + half, STRAP)

    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M).group(1)
    for x, y in re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+ ;", pins):
        x, y = int(x) / units, int(y) / units
        fill(x - 0.6, y - 0.6, x + 0.6, y + 0.6, PORT)

    write_png(args.out, pixels, width, height)


if __name__ == "__main__":
    main()
