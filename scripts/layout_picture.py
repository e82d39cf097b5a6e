#!/usr/bin/env python3
"""Draw a small picture of a placed DEF: macros in grey, standard cells as density."""
import argparse
import collections
import json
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


def read_names(path, what):
    names = []
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                names.append(line.split()[0])
    if not names:
        sys.exit(f"layout_picture: no {what} in {path}")
    return names


def read_nets(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("layout_picture: no NETS section")
    nets = {}
    name = None
    for line in text[start:end].split("\n")[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            name = words[1]
            nets[name] = {"cells": set(), "segments": []}
            words = words[2:]
        if name is None or not words:
            continue
        if words[:2] in (["+", "ROUTED"], ["+", "FIXED"]) or words[:1] == ["NEW"]:
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", line)
            last = None
            for x, y in points:
                point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                if last is not None:
                    nets[name]["segments"].append((last, point))
                last = point
        elif not words[0].startswith("+"):
            for cell, _ in re.findall(r"\( (\S+) (\S+) \)", line):
                nets[name]["cells"].add(cell)
    return nets


def draw_segments(pixels, segments, units, die, scale, colour):
    height, width, _ = pixels.shape
    for (x0, y0), (x1, y1) in segments:
        column0, column1 = sorted(int((value / units - die[0]) * scale) for value in (x0, x1))
        row0, row1 = sorted(int((value / units - die[1]) * scale) for value in (y0, y1))
        pixels[max(0, row0):min(height, row1 + 1), max(0, column0):min(width, column1 + 1)] = colour


def draw_marks(pixels, places, size, colour):
    height, width, _ = pixels.shape
    for column, row in places:
        row0, column0 = max(0, int(row) - size), max(0, int(column) - size)
        pixels[row0:min(height, int(row) + size + 1), column0:min(width, int(column) + size + 1)] = (0, 0, 0)
        pixels[row0 + 1:min(height, int(row) + size), column0 + 1:min(width, int(column) + size)] = colour


def mark_change(arguments, text, centres, pixels, units, die, scale):
    base = set(read_names(arguments.base_cells, "cells"))
    added = sorted(name for name in centres if name not in base)
    if not added:
        sys.exit(f"layout_picture: every cell of {arguments.def_file} is in {arguments.base_cells}")
    flops = read_names(arguments.flops, "flip-flops") if arguments.flops else []
    for name in flops:
        if name not in centres:
            sys.exit(f"layout_picture: new flip-flop {name} is not placed in {arguments.def_file}")
        if name in base:
            sys.exit(f"layout_picture: new flip-flop {name} is in {arguments.base_cells}")
    replaced = []
    if arguments.report:
        with open(arguments.report) as handle:
            report = json.load(handle)
        gates = {flop["name"] for flop in report["new_flops"]}
        for group in report["cones"] + report["substitutions"]:
            gates.update(group["gates"])
        if not gates:
            sys.exit(f"layout_picture: {arguments.report} names no added cell")
        for name in sorted(gates):
            if name in base:
                sys.exit(f"layout_picture: {name}, added in {arguments.report}, is in {arguments.base_cells}")
            if name not in centres:
                replaced.append(name)

    nets = read_nets(text)
    marked = set(added)
    drawn = {name for name, net in nets.items() if net["cells"] & marked}
    listed = read_names(arguments.nets, "nets") if arguments.nets else []
    # Repair may remove a net of the change together with its gates, but a
    # list of which most nets are gone belongs to another layout.
    missing = [name for name in listed if name not in nets]
    if 2 * len(missing) > len(listed):
        sys.exit(f"layout_picture: {len(missing)} of {len(listed)} nets of {arguments.nets} are not in the layout")
    listed = [name for name in listed if name in nets]
    drawn.update(listed)
    segments = [segment for name in drawn for segment in nets[name]["segments"]]
    if not segments:
        sys.exit("layout_picture: the marked nets have no routes")

    # rerouted nets in red, added cells in blue and new flip-flops larger
    draw_segments(pixels, segments, units, die, scale, (225, 20, 20))
    flop_set = set(flops)
    draw_marks(pixels, [centres[name] for name in added if name not in flop_set], 2, (20, 60, 235))
    draw_marks(pixels, [centres[name] for name in flops], 4, (20, 60, 235))
    print(f"layout_picture: {len(added)} added cells ({len(flops)} new flip-flops), "
          f"{len(drawn)} nets ({len(listed)} listed, {len(drawn) - len(set(listed))} more on added cells), "
          f"{len(segments)} route segments")
    if replaced:
        print(f"layout_picture: {len(replaced)} cells of {arguments.report} are gone from the layout: {' '.join(replaced)}")
    if missing:
        print(f"layout_picture: {len(missing)} nets of {arguments.nets} are gone from the layout: {' '.join(missing)}")


SPARE_GROUP = re.compile(r"spare_(g\d{3})_")
GROUP_COLOURS = [(230, 25, 75), (0, 130, 200), (60, 170, 60), (245, 130, 48), (145, 30, 180), (0, 170, 170),
                 (220, 40, 220), (130, 130, 0)]


def mark_spares(arguments, centres, pixels, scale):
    groups = collections.defaultdict(list)
    for name, place in centres.items():
        found = SPARE_GROUP.match(name)
        if found:
            groups[found.group(1)].append(place)
    if not groups:
        sys.exit(f"layout_picture: no spare cell in {arguments.def_file}")
    height, width, _ = pixels.shape

    # groups within 160 um of each other take different colours
    middles = {group: numpy.mean(places, axis=0) for group, places in groups.items()}
    colours = {}
    for group in sorted(groups):
        taken = {colours[other] for other in colours
                 if numpy.abs(middles[other] - middles[group]).max() < 160 * scale}
        free = [index for index in range(len(GROUP_COLOURS)) if index not in taken]
        colours[group] = free[0] if free else len(colours) % len(GROUP_COLOURS)
    for group, places in sorted(groups.items()):
        colour = GROUP_COLOURS[colours[group]]
        columns = [int(column) for column, _ in places]
        rows = [int(row) for _, row in places]
        column0, column1 = max(0, min(columns) - 3), min(width - 1, max(columns) + 3)
        row0, row1 = max(0, min(rows) - 3), min(height - 1, max(rows) + 3)
        pixels[row0:row1 + 1, column0] = pixels[row0:row1 + 1, column1] = colour
        pixels[row0, column0:column1 + 1] = pixels[row1, column0:column1 + 1] = colour
        for column, row in zip(columns, rows):
            pixels[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = colour
    print(f"layout_picture: {sum(len(places) for places in groups.values())} spare and tie cells "
          f"in {len(groups)} groups marked")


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
    parser.add_argument("--base-cells", help="cells of the layout before a change; every other placed cell is marked")
    parser.add_argument("--flops", help="new flip-flops of the change, marked larger (first column)")
    parser.add_argument("--nets", help="nets whose routes the change made, drawn with the nets of the marked cells")
    parser.add_argument("--report", help="netlist report of the change, none of whose gates may be a base cell")
    parser.add_argument("--spare-groups", action="store_true",
                        help="mark the spare and tie cells of each group spare_gNNN_*, each group outlined in its colour")
    arguments = parser.parse_args()
    marking = arguments.base_cells is not None
    if not marking and (arguments.flops or arguments.nets or arguments.report):
        sys.exit("layout_picture: --flops, --nets and --report need --base-cells")
    if marking and arguments.spare_groups:
        sys.exit("layout_picture: --spare-groups and --base-cells mark different things, give one")

    sizes = read_macro_sizes(arguments.lef)
    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)
    if not placed:
        sys.exit("layout_picture: no placed components in " + arguments.def_file)

    scale = arguments.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    density = numpy.zeros((height, arguments.width))
    macros = []
    centres = {}
    for name, master, x, y, orient in placed:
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
            centres[name] = (x0 + w * scale / 2, y0 + h * scale / 2)
            column = min(arguments.width - 1, int(x0))
            row = min(height - 1, int(y0))
            density[row, column] += w * h
    density /= max(1e-9, 1.0 / scale / scale)
    level = numpy.clip(density / 0.8, 0.0, 1.0)

    # a change is drawn over the same layout in greys
    pixels = numpy.empty((height, arguments.width, 3), dtype=numpy.uint8)
    if marking or arguments.spare_groups:
        # at a few microns a pixel the density is smoothed over 3 by 3 pixels
        padded = numpy.pad(level, 1, mode="edge")
        smooth = sum(padded[row:row + height, column:column + arguments.width]
                     for row in range(3) for column in range(3)) / 9
        for channel in range(3):
            pixels[..., channel] = (245 - 110 * numpy.clip(smooth * 2, 0.0, 1.0)).astype(numpy.uint8)
        macro_fill, macro_edge = (205, 205, 205), (150, 150, 150)
    else:
        pixels[..., 0] = (255 - 215 * level).astype(numpy.uint8)
        pixels[..., 1] = (255 - 175 * level).astype(numpy.uint8)
        pixels[..., 2] = 255
        macro_fill, macro_edge = (110, 110, 110), (40, 40, 40)
    for x0, y0, w, h in macros:
        pixels[int(y0):int(y0 + h), int(x0):int(x0 + w)] = macro_fill
        pixels[int(y0):int(y0 + h), int(x0)] = macro_edge
        pixels[int(y0):int(y0 + h), min(arguments.width - 1, int(x0 + w) - 1)] = macro_edge
        pixels[int(y0), int(x0):int(x0 + w)] = macro_edge
        pixels[min(height - 1, int(y0 + h) - 1), int(x0):int(x0 + w)] = macro_edge
    if marking:
        mark_change(arguments, text, centres, pixels, units, die, scale)
    if arguments.spare_groups:
        mark_spares(arguments, centres, pixels, scale)
    pixels[:, 0] = pixels[:, -1] = pixels[0, :] = pixels[-1, :] = (0, 0, 0)
    write_png(arguments.out, pixels[::-1].copy())


main()
