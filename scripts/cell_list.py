#!/usr/bin/env python3
"""Builds the withdrawn-cell list of Egret-CET from the installed sky130_fd_sc_hd Liberty."""

import argparse
import glob
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
LIBRARY = "sky130A/libs.ref/sky130_fd_sc_hd/lib"
REFERENCE_CORNER = "ss_100C_1v60"
MAX_DRIVE = 8

YIELD = "not yield-qualified for this product"

FAMILIES = [
    ("nand4", r"nand4(b|bb)?", YIELD),
    ("nor4", r"nor4(b|bb)?", YIELD),
    ("and4", r"and4(b|bb)?", YIELD),
    ("or4", r"or4(b|bb)?", YIELD),
    ("a41", r"a41oi?", YIELD),
    ("o41", r"o41ai?", YIELD),
    ("a2111", r"a2111oi?", YIELD),
    ("o2111", r"o2111ai?", YIELD),
]

# cells that no step of this flow may use, whatever their yield
UNUSABLE = [
    ("probe", r"probec?_p", "probe cell with shapes on every metal, met5 included, which carries only power here"),
    ("lpflow", r"lpflow_\w+", "power-management cell for a second supply or an isolated domain, which this block does not have"),
    ("sparecell", r"macro_sparecell", "block of spare gates for metal fixes, seen by Liberty only as a tie-low"),
]


class LibraryError(Exception):
    pass


CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
GROUP = re.compile(r"^\s*(latch|ff|statetable|ff_bank|latch_bank)\s*\(")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
FLAGS = ("clock_gating_integrated_cell", "three_state", "is_level_shifter", "is_isolation_cell", "always_on")


def read_cells(path):
    """{name: {"pins": {pin: [direction, function]}, "groups": set, "attributes": set}}"""
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LibraryError("cannot read %s: %s" % (path, error))
    cells = {}
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = 0
    for line in lines:
        if "/*" in line:
            line = re.sub(r"/\*.*?(\*/|$)", " ", line)
        match = CELL.match(line)
        if match and cell is None:
            cell = {"pins": {}, "groups": set(), "attributes": set()}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            match = PIN.match(line)
            if match and pin is None and depth == cell_depth + 1:
                pin = cell["pins"].setdefault(match.group(1), ["", ""])
                pin_depth = depth
            match = GROUP.match(line)
            if match and depth == cell_depth + 1:
                cell["groups"].add(match.group(1))
            match = ATTRIBUTE.match(line)
            if match:
                key, value = match.groups()
                if key in FLAGS:
                    cell["attributes"].add(key)
                if pin is not None and depth == pin_depth + 1:
                    if key == "direction":
                        pin[0] = value.strip()
                    elif key == "function":
                        pin[1] = value.strip()
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    if depth != 0:
        raise LibraryError("unbalanced braces in %s" % path)
    if not cells:
        raise LibraryError("no cell found in %s" % path)
    return cells


def drive(short):
    match = re.search(r"_(\d+)$", short)
    return int(match.group(1)) if match else None


def buffer_kind(cell):
    """'buffer' or 'inverter' for a cell of one input and one output that copies or inverts it."""
    inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items()
               if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or "three_state" in cell["attributes"]:
        return None
    function = outputs[0][1].replace(" ", "").strip("()")
    if function == inputs[0]:
        return "buffer"
    if function in ("!%s" % inputs[0], "%s'" % inputs[0], "!(%s)" % inputs[0]):
        return "inverter"
    return None


def classify(cells):
    """[(cell, family, reason)] for every withdrawn cell, sorted by name."""
    withdrawn = []
    for name in sorted(cells):
        if not name.startswith(PREFIX):
            continue
        short = name[len(PREFIX):]
        cell = cells[name]
        base = re.sub(r"_\d+$", "", short)
        found = None

        for family, pattern, reason in FAMILIES:
            if re.fullmatch(pattern, base):
                found = (family, "four-input or wide AND-OR cell, " + reason)
                break

        if found is None:
            kind = buffer_kind(cell)
            strength = drive(short)
            if kind and strength is not None and strength > MAX_DRIVE:
                found = ("%s above drive %d" % (kind, MAX_DRIVE),
                         "%s of drive %d, %s" % (kind, strength, YIELD))

        if found is None and "latch" in cell["groups"] \
                and "clock_gating_integrated_cell" not in cell["attributes"]:
            found = ("latch", "level-sensitive latch outside an integrated clock gate, " + YIELD)

        if found is None:
            for family, pattern, reason in UNUSABLE:
                if re.fullmatch(pattern, base):
                    found = (family, reason)
                    break

        if found:
            withdrawn.append((name, found[0], found[1]))
    return withdrawn


def library_files(pdk_root):
    folder = os.path.join(pdk_root, LIBRARY)
    files = sorted(path for path in glob.glob(os.path.join(folder, PREFIX + "*.lib"))
                   if "ccsnoise" not in path)
    if not files:
        raise LibraryError("no Liberty file in %s" % folder)
    return files


def build(pdk_root):
    """Withdrawn cells from the reference corner, checked against every other corner."""
    files = library_files(pdk_root)
    reference = [path for path in files if path.endswith(REFERENCE_CORNER + ".lib")]
    if not reference:
        raise LibraryError("%s Liberty is missing" % REFERENCE_CORNER)
    cells = read_cells(reference[0])
    withdrawn = classify(cells)

    # every corner must give the same list
    names = set(name for name, _, _ in withdrawn)
    for path in files:
        if path == reference[0]:
            continue
        other = set(name for name, _, _ in classify(read_cells(path)))
        if other != names:
            raise LibraryError("%s withdraws %s where %s withdraws %s" % (
                os.path.basename(path), sorted(other ^ names), REFERENCE_CORNER, sorted(names ^ other)))
    return withdrawn, files


def write(folder, withdrawn, files):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "withdrawn.txt"), "w") as handle:
        handle.write("# generated by scripts/cell_list.py from %d Liberty files\n" % len(files))
        for name, family, reason in withdrawn:
            handle.write("%s\t%s\t%s\n" % (name, family, reason))
    with open(os.path.join(folder, "dont_use.txt"), "w") as handle:
        for name, _, _ in withdrawn:
            handle.write(name + "\n")
    with open(os.path.join(folder, "dont_use.tcl"), "w") as handle:
        handle.write("# generated by scripts/cell_list.py\n")
        handle.write("set withdrawn_cells {\n")
        for name, _, _ in withdrawn:
            handle.write("    %s\n" % name)
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--out", default="build/cells")
    args = parser.parse_args()
    if not args.pdk_root:
        print("cell_list: PDK_ROOT is not set", file=sys.stderr)
        return 2
    try:
        withdrawn, files = build(args.pdk_root)
    except LibraryError as error:
        print("cell_list: %s" % error, file=sys.stderr)
        return 2
    write(args.out, withdrawn, files)
    families = {}
    for _, family, _ in withdrawn:
        families[family] = families.get(family, 0) + 1
    for family in sorted(families):
        print("%-28s %3d" % (family, families[family]))
    print("%-28s %3d" % ("withdrawn", len(withdrawn)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
