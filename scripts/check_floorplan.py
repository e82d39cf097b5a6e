#!/usr/bin/env python3
"""Holds the layout of egret_cet to its floorplan and scan targets.

Exits 1 on any fault, and 2 when an input is missing or cannot be read.
"""

import argparse
import collections
import fnmatch
import os
import re
import sys

import scan_shift

UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.005
GRID_MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
COEF_MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
TAP_CELL = "sky130_fd_sc_hd__tapvpwrvgnd_1"
TIE_CELL = "sky130_fd_sc_hd__conb_1"
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_NETS = {"vccd1", "vssd1"}
CHAINS = 8
CORE_CHAINS = 7
CHANNEL_RANGE = (40.0, 80.0)
ROW_HEIGHT = 2.72

WEST = [("ci_valid", 1), ("ci_ready", 1), ("ci_flags", 6), ("ci_index", 12), ("ci_data", 24),
        ("co_valid", 1), ("co_ready", 1), ("co_flags", 6), ("co_index", 12), ("co_csi", 8),
        ("co_data", 24)]
SOUTH = [("core_clk", 1), ("core_rst_n", 1), ("in_clk", 1), ("in_rst_n", 1), ("scan_mode", 1),
         ("scan_en", 1), ("scan_in", 8), ("scan_out", 8)]


class InputError(Exception):
    pass


def port_names(groups):
    names = []
    for port, width in groups:
        names += [port] if width == 1 else ["%s[%d]" % (port, bit) for bit in range(width)]
    return names


def read_text(path):
    if not os.path.isfile(path):
        raise InputError("%s is missing" % path)
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))


def read_lef(paths):
    """{macro: {"size": (w, h), "pins": {pin: direction}}}"""
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = ((direction.group(1) if direction else "").upper(),
                                      (use.group(1) if use else "SIGNAL").upper())
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                            "pins": pins}
    if not macros:
        raise InputError("no MACRO in %s" % " ".join(paths))
    return macros


def section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [" ".join(item.split()) for item in body.split(";") if item.strip()]


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    design = {"path": path, "die": [int(v) / scale for v in die.groups()], "rows": [], "components": {},
              "pins": {}, "blockages": [], "nets": {}, "special_layers": collections.defaultdict(set),
              "wire_layers": collections.defaultdict(set)}

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))

    for item in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master, "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None}

    for item in statements(section(text, "PINS")):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        design["pins"][match.group(1).replace("\\", "")] = {
            "net": match.group(2), "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL"}

    for item in statements(section(text, "BLOCKAGES")):
        if "PLACEMENT" not in item:
            continue
        for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            soft = "SOFT" in item or "PARTIAL" in item
            design["blockages"].append(([int(v) / scale for v in rect.groups()], soft))

    for item in statements(section(text, "NETS")):
        match = re.match(r"-\s+(\S+)(.*)", item)
        if not match:
            continue
        name, rest = match.groups()
        name = name.replace("\\", "")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in connections]
        # A segment of one point is only a via's landing, such as the router's
        # drop onto a cell pin on li1, and is no wire on that layer.
        for segment in re.split(r"\b(?:ROUTED|NEW)\s+", rest)[1:]:
            layer = segment.split()[0]
            if segment.count("(") > 1 or "RECT" in segment:
                design["wire_layers"][name].add(layer)

    for item in statements(section(text, "SPECIALNETS")):
        match = re.match(r"-\s+(\S+)(.*)", item)
        if match:
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)", match.group(2)):
                design["special_layers"][match.group(1)].add(layer)

    if not design["components"]:
        raise InputError("no component in %s" % path)
    return design


def box_of(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 \
        and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def core_box(design):
    if not design["rows"]:
        raise InputError("no ROW in %s" % design["path"])
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + ROW_HEIGHT)


