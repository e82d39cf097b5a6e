#!/usr/bin/env python3
"""Places the nine SRAM macros of egret_cet and plans what goes beside them.

The grid macros are found by their master and told apart by the bank and
symbol in their instance names.
"""

import argparse
import os
import re
import sys

import flowlib

BANK = re.compile(r"u_grid_bank(\d+)_(even|odd)\.u_ram$")


def find_macros(cells, config):
    grid = {}
    coef = []
    for cell, name in cells:
        if cell == config["grid_macro"]:
            match = BANK.search(name)
            if not match:
                raise flowlib.FlowError("grid macro %s has no bank and symbol in its name" % name)
            key = (int(match.group(1)), match.group(2))
            if key in grid:
                raise flowlib.FlowError("two grid macros for bank %d %s" % key)
            grid[key] = name
        elif cell == config["coef_macro"]:
            coef.append(name)
    wanted = set((bank, symbol) for bank in range(4) for symbol in ("even", "odd"))
    if set(grid) != wanted:
        raise flowlib.FlowError("grid macros found for %s, wanted banks 0 to 3, even and odd" % sorted(grid))
    if len(coef) != 1:
        raise flowlib.FlowError("%d coefficient macros found, wanted 1" % len(coef))
    return grid, coef[0]


def pin_track(y, config):
    # west-face pins sit on the met3 track grid only at this offset
    return flowlib.snap(y, config["macro_pin_track_pitch"], config["macro_pin_track_offset"])


def pin_points(lef, x, y, orient, pattern):
    """[(pin, px, py, side)] of the pins that match, in die coordinates."""
    width, height = lef["size"]
    points = []
    for pin, shapes in sorted(lef["pins"].items()):
        if not re.fullmatch(pattern, pin) or not shapes:
            continue
        _, x0, y0, x1, y1 = shapes[0]
        local_x = (x0 + x1) / 2
        local_y = (y0 + y1) / 2
        if x0 <= 0.01:
            side = "west"
        elif x1 >= width - 0.01:
            side = "east"
        elif y0 <= 0.01:
            side = "south"
        else:
            side = "north"
        if orient == "MX":
            local_y = height - local_y
            side = {"south": "north", "north": "south"}.get(side, side)
        points.append((pin, round(x + local_x, 4), round(y + local_y, 4), side))
    return points


