#!/usr/bin/env python3
"""Pin positions of egret_cet."""

import argparse
import os
import sys

import flowlib

WEST = [("ci_valid", 1), ("ci_ready", 1), ("ci_flags", 6), ("ci_index", 12), ("ci_data", 24),
        ("co_valid", 1), ("co_ready", 1), ("co_flags", 6), ("co_index", 12), ("co_csi", 8),
        ("co_data", 24)]
SOUTH = [("core_clk", 1), ("core_rst_n", 1), ("in_clk", 1), ("in_rst_n", 1), ("scan_mode", 1),
         ("scan_en", 1), ("scan_in", 8), ("scan_out", 8)]

# routing track grids of the pin layers: offset and pitch from the die origin
TRACKS = {"met2": (0.23, 0.46), "met3": (0.34, 0.68)}
WIDTH = {"met2": 0.14, "met3": 0.30}


def names(groups):
    found = []
    for port, width in groups:
        found += [port] if width == 1 else ["%s[%d]" % (port, bit) for bit in range(width)]
    return found


def main():
    parser = argparse.ArgumentParser(description="pin placement plan")
    parser.add_argument("--plan", required=True, help="plan folder with floorplan.json")
    args = parser.parse_args()
    try:
        config = flowlib.settings()
        floor = flowlib.read_json(os.path.join(args.plan, "floorplan.json"))
    except (flowlib.FlowError, OSError) as error:
        sys.exit("pins: %s" % error)

    die_x0, die_y0, die_x1, die_y1 = floor["die"]
    length = config["pin_length"]
    pins = []

    layer = config["west_pin_layer"]
    offset, pitch = TRACKS[layer]
    step = flowlib.snap(config["west_pin_pitch"], pitch)
    west = names(WEST)
    span = step * (len(west) - 1)
    start = flowlib.snap((die_y0 + die_y1 - span) / 2, pitch, offset)
    for index, name in enumerate(west):
        pins.append({"name": name, "side": "west", "order": index, "layer": layer,
                     "x": round(die_x0 + length / 2, 4), "y": round(start + index * step, 4),
                     "size": [length, WIDTH[layer]]})

    layer = config["south_pin_layer"]
    offset, pitch = TRACKS[layer]
    step = flowlib.snap(config["south_pin_pitch"], pitch)
    start = flowlib.snap(die_x0 + config["south_pin_start"], pitch, offset)
    for index, name in enumerate(names(SOUTH)):
        pins.append({"name": name, "side": "south", "order": index, "layer": layer,
                     "x": round(start + index * step, 4), "y": round(die_y0 + length / 2, 4),
                     "size": [WIDTH[layer], length]})

    top = max(pin["y"] for pin in pins if pin["side"] == "west")
    right = max(pin["x"] for pin in pins if pin["side"] == "south")
    if top > die_y1 - length or right > die_x1 - length:
        sys.exit("pins: the pins do not fit on their edges")

    flowlib.write_json(os.path.join(args.plan, "pins.json"), {"pins": pins})
    with open(os.path.join(args.plan, "pins.tcl"), "w") as handle:
        for pin in pins:
            handle.write("place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -pin_size {%.2f %.2f}\n" % (
                pin["name"], pin["layer"], pin["x"], pin["y"], pin["size"][0], pin["size"][1]))
    west_pins = [pin for pin in pins if pin["side"] == "west"]
    print("pins: %d on the west edge from y %.2f to %.2f, %d on the south edge" % (
        len(west_pins), west_pins[0]["y"], west_pins[-1]["y"], len(pins) - len(west_pins)))


if __name__ == "__main__":
    main()