def check_utilization(floorplan, lef, faults, figures, frozen=None):
    area = 0.0
    for component in floorplan["components"].values():
        if component["master"] == TAP_CELL:
            continue
        if component["master"] not in lef:
            raise InputError("no LEF view of %s" % component["master"])
        width, height = lef[component["master"]]["size"]
        area += width * height
    x0, y0, x1, y1 = core_box(floorplan)
    utilization = area / ((x1 - x0) * (y1 - y0))
    figures["core_um"] = "%.2f x %.2f" % (x1 - x0, y1 - y0)
    figures["floorplan_utilization_pct"] = "%.2f" % (100 * utilization)
    # After RTL freeze the outline is the frozen one, and the utilization is
    # only reported, since a netlist changed after freeze moves it.
    if frozen:
        die = floorplan["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        figures["die_um"] = "%.2f x %.2f (frozen %.2f x %.2f)" % (width, height, frozen[0], frozen[1])
        if abs(width - frozen[0]) > 0.005 or abs(height - frozen[1]) > 0.005:
            faults.append("die is %.2f x %.2f um, not the frozen %.2f x %.2f um" % (width, height, frozen[0], frozen[1]))
    elif abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append("utilization at the floorplan is %.2f%%, not %.1f%%" % (100 * utilization, 100 * UTILIZATION))
    height, width = y1 - y0, x1 - x0
    if abs(height / width - 2.0) > 0.01:
        faults.append("core is %.2f x %.2f um, not 2:1 with the long edge west" % (width, height))


def check_macros(design, lef, faults):
    macros = {name: c for name, c in design["components"].items() if c["master"] in (GRID_MACRO, COEF_MACRO)}
    grid = {name: c for name, c in macros.items() if c["master"] == GRID_MACRO}
    if len(grid) != 8 or len(macros) != 9:
        faults.append("%d grid and %d coefficient macros, wanted 8 and 1" % (len(grid), len(macros) - len(grid)))
    for name, component in sorted(macros.items()):
        if component["status"] != "FIXED":
            faults.append("%s is %s, not FIXED" % (name, component["status"]))
        if component["orient"] not in ("N", "FS"):
            faults.append("%s is %s, not R0 or MX" % (name, component["orient"]))
    pairs = {}
    for name, component in grid.items():
        match = re.search(r"u_grid_bank(\d+)_(even|odd)\.u_ram$", name)
        if not match:
            faults.append("grid macro %s has no bank and symbol in its name" % name)
            continue
        pairs.setdefault(int(match.group(1)), {})[match.group(2)] = component
        wanted = "FS" if match.group(2) == "even" else "N"
        if component["orient"] != wanted:
            faults.append("%s is %s, wanted %s" % (name, component["orient"], "MX" if wanted == "FS" else "R0"))
    for bank, pair in sorted(pairs.items()):
        if set(pair) != {"even", "odd"}:
            faults.append("bank %d lacks a macro" % bank)
            continue
        even, odd = box_of(pair["even"], lef), box_of(pair["odd"], lef)
        channel = odd[1] - even[3]
        if abs(even[0] - odd[0]) > 1e-3 or not CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1]:
            faults.append("bank %d: the even macro is not below the odd one across a channel of %d to %d um "
                          "(channel %.2f um)" % (bank, CHANNEL_RANGE[0], CHANNEL_RANGE[1], channel))
    boxes = [(name, box_of(c, lef)) for name, c in macros.items()]
    x0, y0, x1, y1 = core_box(design)
    for index, (name, box) in enumerate(boxes):
        if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
            faults.append("%s lies outside the core" % name)
        for other, second in boxes[index + 1:]:
            if overlap(box, second):
                faults.append("%s overlaps %s" % (name, other))
    return pairs


def check_keepouts(design, lef, pairs, faults):
    hard = [box for box, soft in design["blockages"] if not soft]
    macros = [box_of(c, lef) for c in design["components"].values() if c["master"] in (GRID_MACRO, COEF_MACRO)]
    inside = 0
    for name, component in design["components"].items():
        if component["master"] in (GRID_MACRO, COEF_MACRO) or component["x"] is None:
            continue
        if component["master"] not in lef:
            raise InputError("no LEF view of %s" % component["master"])
        box = box_of(component, lef)
        if any(overlap(box, keepout) for keepout in hard + macros):
            inside += 1
            if inside <= 5:
                faults.append("%s lies in a keep-out" % name)
    if inside > 5:
        faults.append("%d cells in all lie in keep-outs" % inside)

    # the port-1 side of every grid macro in the column faces a blockage
    for bank, pair in sorted(pairs.items()):
        for symbol, component in pair.items():
            box = box_of(component, lef)
            side = (box[0], box[3], box[2], box[3] + 2.0) if symbol == "odd" else (box[0], box[1] - 2.0, box[2], box[1])
            x0, y0, x1, y1 = core_box(design)
            if side[1] >= y1 - 1e-6 or side[3] <= y0 + 1e-6:
                continue
            clipped = (side[0], max(side[1], y0), side[2], min(side[3], y1))
            if not any(overlap(clipped, keepout) for keepout in hard + macros):
                faults.append("bank %d %s: the port-1 side has no placement blockage" % (bank, symbol))