def main():
    parser = argparse.ArgumentParser(description="macro placement plan")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="plan folder with floorplan.json")
    args = parser.parse_args()

    try:
        config = flowlib.settings()
        floor = flowlib.read_json(os.path.join(args.plan, "floorplan.json"))
        lefs = flowlib.lef_macros(args.macro_lef)
        grid, coef = find_macros(flowlib.instances(args.netlist), config)
    except (flowlib.FlowError, OSError) as error:
        sys.exit("macros: %s" % error)

    core_x0, core_y0, core_x1, core_y1 = floor["core"]
    grid_width, grid_height = lefs[config["grid_macro"]]["size"]
    coef_width, coef_height = lefs[config["coef_macro"]]["size"]
    channel = config["channel"]
    back_gap = config["back_gap"]
    end = config["column_end"]
    column_x = round(core_x1 - grid_width, 4)

    placements = []
    blockages = []
    channels = []

    def place(name, master, x, y, orient, role):
        placements.append({"name": name, "master": master, "x": round(x, 4), "y": round(y, 4),
                           "orient": orient, "role": role,
                           "width": lefs[master]["size"][0], "height": lefs[master]["size"][1]})

    # the column along the east edge, bank 0 south
    # Height beyond the column's budget widens the channels up to their
    # limit, and the rest goes to both ends alike.
    banks = 4 if floor["arrangement"] == "column" else 3
    spare = core_y1 - core_y0 - (2 * banks * grid_height + banks * channel + (banks - 1) * back_gap + 2 * end)
    if floor["arrangement"] == "column":
        widened = min(spare / banks, config["channel_max"] - channel)
        channel += widened
        end += (spare - banks * widened) / 2
    y = core_y0 + end
    previous_top = core_y0
    for bank in range(banks):
        even_y = pin_track(y, config)
        odd_y = pin_track(even_y + grid_height + channel, config)
        blockages.append({"box": [column_x, round(previous_top, 4), core_x1, even_y], "kind": "port 1 side"})
        place(grid[(bank, "even")], config["grid_macro"], column_x, even_y, "MX", "bank%d even" % bank)
        place(grid[(bank, "odd")], config["grid_macro"], column_x, odd_y, "R0", "bank%d odd" % bank)
        channels.append({"bank": bank, "box": [column_x, round(even_y + grid_height, 4), core_x1, odd_y]})
        previous_top = odd_y + grid_height
        y = previous_top + back_gap
    if floor["arrangement"] == "column":
        blockages.append({"box": [column_x, round(previous_top, 4), core_x1, core_y1], "kind": "port 1 side"})

        # the coefficient macro at the north of the logic region, port 0 facing south
        coef_x = flowlib.snap(core_x0 + (column_x - core_x0 - coef_width) / 2, config["site_width"], core_x0)
        coef_y = pin_track(core_y1 - coef_height - config["macro_pin_track_pitch"] / 2, config)
        place(coef, config["coef_macro"], coef_x, coef_y, "R0", "coefficients")
    else:
        # bank 3 west of the column against the north edge, the coefficient macro south of it
        gap = config["fallback_gap"]
        pair_x = flowlib.snap(column_x - gap - grid_width, config["site_width"], core_x0, "down")
        odd_y = pin_track(core_y1 - grid_height - config["macro_pin_track_pitch"] / 2, config)
        even_y = pin_track(odd_y - channel - grid_height, config)
        place(grid[(3, "odd")], config["grid_macro"], pair_x, odd_y, "R0", "bank3 odd")
        place(grid[(3, "even")], config["grid_macro"], pair_x, even_y, "MX", "bank3 even")
        channels.append({"bank": 3, "box": [pair_x, round(even_y + grid_height, 4),
                                            round(pair_x + grid_width, 4), odd_y]})
        coef_y = pin_track(even_y - gap - coef_height, config)
        place(coef, config["coef_macro"], pair_x, coef_y, "R0", "coefficients")

    for placement in placements:
        if placement["y"] < core_y0 - 1e-6 or placement["x"] < core_x0 - 1e-6 \
                or placement["y"] + placement["height"] > core_y1 + 1e-6:
            sys.exit("macros: %s does not fit in the core" % placement["name"])

    # soft blockages over the channel mouths, when set
    depth = config["mouth_blockage_depth"]
    if depth > 0:
        for entry in channels:
            x0, y0, _, y1 = entry["box"]
            blockages.append({"box": [round(x0 - depth, 4), y0, x0, y1], "kind": "mouth",
                              "density": config["mouth_blockage_density"]})

    # address drivers at each address pin, and the macro's own ties
    drivers = []
    ties = []
    for placement in placements:
        lef = lefs[placement["master"]]
        where = (lef, placement["x"], placement["y"], placement["orient"])
        for pin, px, py, side in pin_points(*where, r"addr0\[\d+\]"):
            drivers.append({"macro": placement["name"], "pin": pin, "x": px, "y": py, "side": side})
        mask = pin_points(*where, r"wmask0\[\d+\]")
        if mask:
            _, px, py, side = mask[0]
            ties.append({"macro": placement["name"], "port": 0, "x": px, "y": py, "side": side})
        if placement["role"].startswith("bank"):
            bank = int(placement["role"][4])
            box = [entry["box"] for entry in channels if entry["bank"] == bank][0]
            ties.append({"macro": placement["name"], "port": 1, "x": round(box[2] - 4.0, 4),
                         "y": round((box[1] + box[3]) / 2, 4), "side": "inside"})
        else:
            ties.append({"macro": placement["name"], "port": 1,
                         "x": round(placement["x"] + placement["width"] + 4.0, 4),
                         "y": round(placement["y"] + placement["height"] - 4.0, 4), "side": "inside"})

    plan = {"column_x": column_x, "channel": round(channel, 3), "placements": placements,
            "blockages": blockages, "channels": channels, "drivers": drivers, "ties": ties}
    flowlib.write_json(os.path.join(args.plan, "macros.json"), plan)

    with open(os.path.join(args.plan, "macros.tcl"), "w") as handle:
        for placement in placements:
            handle.write("place_macro -macro_name {%s} -location {%.4f %.4f} -orientation %s -exact\n" % (
                placement["name"], placement["x"], placement["y"], placement["orient"]))
        for blockage in blockages:
            box = " ".join("%.4f" % v for v in blockage["box"])
            if blockage["kind"] == "mouth":
                handle.write("create_blockage -region {%s} -max_density %d\n" % (box, blockage["density"]))
            else:
                handle.write("create_blockage -region {%s}\n" % box)

    with open(os.path.join(args.plan, "targets.tcl"), "w") as handle:
        handle.write("set driver_targets {\n")
        for driver in drivers:
            handle.write("    {%s %s %s %.4f %.4f}\n" % (
                driver["macro"], driver["pin"], driver["side"], driver["x"], driver["y"]))
        handle.write("}\nset tie_targets {\n")
        for tie in ties:
            handle.write("    {%s_port%d_tie %s %.4f %.4f}\n" % (tie["macro"], tie["port"], tie["side"], tie["x"], tie["y"]))
        handle.write("}\n")

    print("macros: %s arrangement, column at x %.2f, channels %.2f um" % (
        floor["arrangement"], column_x, channel))
    for placement in placements:
        print("  %-14s %-44s %s at (%.2f, %.2f)" % (placement["role"], placement["name"],
                                                  placement["orient"], placement["x"], placement["y"]))


if __name__ == "__main__":
    main()
