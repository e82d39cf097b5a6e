#!/usr/bin/env python3
"""Spare groups, coverage and decap of a base revision, from its DEF, spare plan and final netlist.

Exits 1 when a standard cell lies farther than the distance from every group centre, and 2
when an input is missing or cannot be read.
"""

import argparse
import collections
import json
import os
import re
import sys

import numpy

from scan_shift import Design, InputError, Netlist, read_liberty, read_text

SPARE = re.compile(r"spare_(g\d{3})_([a-z]\w*?)_(\d+)$")
EPSILON_0 = 8.8541878128e-12
CHUNK = 4096
SHOWN = 5

# Logic that forms the loss reports and the register reads, by instance name
# in the flat netlist. Only registers and clock gates keep their hierarchy
# there, so these are flip-flops of egret_front_end, egret_config and
# egret_output, and the gates between them stand around them.
LOSS_PREFIXES = ("u_front.loss_pending", "u_front.capture_loss", "u_front.word_loss", "u_front.dropping",
                 "u_front.stage_valid", "u_output.write_pointer")
READ_PREFIXES = ("u_config.read_address", "u_config.read_stage", "u_config.tap_read", "u_config.tap_high",
                 "u_front.stage_read")

# LOSS_COUNT as gates of the spare mix, each part beside the logic it joins
LOSS_COUNT_NEEDS = (
    ("count bits", 8, ("sdfrtp",), "loss"),
    ("sum bits", 8, ("xor2", "xnor2"), "loss"),
    ("carry", 7, ("and2",), "loss"),
    ("hold, clear and saturation", 8, ("mux2",), "loss"),
    ("decode of a full count", 6, ("nand2", "nor2"), "loss"),
    ("read-mux entries", 8, ("a22o",), "read"),
    ("decode of 0x00F", 6, ("nand2", "nor2"), "read"),
    ("decode inversions", 4, ("inv",), "read"),
)
SIDES = {"loss": "loss reports", "read": "register reads"}
COMPOSITIONS = {"and2": (("nand2", 1), ("inv", 1)), "mux2": (("a22o", 1), ("inv", 1)),
                "xor2": (("nand2", 4),), "xnor2": (("nand2", 4), ("inv", 1)),
                "nand2": (("and2", 1), ("inv", 1)), "nor2": (("or2", 1), ("inv", 1))}

REGIONS = (
    ("logic", "logic region"),
    ("channels", "SRAM channels"),
    ("coefficient", "by the coefficient macro"),
    ("column", "SRAM column outside the channels"),
)


# readers

def read_settings(path):
    """{name: value or [words]} of the 'set NAME VALUE' and 'set NAME {...}' lines."""
    values = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)", read_text(path), re.S | re.M):
        name, value = match.groups()
        values[name] = value[1:-1].split() if value.startswith("{") else value
    if not values:
        raise InputError("no setting in %s" % path)
    return values


def read_lef(paths):
    """{macro: (class, width, height)} in um."""
    macros = {}
    for path in paths:
        name = kind = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, kind = words[1], None
            elif name and kind is None and words[:1] == ["CLASS"]:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and len(words) >= 4 and words[0] == "SIZE":
                macros[name] = (kind or "", float(words[1]), float(words[3]))
    if not macros:
        raise InputError("no macro size in %s" % " ".join(paths))
    return macros


def read_def(path):
    """Units, die box in um and [(name, master, x, y, orientation)] of the components, in
    DEF units. The file is read up to the end of its components."""
    units = die = None
    components = []
    placement = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    if not os.path.isfile(path):
        raise InputError("%s is missing" % path)
    with open(path, errors="replace") as handle:
        section = False
        statement = ""
        for line in handle:
            if not section:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    die = [int(value) for value in found.groups()]
                section = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            found = placement.search(statement)
            statement = ""
            if len(words) < 3 or words[0] != "-":
                continue
            if not found:
                raise InputError("%s: component %s is not placed" % (path, words[1]))
            components.append((words[1].replace("\\", ""), words[2], int(found.group(1)), int(found.group(2)),
                               found.group(3)))
        else:
            raise InputError("%s has no complete COMPONENTS section" % path)
    if units is None or die is None or not components:
        raise InputError("%s has no units, die area or components" % path)
    return units, [value / units for value in die], components


def read_leakage(path, cells):
    """Leakage unit and {cell: cell_leakage_power} of a Liberty file."""
    text = read_text(path)
    unit = re.search(r'leakage_power_unit\s*:\s*"?\s*([\d.]*)\s*([a-zA-Z]+)"?\s*;', text)
    if not unit:
        raise InputError("%s has no leakage_power_unit" % path)
    scale = float(unit.group(1) or 1)
    leakage = {}
    for cell in cells:
        start = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
        if not start:
            raise InputError("%s has no cell %s" % (path, cell))
        following = re.compile(r"\n\s*cell\s*\(").search(text, start.end())
        body = text[start.end():following.start() if following else len(text)]
        found = re.search(r"\n\s*cell_leakage_power\s*:\s*([-\d.eE+]+)\s*;", body)
        if not found:
            raise InputError("%s gives %s no cell_leakage_power" % (path, cell))
        leakage[cell] = float(found.group(1)) * scale
    return unit.group(2), leakage


SPICE_SUFFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3, "meg": 1e6, "g": 1e9}