def check_pins(design, faults):
    die = design["die"]
    placed = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for side, groups, axis in (("west", WEST, "y"), ("south", SOUTH, "x")):
        wanted = port_names(groups)
        missing = [name for name in wanted if name not in placed or placed[name][axis] is None]
        if missing:
            faults.append("%s pins missing: %s" % (side, " ".join(missing[:5])))
            continue
        for name in wanted:
            pin = placed[name]
            on_edge = abs(pin["x"] - die[0]) < 3.0 if side == "west" else abs(pin["y"] - die[1]) < 3.0
            if not on_edge:
                faults.append("%s is not on the %s edge" % (name, side))
        order = sorted(wanted, key=lambda name: placed[name][axis])
        if order != wanted:
            first = next(index for index, (a, b) in enumerate(zip(order, wanted)) if a != b)
            faults.append("%s pins out of order from %s (found %s)" % (side, wanted[first], order[first]))
    expected = set(port_names(WEST)) | set(port_names(SOUTH))
    extra = sorted(set(placed) - expected)
    if extra:
        faults.append("ports beyond the specification: %s" % " ".join(extra[:5]))
    for name, pin in sorted(placed.items()):
        if pin["layer"] not in SIGNAL_LAYERS:
            faults.append("pin %s is on %s" % (name, pin["layer"]))


def check_layers(design, faults):
    for net, layers in sorted(design["wire_layers"].items()):
        if net in SUPPLY_NETS:
            continue
        outside = layers - SIGNAL_LAYERS
        if outside:
            faults.append("signal net %s has wires on %s" % (net, " ".join(sorted(outside))))
    for net, layers in sorted(design["special_layers"].items()):
        if "met5" in layers and net not in SUPPLY_NETS:
            faults.append("met5 carries %s, which is no supply" % net)


