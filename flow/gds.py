#!/usr/bin/env python3
"""GDS of the routed block: the DEF's wiring merged with the cells' and the SRAMs' layouts."""

import argparse
import re
import sys

import klayout.db as db

METAL_LAYERS = (68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def read_def(path, technology, lefs):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description="GDS of the routed block")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.technology, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds: no cell %s in %s" % (args.top, args.def_file))

    # Every cell that the DEF places holds only its LEF pins so far; its
    # own layout takes their place.
    macros = lef_macros(args.lef)
    used = {layout.cell(index).name for index in top.each_child_cell()} & macros
    filled = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-9:
            sys.exit("gds: %s has a database unit of %g, the DEF %g" % (path, library.dbu, layout.dbu))
        for cell in library.each_cell():
            if cell.name not in used or cell.name in filled:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            filled.add(cell.name)
    missing = sorted(used - filled)
    if missing:
        sys.exit("gds: no layout for %d cells, first %s" % (len(missing), missing[0]))

    # The block's pin shapes become drawn metal too, so that the wires of the
    # level above reach them.
    copied = 0
    for layer in METAL_LAYERS:
        pin = layout.find_layer(layer, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        for shape in top.shapes(pin).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1

    layout.write(args.out)
    print("gds: %s with %d cell layouts and %d pin shapes drawn" % (args.out, len(filled), copied))


if __name__ == "__main__":
    main()
