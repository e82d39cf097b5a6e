#!/usr/bin/env python3
"""Writes the mask list's test layouts: a base block, a metal-only change of it, and a copy with one cell moved."""

import argparse
import os

import klayout.db as db

# sky130 GDS layer and datatype numbers
BOUNDARY = (235, 4)
NWELL = (64, 20)
DIFF = (65, 20)
PSDM = (94, 20)
NSDM = (93, 44)
POLY = (66, 20)
LICON = (66, 44)
LI = (67, 20)
LI_LABEL = (67, 5)
MCON = (67, 44)
MET1 = (68, 20)
MET1_PIN = (68, 16)
MET1_LABEL = (68, 5)
VIA = (68, 44)
MET2 = (69, 20)
VIA2 = (69, 44)
MET3 = (70, 20)
MET5 = (72, 20)

HEIGHT = 2.72
SITE = 0.46


def box(cell, layer, left, bottom, right, top):
    cell.shapes(cell.layout().layer(*layer)).insert(db.DBox(left, bottom, right, top))


def square(cell, layer, x, y, size):
    box(cell, layer, x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def wire(cell, layer, points, width):
    cell.shapes(cell.layout().layer(*layer)).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))


def label(cell, layer, text, x, y):
    cell.shapes(cell.layout().layer(*layer)).insert(db.DText(text, x, y))


def standard_cell(layout, name, fingers, stub=False):
    cell = layout.create_cell(name)
    width = (2 * fingers + 1) * SITE
    box(cell, BOUNDARY, 0, 0, width, HEIGHT)
    box(cell, NWELL, -0.19, 1.305, width + 0.19, 2.91)
    box(cell, NSDM, 0, 0, width, 1.015)
    box(cell, PSDM, 0, 1.355, width, HEIGHT)
    box(cell, DIFF, 0.135, 0.235, width - 0.135, 0.885)
    box(cell, DIFF, 0.135, 1.485, width - 0.135, 2.485)

    # one gate per finger, contacts on both sides of it
    for finger in range(fingers):
        gate = (2 * finger + 1) * SITE
        box(cell, POLY, gate - 0.075, 0.105, gate + 0.075, 2.615)
        square(cell, LICON, gate, 1.18, 0.17)
    for column in range(fingers + 1):
        x = 2 * column * SITE + 0.23
        for y in (0.56, 1.985):
            square(cell, LICON, x, y, 0.17)
        box(cell, LI, x - 0.085, 0.32, x + 0.085, 2.4)

    # supply rails and the output pin
    box(cell, MET1, 0, -0.24, width, 0.24)
    box(cell, MET1, 0, 2.48, width, 2.96)
    box(cell, MET1_PIN, 0, -0.24, width, 0.24)
    for x in (0.23, width - 0.23):
        square(cell, MCON, x, 0, 0.17)
        square(cell, MCON, x, HEIGHT, 0.17)
    label(cell, LI_LABEL, "Y", width - 0.23, 1.36)

    # a metal change inside the cell, which every instance of it carries
    if stub:
        box(cell, MET1, width - 0.3, 1.2, width - 0.16, 1.6)
        square(cell, MCON, width - 0.23, 1.36, 0.17)
    return cell


def block(moved=False, rerouted=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    inverter = standard_cell(layout, "inverter", 1, stub=rerouted)
    buffer = standard_cell(layout, "buffer", 2)
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))
    top.insert(db.DCellInstArray(buffer.cell_index(), db.DTrans(6 * SITE + (SITE if moved else 0), 0)))
    box(top, MET5, -0.5, -0.5, 6.5, 3.2)

    # inverter output to buffer input, on another track after the change
    if rerouted:
        wire(top, MET1, [(1.15, 1.7), (1.8, 1.7), (1.8, 0.9), (3.2, 0.9)], 0.14)
        square(top, VIA, 1.8, 0.9, 0.15)
        wire(top, MET2, [(1.8, 0.9), (1.8, 2.2)], 0.14)
        square(top, VIA2, 1.8, 2.2, 0.2)
        wire(top, MET3, [(1.8, 2.2), (4.0, 2.2)], 0.3)
        label(top, MET1_LABEL, "net_buffer", 3.2, 0.9)
    else:
        wire(top, MET1, [(1.15, 1.4), (2.2, 1.4)], 0.14)
        square(top, VIA, 2.2, 1.4, 0.15)
        wire(top, MET2, [(2.2, 1.4), (3.2, 1.4)], 0.14)
        label(top, MET1_LABEL, "net_inverter", 2.2, 1.4)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for base.gds, metal.gds and moved.gds")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    block().write(os.path.join(args.out, "base.gds"))
    block(rerouted=True).write(os.path.join(args.out, "metal.gds"))
    block(moved=True).write(os.path.join(args.out, "moved.gds"))


if __name__ == "__main__":
    main()