def check_chains(design, lef, faults, figures, spares="", used=frozenset()):
    components = design["components"]
    loads = collections.defaultdict(list)
    driver = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master")
            direction = lef.get(master, {}).get("pins", {}).get(pin, ("", ""))[0]
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
        for inst, pin in connections:
            if inst == "PIN":
                loads[net].append(("PIN", pin))

    def pins_of(master):
        return lef.get(master, {}).get("pins", {})

    def single_stage(master):
        """The output pin of a cell with one signal input and one output (buffer, inverter, delay)."""
        pins = [(pin, direction) for pin, (direction, use) in pins_of(master).items()
                if use not in ("POWER", "GROUND")]
        inputs = [pin for pin, direction in pins if direction == "INPUT"]
        outputs = [pin for pin, direction in pins if direction == "OUTPUT"]
        return outputs[0] if len(inputs) == 1 and len(outputs) == 1 else None

    def follow(net):
        """Scan inputs and scan_out ports that a net reaches, through buffers and inverters."""
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = components[inst]["master"]
                if pin == "SCD":
                    found.append((inst, pin))
                elif single_stage(master) and (inst, single_stage(master)) in net_of:
                    pending.append(net_of[(inst, single_stage(master))])
        return found

    def clock_of(inst):
        pin = "CLK" if (inst, "CLK") in net_of else "CLK_N"
        net = net_of.get((inst, pin))
        for _ in range(32):
            if net is None:
                return None
            ports = [p for i, p in design["nets"].get(net, []) if i == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            source, _ = driver[net]
            net = net_of.get((source, "CLK")) or net_of.get((source, "A"))
        return None

    scan_flops = {name for name, c in components.items() if "SCD" in pins_of(c["master"])}
    chained = {}
    count = 0
    for chain in range(CHAINS):
        start = "scan_in[%d]" % chain
        net = design["pins"].get(start, {}).get("net")
        if not net:
            faults.append("chain %d: %s is not connected" % (chain, start))
            continue
        members = []
        ended = False
        while True:
            reached = follow(net)
            flops = [item for item in reached if item[0] != "PIN"]
            ports = [item for item in reached if item[0] == "PIN"]
            if ports and not flops:
                ended = ports[0][1] == "scan_out[%d]" % chain
                if not ended:
                    faults.append("chain %d ends at %s" % (chain, ports[0][1]))
                break
            if len(flops) != 1:
                faults.append("chain %d: %d scan inputs follow %s" % (chain, len(flops), members[-1] if members else start))
                break
            inst = flops[0][0]
            if inst in chained:
                faults.append("chain %d: %s is in chain %d already" % (chain, inst, chained[inst]))
                break
            chained[inst] = chain
            members.append(inst)
            net = net_of.get((inst, "Q"))
            if net is None:
                faults.append("chain %d: %s has no Q net" % (chain, inst))
                break
        if not ended:
            continue
        count += 1
        clocks = {clock_of(inst) for inst in members}
        wanted = "core_clk" if chain < CORE_CHAINS else "in_clk"
        if clocks != {wanted}:
            faults.append("chain %d runs on %s, wanted %s alone" % (chain, " ".join(sorted(map(str, clocks))), wanted))
        figures["chain_%d" % chain] = "%d flip-flops on %s" % (len(members), wanted)

        # no chain ends on a synchronizer's first stage
        last = members[-1]
        data = net_of.get((last, "D"))
        source = driver.get(data)
        if source:
            master = components[source[0]]["master"]
            if master == TIE_CELL or ("SCD" in pins_of(master) and clock_of(source[0]) != clock_of(last)):
                faults.append("chain %d ends on %s, the first stage of a synchronizer" % (chain, last))
    if count != CHAINS:
        faults.append("%d complete scan chains, wanted %d" % (count, CHAINS))
    # spare flip-flops of a base revision stand in no chain until a change uses them
    missing = {name for name in scan_flops - set(chained) if not (spares and fnmatch.fnmatchcase(name, spares))}
    if spares and not used:
        figures["spare flip-flops"] = "%d in no chain, matching %s" % (
            len([name for name in scan_flops if fnmatch.fnmatchcase(name, spares)]), spares)
    if used:
        unused = {name for name in scan_flops if spares and fnmatch.fnmatchcase(name, spares)} - used
        figures["spare flip-flops"] = "%d used in chains, %d unused in no chain, matching %s" % (
            len(used & set(chained)), len(unused - set(chained)), spares or "nothing")
        absent = sorted(used - scan_flops)
        if absent:
            faults.append("%d used spare flip-flops are no scan flip-flop of the layout, among them %s"
                          % (len(absent), absent[0]))
        unchained = sorted(used & scan_flops - set(chained))
        if unchained:
            faults.append("%d used spare flip-flops are in no chain: %s" % (len(unchained), ", ".join(unchained)))
        linked = sorted(unused & set(chained))
        if linked:
            faults.append("%d unused spare flip-flops are in a chain, among them %s in chain %d"
                          % (len(linked), linked[0], chained[linked[0]]))
    if missing:
        faults.append("%d scan flip-flops are in no chain, among them %s" % (len(missing), sorted(missing)[0]))
    plain = [name for name, c in components.items()
             if re.search(r"__(df|edf)\w+_\d+$", c["master"])]
    if plain:
        faults.append("%d flip-flops have no scan input, among them %s" % (len(plain), plain[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="placed", required=True, help="DEF of the placed design")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan after scan insertion")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--frozen-die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die of the outline frozen at RTL freeze, in um")
    parser.add_argument("--spares", default="", help="pattern of spare flip-flops, which stand in no chain")
    parser.add_argument("--used-spares", help="netlist report of a metal-only change, whose spare flip-flops "
                        "must stand in a chain while the other spares stand in none")
    args = parser.parse_args()

    faults = []
    figures = {}
    try:
        used = scan_shift.read_used_spares(args.used_spares) if args.used_spares else set()
        lef = read_lef(args.lef)
        floorplan = read_def(args.floorplan_def)
        placed = read_def(args.placed)
        check_utilization(floorplan, lef, faults, figures, args.frozen_die)
        pairs = check_macros(placed, lef, faults)
        check_keepouts(placed, lef, pairs, faults)
        check_pins(placed, faults)
        check_layers(placed, faults)
        check_chains(placed, lef, faults, figures, args.spares, used)
    except (InputError, scan_shift.InputError) as error:
        print("check_floorplan: %s" % error, file=sys.stderr)
        return 2

    for name, value in figures.items():
        print("%-28s %s" % (name, value))
    for fault in faults:
        print("FAULT %s" % fault)
    print("check_floorplan: %d faults" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