def spice_number(text):
    found = re.fullmatch(r"([-+\d.eE]+?)(meg|[fpnumkg])?", text.lower())
    if not found:
        raise InputError("cannot read the SPICE number %r" % text)
    return float(found.group(1)) * SPICE_SUFFIX.get(found.group(2), 1.0)


def read_devices(path, cells):
    """{cell: [(model, W um, L um)]} of the transistors of cells in the library netlist.
    Its lengths assume a scale of 1e-6 (w=870000u is 0.87 um)."""
    text = read_text(path)
    devices = {}
    for cell in cells:
        found = re.search(r"^\.subckt\s+%s\s.*?$(.*?)^\.ends" % re.escape(cell), text, re.S | re.M | re.I)
        if not found:
            raise InputError("%s has no subcircuit %s" % (path, cell))
        devices[cell] = []
        for line in found.group(1).splitlines():
            words = line.split()
            if not words or words[0][0].upper() not in "XM":
                continue
            models = [word for word in words if word.startswith("sky130_fd_pr__")]
            values = dict(word.lower().split("=", 1) for word in words if "=" in word)
            if len(models) != 1 or "w" not in values or "l" not in values:
                raise InputError("%s: cannot read the device line %r of %s" % (path, line.strip(), cell))
            count = spice_number(values.get("m", "1")) * spice_number(values.get("mult", "1"))
            devices[cell].append((models[0], spice_number(values["w"]) * count, spice_number(values["l"])))
        if not devices[cell]:
            raise InputError("%s: %s has no transistor" % (path, cell))
    return devices


def read_oxide(corner, models):
    """{model: (toxe in m, epsrox, model file)} from the files that a corner deck includes."""
    folder = os.path.dirname(os.path.abspath(corner))
    includes = [os.path.normpath(os.path.join(folder, name))
                for name in re.findall(r'^\.include\s+"?([^"\s]+)"?', read_text(corner), re.M)]
    oxide = {}
    for model in sorted(set(models)):
        files = [path for path in includes if os.path.basename(path).startswith(model + "__")
                 and re.search(r"\btoxe\s*=", read_text(path))]
        if len(files) != 1:
            raise InputError("%s includes %d model files of %s that give toxe, wanted one" % (corner, len(files), model))
        text = read_text(files[0])
        thickness = set(re.findall(r"\btoxe\s*=\s*\{?\s*([\d.]+e-?\d+)", text))
        permittivity = set(re.findall(r"\bepsrox\s*=\s*([\d.]+)", text))
        if len(thickness) != 1 or len(permittivity) != 1:
            raise InputError("%s gives %d toxe and %d epsrox values, wanted one of each"
                             % (files[0], len(thickness), len(permittivity)))
        oxide[model] = (float(thickness.pop()), float(permittivity.pop()), files[0])
    return oxide


# report text

def table(headers, rows):
    """A reStructuredText simple table, numbers aligned right."""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in cells]) for column, header in enumerate(headers)]
    numeric = [all(re.fullmatch(r"-?[\d.,]+%?|-", row[column]) for row in cells) and bool(cells)
               for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.rjust(width) if right else value.ljust(width)
                         for value, width, right in zip(values, widths, numeric)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in cells] + [rule]) + "\n"


def heading(text, mark):
    return "%s\n%s\n\n" % (text, mark * len(text))


def counted(number, word):
    return "%d %s" % (number, word if number == 1 else word + "s")


def mix_text(counter):
    return ", ".join("%s %d" % item for item in sorted(counter.items())) or "none"


# geometry

def nearest(points, targets):
    """Manhattan distance from each point to its nearest target, and that target's index."""
    distance = numpy.full(len(points), numpy.inf)
    index = numpy.zeros(len(points), dtype=int)
    if not len(targets):
        return distance, index
    for start in range(0, len(points), CHUNK):
        block = points[start:start + CHUNK]
        spans = (numpy.abs(block[:, None, 0] - targets[None, :, 0])
                 + numpy.abs(block[:, None, 1] - targets[None, :, 1]))
        index[start:start + CHUNK] = spans.argmin(axis=1)
        distance[start:start + CHUNK] = spans.min(axis=1)
    return distance, index


def box_distance(x, y, box):
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


class Regions:
    """Logic region, SRAM channels and the area by the coefficient macro, from the macro places."""

    def __init__(self, macros, coefficient_name, reach, die):
        if coefficient_name not in macros:
            raise InputError("no macro %s among the DEF's %d macros" % (coefficient_name, len(macros)))
        self.coefficient = macros[coefficient_name]
        self.reach = reach
        column = sorted((box for name, box in macros.items() if name != coefficient_name), key=lambda box: box[1])
        if len(column) < 2:
            raise InputError("the DEF has %d macros beside %s, wanted a column" % (len(column), coefficient_name))
        self.column = column
        self.west = min(box[0] for box in column)
        self.east = die[2]
        self.edges = sorted({round(box[0], 3) for box in column})
        self.channels = [(self.west, lower[3], self.east, upper[1])
                         for lower, upper in zip(column, column[1:]) if upper[1] > lower[3]]

    def of(self, x, y):
        if box_distance(x, y, self.coefficient) <= self.reach:
            return "coefficient"
        if x < self.west:
            return "logic"
        if any(box[1] <= y <= box[3] for box in self.channels):
            return "channels"
        return "column"


