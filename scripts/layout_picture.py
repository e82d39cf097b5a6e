#!/usr/bin/env python3
"""Draw a small picture of a placed DEF: macros in grey, standard cells as density."""
import argparse
import re
import struct
import sys
import zlib

import numpy


def read_macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=240)
    arguments = parser.parse_args()

    sizes = read_macro_sizes(arguments.lef)
    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)
    if not placed:
        sys.exit("layout_picture: no placed components in " + arguments.def_file)

    scale = arguments.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    density = numpy.zeros((height, arguments.width))
    macros = []
    for master, x, y, orient in placed:
        if master not in sizes:
            sys.exit("layout_picture: no LEF size for " + master)
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0 = (float(x) / units - die[0]) * scale
        y0 = (float(y) / units - die[1]) * scale
        if w * h > 10000:
            macros.append((x0, y0, w * scale, h * scale))
        elif "tapvpwrvgnd" not in master and "fill" not in master and "decap" not in master:
            column = min(arguments.width - 1, int(x0))
            row = min(height - 1, int(y0))
            density[row, column] += w * h
    density /= max(1e-9, 1.0 / scale / scale)
    level = numpy.clip(density / 0.8, 0.0, 1.0)

    pixels = numpy.empty((height, arguments.width, 3), dtype=numpy.uint8)
    pixels[..., 0] = (255 - 215 * level).astype(numpy.uint8)
    pixels[..., 1] = (255 - 175 * level).astype(numpy.uint8)
    pixels[..., 2] = 255
    for x0, y0, w, h in macros:
        pixels[int(y0):int(y0 + h), int(x0):int(x0 + w)] = (110, 110, 110)
        pixels[int(y0):int(y0 + h), int(x0)] = (40, 40, 40)
        pixels[int(y0):int(y0 + h), min(arguments.width - 1, int(x0 + w) - 1)] = (40, 40, 40)
        pixels[int(y0), int(x0):int(x0 + w)] = (40, 40, 40)
        pixels[min(height - 1, int(y0 + h) - 1), int(x0):int(x0 + w)] = (40, 40, 40)
    pixels[:, 0] = pixels[:, -1] = pixels[0, :] = pixels[-1, :] = (0, 0, 0)
    write_png(arguments.out, pixels[::-1].copy())


main()
