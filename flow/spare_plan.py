"""Group places of the spare cells, from the standard cells of a placed DEF."""

import argparse
import collections
import os
import re
import sys

import numpy

import flowlib


def lef_classes(paths):
    """{macro: (class, width, height, input pins)} of the LEF files, sizes in um."""
    found = {}
    for path in paths:
        if not os.path.isfile(path):
            raise flowlib.FlowError("%s is missing" % path)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            inputs = [pin.group(1) for pin in re.finditer(
                r"^\s*PIN\s+(\S+)\s*$(?:(?!^\s*END\s).)*?DIRECTION\s+INPUT\s*;(?:(?!^\s*END\s).)*?USE\s+SIGNAL",
                body, re.S | re.M)]
            if size:
                found[name] = (kind.group(1) if kind else "", float(size.group(1)), float(size.group(2)), inputs)
    return found


def tcl_lists(path, names):
    """{name: [words]} of 'set NAME {...}' lines of a Tcl settings file."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in names:
        match = re.search(r"^set\s+%s\s+\{(.*?)\}" % name, text, re.S | re.M)
        if not match:
            raise flowlib.FlowError("no list %s in %s" % (name, path))
        found[name] = match.group(1).split()
    return found


MET1_VIAS = {"L1M1": 170, "M1M2": 160}


def read_def(path):
    """Units, components [(name, master, x, y, orient)] in DEF units, rows, hard placement
    blockages and the boxes of signal wiring on met1, from a placed and routed DEF."""
    if not os.path.isfile(path):
        raise flowlib.FlowError("%s is missing" % path)
    units = None
    components = []
    rows = []
    blockages = []
    met1 = []
    section = None
    placement_blockage = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    row = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)")
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if section is None:
                if line.startswith("ROW "):
                    match = row.match(line)
                    if match:
                        x, y, orient, count, step = match.groups()
                        rows.append((int(y), int(x), int(x) + int(count) * int(step), orient, int(step)))
                    continue
                for name in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    if line.startswith(name + " "):
                        section = name
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif section == "BLOCKAGES":
                if line.strip().startswith("- PLACEMENT"):
                    placement_blockage = "SOFT" not in line and "PARTIAL" not in line
                    continue
                match = re.match(r"\s*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and placement_blockage:
                    blockages.append(tuple(int(value) for value in match.groups()))
            elif section == "NETS":
                words = line.split()
                if len(words) < 2 or words[0] not in ("+", "NEW"):
                    continue
                if words[0] == "+":
                    if words[1] != "ROUTED":
                        continue
                    words = words[1:]
                layer = words[1]
                rest = " ".join(words[2:])
                places = []
                last = (None, None)
                for found in point.finditer(rest):
                    x = last[0] if found.group(1) == "*" else int(found.group(1))
                    y = last[1] if found.group(2) == "*" else int(found.group(2))
                    places.append((x, y))
                    last = (x, y)
                if not places:
                    continue
                if layer == "met1":
                    for (x0, y0), (x1, y1) in zip(places, places[1:]):
                        met1.append((min(x0, x1) - 70, min(y0, y1) - 70, max(x0, x1) + 70, max(y0, y1) + 70))
                    patch = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
                    if patch:
                        x, y = places[-1]
                        dx0, dy0, dx1, dy1 = (int(value) for value in patch.groups())
                        met1.append((x + dx0, y + dy0, x + dx1, y + dy1))
                tail = rest.split(")")[-1].split()
                if tail and tail[0] != "RECT":
                    for prefix, half in MET1_VIAS.items():
                        if tail[0].startswith(prefix):
                            x, y = places[-1]
                            met1.append((x - half, y - half, x + half, y + half))
    if units is None or not components or not rows:
        raise flowlib.FlowError("%s has no units, components or rows" % path)
    return units, components, rows, blockages, met1


def inside(x, y, boxes, margin):
    return any(box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin for box in boxes)


def subtract(spans, cut):
    """Free spans less one blocked span."""
    left, right = cut
    kept = []
    for start, end in spans:
        if right <= start or end <= left:
            kept.append((start, end))
            continue
        if start < left:
            kept.append((start, left))
        if right < end:
            kept.append((right, end))
    return kept


class Rows:
    """Free row space: for each row, the spans that no cell, padding, blockage or met1 wire covers."""

    def __init__(self, rows, height):
        self.height = height
        self.rows = sorted(rows)
        self.keys = [(y, x0) for y, x0, _, _, _ in self.rows]
        self.free = {(y, x0): [(x0, x1)] for y, x0, x1, _, _ in self.rows}
        self.info = {(y, x0): (orient, step) for y, x0, _, orient, step in self.rows}
        self.blocked = {key: [] for key in self.keys}
        self.by_y = collections.defaultdict(list)
        for key in self.keys:
            self.by_y[key[0]].append(key)
        self.ys = sorted(self.by_y)

    def block(self, box):
        x0, y0, x1, y1 = box
        for y in self.ys:
            if y0 < y + self.height and y < y1:
                for key in self.by_y[y]:
                    self.blocked[key].append((x0, x1))

    def settle(self):
        for key, cuts in self.blocked.items():
            spans = self.free[key]
            for cut in sorted(cuts):
                spans = subtract(spans, cut)
            self.free[key] = spans

    def place(self, cx, cy, width, pad, reach):
        """(x, key, orient, distance) of the free place nearest to (cx, cy), or None."""
        best = None
        for y in sorted((y for y in self.ys if abs(y + self.height // 2 - cy) <= reach),
                        key=lambda y: abs(y + self.height // 2 - cy)):
            dy = abs(y + self.height // 2 - cy)
            if best and dy >= best[3]:
                break
            for key in self.by_y[y]:
                origin = key[1]
                orient, step = self.info[key]
                for start, end in self.free[key]:
                    if end < cx - reach or start > cx + reach:
                        continue
                    low = origin + -(-(start + pad - origin) // step) * step
                    high = origin + ((end - pad - width - origin) // step) * step
                    if high < low:
                        continue
                    x = origin + round((cx - width / 2 - origin) / step) * step
                    x = min(max(x, low), high)
                    distance = abs(x + width / 2 - cx) + dy
                    if best is None or distance < best[3]:
                        best = (x, key, orient, distance)
        return best

    def take(self, x, key, width, pad):
        self.free[key] = subtract(self.free[key], (x - pad, x + width + pad))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed and routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell and macro LEF files")
    parser.add_argument("--out", required=True, help="plan folder")
    parser.add_argument("--distance", type=float, help="largest distance from a standard cell to a group, um")
    args = parser.parse_args()
    try:
        config = flowlib.settings()
        mixes = tcl_lists(os.path.join(flowlib.HERE, "settings.tcl"),
                          ["spare_full_mix", "spare_small_mix"])
        pitch = float(config["spare_lattice"])
        full_cells = int(config["spare_full_cells"])
        keep_out = float(config["spare_keep_out"])
        tie_loads = int(config["spare_tie_loads"])
        reach = float(config["spare_reach"])
        extra_groups = int(config["spare_extra_groups"])
        tie_reach = float(config["spare_tie_reach"])
        distance_limit = args.distance if args.distance is not None else float(config["spare_distance"])
        tie = config["tie_cell"]
        padded = {tie, config["npc_left_padded"]}
        masters = lef_classes(args.lef)
        units, components, rows, blockages, met1 = read_def(args.def_path)
    except (flowlib.FlowError, KeyError) as error:
        print("spare_plan: %s" % error, file=sys.stderr)
        return 1

    height = round(float(config["row_height"]) * units)
    site = round(float(config["site_width"]) * units)
    free = Rows(rows, height)
    cells = []
    macros = []
    for name, master, x, y, _ in components:
        if master not in masters:
            print("spare_plan: %s has no LEF size" % master, file=sys.stderr)
            return 1
        kind, width, tall, _ = masters[master]
        box = (x, y, x + round(width * units), y + round(tall * units))
        if kind == "CORE SPACER":
            continue
        if kind == "BLOCK":
            macros.append(box)
        elif kind == "CORE":
            cells.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        pad = site if master in padded else 0
        free.block((box[0] - pad, box[1], box[2] + pad, box[3]))
    for box in blockages + met1:
        free.block(box)
    free.settle()
    if not cells or not macros:
        print("spare_plan: no standard cells or no macros in %s" % args.def_path, file=sys.stderr)
        return 1
    obstacles = macros + blockages
    core = (min(row[1] for row in rows), min(row[0] for row in rows), max(row[2] for row in rows),
            max(row[0] for row in rows) + height)

    # Points (i, j) * pitch with i + j even lie no farther than one pitch
    # from any place, as Manhattan distance. Each standard cell belongs to
    # its nearest point, and every point that holds a cell gets a group.
    step = pitch * units
    members = collections.defaultdict(list)
    for x, y in cells:
        i = round(x / step)
        j = round(y / step)
        candidates = [(i + di, j + dj) for di in (-1, 0, 1) for dj in (-1, 0, 1) if (i + di + j + dj) % 2 == 0]
        point = min(candidates, key=lambda p: (abs(p[0] * step - x) + abs(p[1] * step - y), p))
        members[point].append((x, y))

    # Each cell of a group takes the free place nearest to the group's point,
    # where no met1 wire of the standing nets runs over it, so that the
    # router can reach its pins without moving a standing wire.
    groups = []
    placed = []

    ties = []

    def place_cell(aim_x, aim_y, master, reach_um):
        width = round(masters[master][1] * units)
        pad = site if master in padded else 0
        found = free.place(aim_x, aim_y, width, pad, reach_um * units)
        if found is None:
            return None
        place_x, key, orient, _ = found
        free.take(place_x, key, width, pad)
        return place_x, key[0], "R0" if orient == "N" else "MX", (place_x + width / 2, key[0] + height / 2)

    def add_group(x, y, near, moved, kind):
        number = len(groups)
        group = "g%03d" % number
        mix = ["sky130_fd_sc_hd__" + cell for cell in mixes["spare_%s_mix" % kind]]
        counts = collections.Counter()
        centres = []
        spares = []
        for master in mix:
            function = re.sub(r"_\d+$", "", master[len("sky130_fd_sc_hd__"):])
            name = "spare_%s_%s_%d" % (group, function, counts[function])
            counts[function] += 1
            # Each cell aims at the point mirrored through the centre of those
            # placed so far, so that a group pushed aside by wiring keeps its
            # centre near its point.
            aim_x, aim_y = x, y
            if centres:
                aim_x = 2 * x - sum(c[0] for c in centres) / len(centres)
                aim_y = 2 * y - sum(c[1] for c in centres) / len(centres)
            found = place_cell(aim_x, aim_y, master, reach) or place_cell(aim_x, aim_y, master, 2 * reach)
            if found is None:
                raise flowlib.FlowError("no free place within %.0f um of group %s at (%.1f, %.1f) um for %s" % (
                    2 * reach, group, x / units, y / units, name))
            placed.append((group, name, master) + found[:3])
            centres.append(found[3])
            spares.append((name, master, found[3]))

        # A spare takes the nearest tie cell of its group that lies within
        # spare_tie_reach and has room for its inputs, or a new one placed at
        # it, so that no tie net runs far.
        group_ties = []
        for name, master, (spare_x, spare_y) in sorted(spares, key=lambda entry: entry[2]):
            inputs = len([pin for pin in masters[master][3] if pin != "RESET_B"])
            fits = [entry for entry in group_ties if entry["loads"] + inputs <= tie_loads
                    and abs(entry["at"][0] - spare_x) + abs(entry["at"][1] - spare_y) <= tie_reach * units]
            if fits:
                chosen = min(fits, key=lambda entry: abs(entry["at"][0] - spare_x) + abs(entry["at"][1] - spare_y))
            else:
                tie_name = "spare_%s_tie_%d" % (group, len(group_ties))
                found = place_cell(spare_x, spare_y, tie, tie_reach) or place_cell(spare_x, spare_y, tie, reach)
                if found is None:
                    raise flowlib.FlowError("no free place for %s" % tie_name)
                placed.append((group, tie_name, tie) + found[:3])
                chosen = {"name": tie_name, "at": found[3], "loads": 0}
                group_ties.append(chosen)
            chosen["loads"] += inputs
            ties.append((name, chosen["name"]))
        centre = (sum(c[0] for c in centres) / len(centres), sum(c[1] for c in centres) / len(centres))
        spread = max(abs(c[0] - centre[0]) + abs(c[1] - centre[1]) for c in centres)
        groups.append({"number": number, "name": group, "kind": kind, "point": [x / units, y / units],
                       "centre": [round(centre[0] / units, 3), round(centre[1] / units, 3)],
                       "spread_um": round(spread / units, 3), "cells": near, "moved": moved,
                       "spares": len(mix), "ties": len(group_ties)})

    try:
        for point in sorted(members, key=lambda p: (p[1], p[0])):
            x, y = point[0] * step, point[1] * step
            near = members[point]
            moved = False
            if inside(x, y, obstacles, keep_out * units) or not inside(x, y, [core], -keep_out * units):
                x, y = min(near, key=lambda place: abs(place[0] - x) + abs(place[1] - y))
                moved = True
            add_group(x, y, len(near), moved, "full" if len(near) >= full_cells else "small")

        # A cell that the lattice's groups leave farther than the distance
        # gets a small group of its own, placed at it.
        places = numpy.array(cells)
        added = 0
        while True:
            centres = numpy.array([group["centre"] for group in groups]) * units
            nearest = numpy.full(len(places), numpy.inf)
            for cx, cy in centres:
                nearest = numpy.minimum(nearest, numpy.abs(places[:, 0] - cx) + numpy.abs(places[:, 1] - cy))
            index = int(nearest.argmax())
            worst = (float(nearest[index]), (places[index][0] / units, places[index][1] / units))
            if worst[0] <= (distance_limit - keep_out) * units or added >= extra_groups:
                break
            add_group(places[index][0], places[index][1], 0, True, "small")
            added += 1
    except flowlib.FlowError as error:
        print("spare_plan: %s" % error, file=sys.stderr)
        return 1

    if len(groups) > 999:
        print("spare_plan: %d groups do not fit three-digit names" % len(groups), file=sys.stderr)
        return 1
    os.makedirs(args.out, exist_ok=True)
    summary = {"pitch_um": pitch, "full_cells": full_cells, "standard_cells": len(cells),
               "distance_um": distance_limit, "worst_distance_um": round(worst[0] / units, 3),
               "worst_cell_at": worst[1], "spare_cells": sum(group["spares"] for group in groups),
               "tie_cells": sum(group["ties"] for group in groups), "added_groups": added, "groups": groups}
    flowlib.write_json(os.path.join(args.out, "spares.json"), summary)
    with open(os.path.join(args.out, "spares.tcl"), "w") as handle:
        for entry in placed:
            handle.write("spare_cell %s %s %s %d %d %s\n" % entry)
        for spare, tie_name in ties:
            handle.write("spare_tie %s %s\n" % (spare, tie_name))
    kinds = collections.Counter(group["kind"] for group in groups)
    print("spare_plan: %d groups of the lattice, %d added at cells that it left too far" % (len(groups) - added, added))
    print("spare_plan: %d groups (%d full, %d small), %d spare and %d tie cells over %d standard cells" % (
        len(groups), kinds["full"], kinds["small"], summary["spare_cells"], summary["tie_cells"], len(cells)))
    print("spare_plan: every standard cell within %.1f um of a group centre, limit %.0f um" % (
        worst[0] / units, distance_limit))
    if worst[0] / units > distance_limit:
        print("spare_plan: the cell at (%.1f, %.1f) um is %.1f um from the nearest group, over %.0f um" % (
            worst[1][0], worst[1][1], worst[0] / units, distance_limit), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