def cell_kind(cell):
    """tie, buffer (one output that follows or inverts one input) or logic, from a Liberty cell."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    functions = [cell["function"].get(pin, "").replace(" ", "") for pin in outputs]
    if outputs and not inputs and all(function in ("0", "1") for function in functions):
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1 and functions[0].strip("()") in (inputs[0], "!" + inputs[0]):
        return "buffer"
    return "logic"


# report

def report(args):
    settings = read_settings(args.settings)
    distance = args.distance if args.distance is not None else float(settings["spare_distance"])
    reach = args.coefficient_reach if args.coefficient_reach is not None else float(settings["spare_distance"])
    decap_masters = settings.get("decap_cells")
    tie_master = settings.get("tie_cell")
    if not decap_masters or not tie_master:
        raise InputError("%s has no decap_cells or tie_cell" % args.settings)

    lef = read_lef(args.lef)
    units, die, components = read_def(args.def_path)
    try:
        plan = json.loads(read_text(args.plan))
        planned = {group["name"]: group for group in plan["groups"]}
    except (ValueError, KeyError, TypeError) as error:
        raise InputError("cannot read %s (%s)" % (args.plan, error))

    # cells of the DEF
    cells = {}
    macros = {}
    standard = []
    spares = {}
    ties = {}
    decaps = collections.Counter()
    decap_places = []
    for name, master, x, y, orientation in components:
        if master not in lef:
            raise InputError("%s has no LEF size" % master)
        kind, width, height = lef[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        cells[name] = (master, centre, width * height)
        spare = SPARE.match(name)
        if kind == "BLOCK":
            macros[name] = box
        elif master in decap_masters:
            decaps[master] += 1
            decap_places.append(centre)
        elif spare and kind == "CORE":
            group, function, _ = spare.groups()
            if function == "tie":
                if master != tie_master:
                    raise InputError("tie cell %s is a %s, wanted %s" % (name, master, tie_master))
                ties[name] = group
            else:
                if master != "sky130_fd_sc_hd__%s_%s" % (function, master.rsplit("_", 1)[-1]):
                    raise InputError("spare %s is a %s, whose function is not %s" % (name, master, function))
                spares[name] = (group, function)
        elif spare:
            raise InputError("spare-named %s is a %s of class %s" % (name, master, kind))
        elif kind == "CORE":
            standard.append(name)
    if not spares or not standard:
        raise InputError("%s has %d spare and %d standard cells" % (args.def_path, len(spares), len(standard)))

    # the plan's groups against the DEF's
    placed_groups = collections.defaultdict(lambda: {"spares": [], "ties": []})
    for name, (group, _) in spares.items():
        placed_groups[group]["spares"].append(name)
    for name, group in ties.items():
        placed_groups[group]["ties"].append(name)
    differ = sorted(set(planned) ^ set(placed_groups))
    differ += sorted(name for name in set(planned) & set(placed_groups)
                     if (planned[name]["spares"], planned[name]["ties"])
                     != (len(placed_groups[name]["spares"]), len(placed_groups[name]["ties"])))
    if differ:
        raise InputError("%d groups of %s differ from the DEF's, first %s" % (len(differ), args.plan, ", ".join(differ[:SHOWN])))
    if plan.get("standard_cells") != len(standard):
        raise InputError("%s counts %s standard cells and the DEF has %d" % (args.plan, plan.get("standard_cells"),
                                                                              len(standard)))

    # free spares, from the netlist
    library = read_liberty(args.liberty)
    netlist = Netlist(args.netlist)
    design = Design(netlist, library)
    named = set(design.by_name)
    missing = sorted((set(spares) | set(ties)) - named)
    extra = sorted(name for name in named if SPARE.match(name) and name not in spares and name not in ties)
    if missing or extra:
        raise InputError("%d spare cells of the DEF are not in %s and %d of its spares are not in the DEF, first %s"
                         % (len(missing), args.netlist, len(extra), ", ".join((missing + extra)[:SHOWN])))
    tie_nets = set()
    for name in ties:
        for pin, bits in design.by_name[name]["pins"].items():
            if library[tie_master]["pins"].get(pin) == "output" and len(bits) == 1:
                tie_nets.add(bits[0])
    free = {}
    for name in spares:
        instance = design.by_name[name]
        cell = library.get(instance["cell"])
        if cell is None:
            raise InputError("%s of %s is in no Liberty cell" % (instance["cell"], name))
        tied = all(len(instance["pins"].get(pin, [])) == 1 and instance["pins"][pin][0] in tie_nets
                   for pin, direction in cell["pins"].items() if direction == "input")
        open_outputs = all(not instance["pins"].get(pin) or (
            not design.loads.get(instance["pins"][pin][0]) and not design.alias_loads.get(instance["pins"][pin][0])
            and instance["pins"][pin][0] not in netlist.ports)
            for pin, direction in cell["pins"].items() if direction == "output")
        free[name] = tied and open_outputs

    # regions
    regions = Regions(macros, args.coefficient_macro, reach, die)
    groups = {}
    for group, members in placed_groups.items():
        if planned[group].get("kind") not in ("full", "small"):
            raise InputError("group %s of %s is neither full nor small" % (group, args.plan))
        places = numpy.array([cells[name][1] for name in members["spares"]])
        groups[group] = {"centre": places.mean(axis=0), "kind": planned[group]["kind"],
                         "spares": members["spares"], "ties": members["ties"]}
        groups[group]["region"] = regions.of(*groups[group]["centre"])
    region_rows = []
    functions = sorted({function for _, function in spares.values()})
    by_region = {key: {"standard": 0, "groups": 0, "full": 0, "small": 0, "spares": 0, "free": 0, "ties": 0,
                       "decaps": 0, "functions": collections.Counter()} for key, _ in REGIONS}
    for name in standard:
        by_region[regions.of(*cells[name][1])]["standard"] += 1
    for place in decap_places:
        by_region[regions.of(*place)]["decaps"] += 1
    for group in groups.values():
        entry = by_region[group["region"]]
        entry["groups"] += 1
        entry[group["kind"]] += 1
        entry["spares"] += len(group["spares"])
        entry["ties"] += len(group["ties"])
        for name in group["spares"]:
            if free[name]:
                entry["free"] += 1
                entry["functions"][spares[name][1]] += 1
    shown_regions = [(key, title) for key, title in REGIONS
                     if key != "column" or any(by_region["column"][field] for field in ("standard", "groups", "decaps"))]
    for key, title in shown_regions:
        entry = by_region[key]
        region_rows.append([title, entry["standard"], entry["groups"], entry["full"], entry["small"], entry["spares"],
                            entry["free"], entry["ties"], entry["decaps"]])
    totals = [sum(row[column] for row in region_rows) for column in range(1, 9)]
    region_rows.append(["total"] + totals)

    # count and area
    standard_area = sum(cells[name][2] for name in standard)
    spare_area = sum(cells[name][2] for name in spares)
    tie_area = sum(cells[name][2] for name in ties)

    # coverage
    points = numpy.array([cells[name][1] for name in standard])
    group_names = sorted(groups)
    centres = numpy.array([groups[group]["centre"] for group in group_names])
    spans, index = nearest(points, centres)
    worst = int(spans.argmax())
    coverage = {"distance_um": round(float(spans[worst]), 3), "cell": standard[worst],
                "at_um": [round(float(value), 2) for value in points[worst]], "group": group_names[int(index[worst])]}
    function_coverage = {}
    standard_regions = numpy.array([regions.of(*cells[name][1]) for name in standard])
    for function in functions:
        places = numpy.array([cells[name][1] for name, (_, kind) in spares.items() if kind == function and free[name]])
        reach_to, _ = nearest(points, places)
        far = int(reach_to.argmax())
        function_coverage[function] = {"free": len(places), "distance_um": round(float(reach_to[far]), 3),
                                       "cell": standard[far], "over": int((reach_to > distance).sum()),
                                       "over_by_region": {key: int(((reach_to > distance) & (standard_regions == key)).sum())
                                                          for key, _ in REGIONS}}

    # groups away from logic
    kinds_of = {}
    for master in sorted({cells[name][0] for name in standard}):
        if master not in library:
            raise InputError("%s of the DEF is in no cell of %s" % (master, args.liberty))
        kinds_of[master] = cell_kind(library[master])
    counted_cells = [name for name in standard if kinds_of[cells[name][0]] != "tie"]
    logic_cells = [name for name in counted_cells if kinds_of[cells[name][0]] == "logic"]
    if not logic_cells:
        raise InputError("%s has no logic cell" % args.def_path)
    counted_places = numpy.array([cells[name][1] for name in counted_cells])
    logic_places = numpy.array([cells[name][1] for name in logic_cells])
    to_counted, _ = nearest(centres, counted_places)
    to_logic, _ = nearest(centres, logic_places)
    full_rows = [groups[group]["centre"][1] for group in group_names if groups[group]["kind"] == "full"]
    band = (min(full_rows), max(full_rows)) if full_rows else None
    region_order = [key for key, _ in REGIONS]
    away = []
    for position, group in enumerate(group_names):
        if to_logic[position] <= distance:
            continue
        centre = centres[position]
        spans = numpy.abs(counted_places[:, 0] - centre[0]) + numpy.abs(counted_places[:, 1] - centre[1])
        around = collections.Counter(re.sub(r"_\d+$", "", cells[counted_cells[index]][0].replace("sky130_fd_sc_hd__", ""))
                                     for index in numpy.nonzero(spans <= distance)[0])
        if band is None or band[0] <= centre[1] <= band[1]:
            side = "within"
        else:
            side = "south" if centre[1] < band[0] else "north"
        away.append({"group": group, "kind": groups[group]["kind"], "region": groups[group]["region"],
                     "centre_um": [round(float(value), 1) for value in centre],
                     "standard_cells": sum(around.values()), "cells": dict(around),
                     "nearest_standard_um": round(float(to_counted[position]), 1),
                     "nearest_logic_um": round(float(to_logic[position]), 1), "side": side})
    away.sort(key=lambda entry: (region_order.index(entry["region"]), entry["group"]))
    bare = [entry for entry in away if not entry["standard_cells"]]
    away_rows = [[title, sum(entry["region"] == key and not entry["standard_cells"] for entry in away),
                  sum(entry["region"] == key and entry["standard_cells"] > 0 for entry in away)]
                 for key, title in shown_regions]
    away_rows.append(["total", len(bare), len(away) - len(bare)])
    sides = collections.Counter(entry["side"] for entry in away)

    # decap
    decap_list = sorted(decaps, key=lambda master: lef[master][1])
    unit, leakage = read_leakage(args.liberty, decap_list)
    devices = read_devices(args.spice, decap_list)
    oxide = read_oxide(args.models, [model for cell in decap_list for model, _, _ in devices[cell]])
    per_area = {model: permittivity * EPSILON_0 / thickness * 1e3 for model, (thickness, permittivity, _) in oxide.items()}
    decap_rows = []
    decap_figures = {}
    for master in decap_list:
        capacitance = sum(width * length * per_area[model] for model, width, length in devices[master])
        area = lef[master][1] * lef[master][2]
        decap_figures[master] = {"count": decaps[master], "area_um2": round(area * decaps[master], 1),
                                 "capacitance_ff": round(capacitance, 3), "leakage": leakage[master]}
        decap_rows.append([master, decaps[master], "%.1f" % (area * decaps[master]), "%.2f" % capacitance,
                           "%.2f" % (capacitance * decaps[master] / 1000), "%.3g" % leakage[master],
                           "%.3g" % (leakage[master] * decaps[master])])
    decap_count = sum(decaps.values())
    decap_area = sum(figure["area_um2"] for figure in decap_figures.values())
    decap_capacitance = sum(figure["capacitance_ff"] * figure["count"] for figure in decap_figures.values()) / 1e6
    decap_leakage = sum(figure["leakage"] * figure["count"] for figure in decap_figures.values())
    decap_rows.append(["total", decap_count, "%.1f" % decap_area, "-", "%.2f" % (decap_capacitance * 1000), "-",
                       "%.3g" % decap_leakage])

    # LOSS_COUNT
    selected = {}
    for label, prefixes in (("loss", LOSS_PREFIXES), ("read", READ_PREFIXES)):
        selected[label] = {}
        for prefix in prefixes:
            names = sorted(name for name in named if name.startswith(prefix)
                           and not re.match(r"\w", name[len(prefix):len(prefix) + 1]))
            if not names:
                raise InputError("no cell of %s starts with %s" % (args.netlist, prefix))
            unplaced = [name for name in names if name not in cells]
            if unplaced:
                raise InputError("%s of %s is not placed in %s" % (unplaced[0], args.netlist, args.def_path))
            selected[label][prefix] = names
    reach_of = {}
    for label in selected:
        places = numpy.array([cells[name][1] for names in selected[label].values() for name in names])
        reach_of[label], _ = nearest(centres, places)
    near = {"both": [group for position, group in enumerate(group_names)
                     if reach_of["loss"][position] <= distance and reach_of["read"][position] <= distance],
            "either": [group for position, group in enumerate(group_names)
                       if min(reach_of["loss"][position], reach_of["read"][position]) <= distance]}
    pool = {group: collections.Counter(spares[name][1] for name in groups[group]["spares"] if free[name])
            for group in near["either"]}
    position = {group: number for number, group in enumerate(group_names)}

    def beside(side):
        return sorted((group for group in near["either"] if reach_of[side][position[group]] <= distance),
                      key=lambda group: reach_of[side][position[group]])

    def take(side, kind, count):
        taken = 0
        for group in beside(side):
            use = min(pool[group][kind], count - taken)
            pool[group][kind] -= use
            taken += use
        return taken

    # direct first, then compositions of what is left
    allotted = []
    for part, count, kinds, side in LOSS_COUNT_NEEDS:
        there = sum(1 for group in beside(side) for name in groups[group]["spares"]
                    if free[name] and spares[name][1] in kinds)
        taken = 0
        for kind in kinds:
            taken += take(side, kind, count - taken)
        allotted.append([part, count, kinds, side, there, taken, 0])
    for entry in allotted:
        part, count, kinds, side, _, taken, _ = entry
        recipe = COMPOSITIONS.get(kinds[0])
        while recipe and taken + entry[6] < count and all(
                sum(pool[group][kind] for group in beside(side)) >= number for kind, number in recipe):
            for kind, number in recipe:
                take(side, kind, number)
            entry[6] += 1
    need_rows = []
    short = []
    for part, count, kinds, side, there, taken, composed in allotted:
        if taken + composed < count:
            short.append(part)
        need_rows.append([part, " or ".join(kinds), SIDES[side], count, there, taken, composed,
                          "enough" if taken + composed >= count else "short by %d" % (count - taken - composed)])
    near_free = {key: collections.Counter(spares[name][1] for group in members for name in groups[group]["spares"]
                                          if free[name]) for key, members in near.items()}

    # text
    channel_text = ", ".join("%.1f to %.1f" % (box[1], box[3]) for box in regions.channels) or "none"
    out = []
    out.append(heading("Spare cells of the base revision", "="))
    out.append("The base revision %s holds %d spare cells in %d groups with %d tie cells, and %d decap cells. "
               "Its standard cells are the %d cells of class CORE that are neither decap, spare nor tie cells "
               "of the spare stage, the standard cells of the layout it was built on.\n\n"
               % (args.def_path, len(spares), len(groups), len(ties), decap_count, len(standard)))
    out.append(heading("Regions", "-"))
    out.append("The SRAM column is the %d macros other than %s. Its west edge is at x = %.2f um (macro west "
               "edges at %s um). The SRAM channels are the rows between its macros, from x = %.2f um east to the die "
               "edge, at y = %s um. The area by the coefficient macro is every place within %.0f um (Manhattan) of "
               "its box, (%.2f, %.2f) to (%.2f, %.2f) um. The logic region is the rest west of the column. A group "
               "belongs to the region of its centre, the mean of its spare cells' centres.\n\n"
               % ((len(regions.column), args.coefficient_macro, regions.west,
                   ", ".join("%.2f" % edge for edge in regions.edges), regions.west, channel_text, reach)
                  + tuple(regions.coefficient)))
    out.append(table(["Region", "Standard cells", "Groups", "Full", "Small", "Spares", "Free", "Ties", "Decaps"],
                     region_rows) + "\n")
    out.append(heading("Free spares by function", "-"))
    out.append("A spare is free when every input is on a tie net of a spare tie cell and every output is open "
               "in %s.\n\n" % args.netlist)
    function_rows = [[function] + [by_region[key]["functions"][function] for key, _ in shown_regions]
                     + [sum(by_region[key]["functions"][function] for key, _ in shown_regions)] for function in functions]
    function_rows.append(["total"] + [sum(row[column] for row in function_rows) for column in range(1, len(shown_regions) + 2)])
    out.append(table(["Function"] + [title for _, title in shown_regions] + ["Total"], function_rows) + "\n")
    out.append(heading("Count and area", "-"))
    share_rows = [["spare cells", len(spares), "%.1f" % spare_area, "%.2f%%" % (100.0 * len(spares) / len(standard)),
                   "%.2f%%" % (100.0 * spare_area / standard_area)],
                  ["tie cells", len(ties), "%.1f" % tie_area, "%.2f%%" % (100.0 * len(ties) / len(standard)),
                   "%.2f%%" % (100.0 * tie_area / standard_area)],
                  ["spare and tie cells", len(spares) + len(ties), "%.1f" % (spare_area + tie_area),
                   "%.2f%%" % (100.0 * (len(spares) + len(ties)) / len(standard)),
                   "%.2f%%" % (100.0 * (spare_area + tie_area) / standard_area)],
                  ["standard cells", len(standard), "%.1f" % standard_area, "-", "-"]]
    out.append(table(["Cells", "Count", "Area um2", "Share of count", "Share of area"], share_rows) + "\n")
    for kind in sorted({group["kind"] for group in groups.values()}):
        mixes = {tuple(sorted(collections.Counter(cells[name][0].replace("sky130_fd_sc_hd__", "")
                                                  for name in group["spares"]).items()))
                 for group in groups.values() if group["kind"] == kind}
        members = sum(group["kind"] == kind for group in groups.values())
        out.append("A %s group (%d of them) holds %s.\n\n" % (
            kind, members, "; ".join(", ".join("%s %d" % item for item in mix) for mix in sorted(mixes))
            if len(mixes) == 1 else "one of %d mixes" % len(mixes)))
    out.append(heading("Coverage", "-"))
    out.append("Every standard cell centre lies within %.1f um (Manhattan) of a group centre, against %.0f um. "
               "The farthest is %s at (%.1f, %.1f) um, nearest to group %s. By function, the distance is to the "
               "nearest free spare of that function, and only the group distance is judged.\n\n"
               % (coverage["distance_um"], distance, coverage["cell"], coverage["at_um"][0], coverage["at_um"][1],
                  coverage["group"]))
    out.append(table(["Function", "Free spares", "Farthest um", "Cells over %.0f um" % distance]
                     + ["in %s" % key for key, _ in shown_regions] + ["Farthest cell"],
                     [[function, entry["free"], "%.1f" % entry["distance_um"], entry["over"]]
                      + [entry["over_by_region"][key] for key, _ in shown_regions] + [entry["cell"]]
                      for function, entry in function_coverage.items()]) + "\n")
    out.append(heading("Groups away from logic", "-"))
    out.append("The neighbourhood of a group is every place within %.0f um (Manhattan) of its centre. Tie cells are "
               "not counted there. Buffers, inverters and delay cells, whose one output follows or inverts their one "
               "input in %s, are told apart from logic cells, the standard cells of every other function.\n\n"
               % (distance, args.liberty))
    if not away:
        out.append("Every group has a logic cell in its neighbourhood.\n\n")
    else:
        others = len(away) - len(bare)
        if bare:
            found = "%s no standard cell in %s neighbourhood, and %d more %s only buffers, inverters and delay " \
                    "cells there." % (counted(len(bare), "group") + (" has" if len(bare) == 1 else " have"),
                                      "its" if len(bare) == 1 else "their", others, "has" if others == 1 else "have")
        else:
            found = "Every group has a standard cell in its neighbourhood, and %s only buffers, inverters and " \
                    "delay cells there." % (counted(others, "group") + (" has" if others == 1 else " have"))
        full_away = sum(entry["kind"] == "full" for entry in away)
        kinds = "All of them are small groups." if not full_away else "%d of them are full groups." % full_away
        if band:
            place = "The logic band is the span of rows from the lowest full group centre to the highest, y = %.1f " \
                    "to %.1f um, and of the %d groups %d lie south of it, %d north of it and %d within it." % (
                        band + (len(away), sides["south"], sides["north"], sides["within"]))
        else:
            place = "No group is full, so the report gives no logic band."
        out.append("%s %s They are placed because the lattice of the spare plan spans every standard-cell row, "
                   "rows without logic included, and each point that holds a standard cell of any kind, a tie cell "
                   "or a buffer among them, takes a group, a small one below %s cells (Egret-CET design "
                   "specification, section Release 1.4 base revision). The change script takes a spare only within "
                   "%.0f um of the loads and drivers of its gate, so these spares serve a change mainly as buffers "
                   "on a long link. %s\n\n" % (found, kinds, settings["spare_full_cells"], distance, place))
        out.append(table(["Region", "No standard cell", "Buffers and inverters only"], away_rows) + "\n")
        out.append(table(["Group", "Kind", "Region", "x um", "y um", "Cells there", "Functions", "Nearest logic um",
                          "Place"],
                         [[entry["group"], entry["kind"], dict(REGIONS)[entry["region"]],
                           "%.0f" % entry["centre_um"][0], "%.0f" % entry["centre_um"][1], entry["standard_cells"],
                           mix_text(collections.Counter(entry["cells"])), "%.0f" % entry["nearest_logic_um"],
                           "within the band" if entry["side"] == "within" else "%s of the band" % entry["side"]]
                          for entry in away]) + "\n")
    out.append(heading("Decap", "-"))
    out.append("The capacitance is an estimate: the gate area W x L of each transistor of a decap cell in %s times "
               "the thin-oxide capacitance epsrox x e0 / toxe of its model at tt, %s. It leaves out overlap and "
               "fringe capacitance, which add to it, and the depletion of the gate and the depth of the inversion "
               "layer, which take from it. The leakage is cell_leakage_power of %s, in %s.\n\n"
               % (args.spice, "; ".join("%s %.4g nm and epsrox %.2g, so %.2f fF/um2 (%s)"
                                        % (model, thickness * 1e9, permittivity, per_area[model], path)
                                        for model, (thickness, permittivity, path) in sorted(oxide.items())),
                  args.liberty, unit))
    out.append(table(["Master", "Count", "Area um2", "fF each", "pF", "Leakage each", "Leakage"], decap_rows) + "\n")
    out.append("In all %d decap cells of %.0f um2 give about %.3g nF and %.3g %s of leakage at tt.\n\n"
               % (decap_count, decap_area, decap_capacitance, decap_leakage, unit))
    out.append(heading("LOSS_COUNT coverage", "-"))
    out.append("The loss reports are formed in egret_front_end (u_front), which takes an input-reset loss and "
               "marks an out-of-order cell, and written to the output ring by egret_output (u_output). The "
               "register reads are formed in egret_config (u_config), whose read address and read stage give the "
               "answer that u_front joins to its entry. The cells taken are those whose instance names start with "
               "these prefixes.\n\n")
    prefix_rows = []
    for label, title in (("loss", "loss reports"), ("read", "register reads")):
        for prefix, names in selected[label].items():
            places = numpy.array([cells[name][1] for name in names])
            prefix_rows.append([title, prefix, len(names), "%.0f to %.0f" % (places[:, 0].min(), places[:, 0].max()),
                                "%.0f to %.0f" % (places[:, 1].min(), places[:, 1].max())])
    out.append(table(["Logic", "Prefix", "Cells", "x um", "y um"], prefix_rows) + "\n")
    out.append("%s within %.0f um of a loss-report cell and of a register-read cell, and %d within %.0f um "
               "of either.\n\n" % (counted(len(near["both"]), "group") + (" lies" if len(near["both"]) == 1 else " lie"),
                                     distance, len(near["either"]), distance))
    group_rows = []
    for group in near["either"]:
        group_rows.append([group, groups[group]["kind"], dict(REGIONS)[groups[group]["region"]],
                           "%.0f" % reach_of["loss"][position[group]], "%.0f" % reach_of["read"][position[group]],
                           mix_text(collections.Counter(spares[name][1] for name in groups[group]["spares"] if free[name]))])
    out.append(table(["Group", "Kind", "Region", "To loss um", "To read um", "Free spares"], group_rows) + "\n")
    out.append("The estimate takes LOSS_COUNT as %d flip-flops and %d gates of the spare mix. The counter stands "
               "by the loss-report cells, and the read-mux entries and the decode of its address by the "
               "register-read cells, with a spare buffer on the long nets between them if they need one. Each part "
               "takes the free spares of the groups within %.0f um of the cells it stands by, nearest first, and "
               "a spare is taken once. A part that is still short then takes compositions of the spares left (%s), "
               "and a flip-flop has none.\n\n"
               % (sum(count for _, count, kinds, _ in LOSS_COUNT_NEEDS if kinds == ("sdfrtp",)),
                  sum(count for _, count, kinds, _ in LOSS_COUNT_NEEDS if kinds != ("sdfrtp",)), distance,
                  ", ".join("%s from %s" % (kind, " and ".join(part if number == 1 else "%d %s" % (number, part)
                                                               for part, number in recipe))
                            for kind, recipe in COMPOSITIONS.items())))
    out.append(table(["Part", "Functions", "By", "Estimate", "Free there", "Taken", "Composed", "Result"], need_rows)
               + "\n")
    if short:
        out.append("Short within %.0f um: %s.\n\n" % (distance, ", ".join(short)))
    verdict_pass = coverage["distance_um"] <= distance
    if verdict_pass:
        verdict = "spare_report: PASS, every standard cell within %.1f um of a group centre, limit %.0f um" % (
            coverage["distance_um"], distance)
    else:
        verdict = "spare_report: FAIL, %s at (%.1f, %.1f) um is %.1f um from the nearest group centre (%s), over %.0f um" % (
            coverage["cell"], coverage["at_um"][0], coverage["at_um"][1], coverage["distance_um"], coverage["group"],
            distance)
    out.append(verdict + "\n")

    figures = {
        "def": args.def_path, "netlist": args.netlist, "distance_um": distance, "coefficient_reach_um": reach,
        "regions": {"column_west_um": regions.west, "channels_um": [list(box) for box in regions.channels],
                    "coefficient_box_um": list(regions.coefficient),
                    "counts": {key: {field: value for field, value in by_region[key].items() if field != "functions"}
                               | {"free_by_function": dict(by_region[key]["functions"])} for key, _ in REGIONS}},
        "groups": len(groups), "spare_cells": len(spares), "free_spares": sum(free.values()), "tie_cells": len(ties),
        "spare_area_um2": round(spare_area, 1), "tie_area_um2": round(tie_area, 1),
        "standard_cells": len(standard), "standard_area_um2": round(standard_area, 1),
        "share_of_count": round((len(spares) + len(ties)) / len(standard), 5),
        "share_of_area": round((spare_area + tie_area) / standard_area, 5),
        "coverage": coverage, "function_coverage": function_coverage,
        "away_from_logic": {"groups": away, "no_standard_cell": [entry["group"] for entry in bare],
                            "buffers_only": [entry["group"] for entry in away if entry["standard_cells"]],
                            "logic_band_um": [round(float(value), 1) for value in band] if band else None,
                            "by_region": {key: {"no_standard_cell": row[1], "buffers_only": row[2]}
                                          for (key, _), row in zip(shown_regions, away_rows)}},
        "decap": {"cells": decap_figures, "count": decap_count, "area_um2": round(decap_area, 1),
                  "capacitance_nf": round(decap_capacitance, 3), "leakage": round(decap_leakage, 4),
                  "leakage_unit": unit, "oxide_ff_per_um2": {model: round(value, 4) for model, value in per_area.items()}},
        "loss_count": {"prefixes": {label: {prefix: len(names) for prefix, names in entries.items()}
                                    for label, entries in selected.items()},
                       "groups_near_both": near["both"], "groups_near_either": near["either"],
                       "free_near_both": dict(near_free["both"]), "free_near_either": dict(near_free["either"]),
                       "needs": [{"part": row[0], "functions": row[1], "by": row[2], "estimate": row[3],
                                  "free_there": row[4], "taken": row[5], "composed": row[6]} for row in need_rows],
                       "short": short},
        "pass": verdict_pass,
    }
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("".join(out))
    with open(os.path.join(args.out, "report.json"), "w") as handle:
        json.dump(figures, handle, indent=1, sort_keys=True)
        handle.write("\n")
    if args.record:
        title = "Spare report, %s" % args.run
        with open(args.record, "w") as handle:
            handle.write("%s\n%s\n\nWritten by make spare-report (scripts/spare_report.py) on the base revision of the "
                         "%s at commit %s, from its final DEF, final netlist and spare plan. The text below is its "
                         "report.txt without its title.\n\n" % (title, "=" * len(title), args.run, args.commit))
            handle.write("".join(out[1:]))
    print("spare_report: %d groups, %d spare cells (%d free) and %d tie cells, %.2f%% of %d standard cells by count"
          % (len(groups), len(spares), sum(free.values()), len(ties), 100.0 * (len(spares) + len(ties)) / len(standard),
             len(standard)))
    print("spare_report: %d decap cells, %.0f um2, about %.3g nF, %.3g %s at tt" % (
        decap_count, decap_area, decap_capacitance, decap_leakage, unit))
    print("spare_report: LOSS_COUNT has %s within %.0f um of its loss-report and register-read cells, %d of either%s"
          % (counted(len(near["both"]), "group"), distance, len(near["either"]),
             ", short of %s" % ", ".join(short) if short else ""))
    print("spare_report: %s without a standard cell within %.0f um of the centre and %d with only buffers, "
          "inverters and delay cells" % (counted(len(bare), "group"), distance, len(away) - len(bare)))
    print("spare_report: report in %s" % os.path.join(args.out, "report.txt"))
    print(verdict)
    return 0 if verdict_pass else 1


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the base revision")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell and macro LEF files")
    parser.add_argument("--plan", required=True, help="spares.json of the spare plan")
    parser.add_argument("--netlist", required=True, help="final netlist of the base revision")
    parser.add_argument("--liberty", required=True, help="tt Liberty of sky130_fd_sc_hd")
    parser.add_argument("--spice", required=True, help="SPICE netlist of sky130_fd_sc_hd")
    parser.add_argument("--models", required=True, help="tt corner deck of the device models")
    parser.add_argument("--settings", default=os.path.join(here, "..", "flow", "settings.tcl"), help="flow settings")
    parser.add_argument("--distance", type=float, help="largest distance from a standard cell to a group centre, um "
                        "(spare_distance of the settings)")
    parser.add_argument("--coefficient-macro", default="u_config.u_coef_ram.u_ram", help="coefficient macro instance")
    parser.add_argument("--coefficient-reach", type=float, help="reach of the area by the coefficient macro, um "
                        "(spare_distance of the settings)")
    parser.add_argument("--out", required=True, help="report folder")
    parser.add_argument("--record", help="run record to write, the report under its own title")
    parser.add_argument("--run", help="run that built the base revision, for the record")
    parser.add_argument("--commit", help="commit of that run, for the record")
    args = parser.parse_args()
    if args.record and not (args.run and args.commit):
        parser.error("--record needs --run and --commit")
    try:
        return report(args)
    except InputError as error:
        print("spare_report: FAIL, the inputs cannot be read: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
