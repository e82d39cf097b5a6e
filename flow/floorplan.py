#!/usr/bin/env python3
"""Outline of egret_cet from the netlist's instance area after scan insertion."""

import argparse
import math
import os
import re
import sys

import flowlib


def main():
    parser = argparse.ArgumentParser(description="floorplan outline")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--std-lib", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="plan folder")
    args = parser.parse_args()

    try:
        config = flowlib.settings()
        cells = flowlib.connections(args.netlist)
        areas = flowlib.liberty_areas([args.std_lib])
        macros = flowlib.lef_macros(args.macro_lef)
    except (flowlib.FlowError, OSError) as error:
        sys.exit("floorplan: %s" % error)

    # address pins that the netlist does not drive from a drive-8 inverter yet
    drive_8 = (config["address_driver"], config["address_driver_alternative"])
    driven = set(pins.get("Y") for cell, _, pins in cells if cell in drive_8)

    # instance area as it will stand after the scan swap and the macro edits
    standard = 0.0
    swapped = 0
    macro_area = 0.0
    macro_count = 0
    address_pins = 0
    kept_drivers = 0
    unknown = set()
    for cell, _, pins in cells:
        if cell in macros:
            width, height = macros[cell]["size"]
            macro_area += width * height
            macro_count += 1
            for pin, net in pins.items():
                if re.fullmatch(r"addr0\[\d+\]", pin):
                    if net in driven:
                        kept_drivers += 1
                    else:
                        address_pins += 1
            continue
        twin = flowlib.scan_twin(cell, areas)
        if twin:
            swapped += 1
            cell = twin
        if cell not in areas:
            unknown.add(cell)
            continue
        standard += areas[cell]
    if unknown:
        sys.exit("floorplan: no area for %s" % ", ".join(sorted(unknown)))
    if macro_count == 0:
        sys.exit("floorplan: no macro of %s in %s" % (", ".join(sorted(macros)), args.netlist))

    drivers = address_pins * (areas[config["address_driver"]] + areas[config["address_predriver"]]) \
        + kept_drivers * areas[config["address_prestage"]]
    ties = 2 * macro_count * areas[config["tie_cell"]]
    total = standard + drivers + ties + macro_area

    # core: a 2:1 rectangle on the row and site grid
    row = config["row_height"]
    site = config["site_width"]
    ratio = config["height_over_width"]
    height = flowlib.snap(math.sqrt(ratio * total / config["utilization"]), row)
    width = flowlib.snap(height / ratio, site)
    sized = (width, height)

    # The outline is frozen with the RTL, so a netlist changed after freeze
    # keeps it, and only the utilization moves.
    if config.get("frozen_core_width") and config.get("frozen_core_height"):
        width = config["frozen_core_width"]
        height = config["frozen_core_height"]
    margin_x = config["core_margin_x"]
    margin_y = config["core_margin_y"]
    core = [margin_x, margin_y, round(margin_x + width, 4), round(margin_y + height, 4)]
    die = [0.0, 0.0, round(width + 2 * margin_x, 4), round(height + 2 * margin_y, 4)]

    grid_height = macros[config["grid_macro"]]["size"][1]
    column = 8 * grid_height + 4 * config["channel"] + 3 * config["back_gap"] + 2 * config["column_end"]
    arrangement = "column" if height >= column else "fallback"

    plan = {
        "die": die,
        "core": core,
        "core_width": width,
        "core_height": height,
        "column_height": round(column, 3),
        "arrangement": arrangement,
        "utilization": round(total / (width * height), 5),
        "area": {
            "standard_cells": round(standard, 1),
            "address_drivers": round(drivers, 1),
            "macro_ties": round(ties, 1),
            "macros": round(macro_area, 1),
            "total": round(total, 1),
        },
        "instances": len(cells),
        "scan_swapped": swapped,
        "address_drivers_added": address_pins,
        "netlist": os.path.abspath(args.netlist),
    }
    flowlib.write_json(os.path.join(args.out, "floorplan.json"), plan)
    with open(os.path.join(args.out, "floorplan.tcl"), "w") as handle:
        handle.write("initialize_floorplan -site %s -die_area {%s} -core_area {%s}\n" % (
            config["site"], " ".join("%.4f" % v for v in die), " ".join("%.4f" % v for v in core)))

    print("floorplan: %d instances, %d flip-flops to swap, %d address drivers to add, area %.0f um2 "
          "(macros %.0f um2)" % (len(cells), swapped, address_pins, total, macro_area))
    print("floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%, %s arrangement" % (
        width, height, die[2], die[3], 100 * plan["utilization"], arrangement))
    if sized != (width, height):
        print("floorplan: frozen outline kept; this netlist alone would give a core of %.2f x %.2f um" % sized)


if __name__ == "__main__":
    main()
