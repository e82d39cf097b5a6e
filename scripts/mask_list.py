#!/usr/bin/env python3
"""Mask list of a metal-only change: the layers of a new GDS that differ from its base GDS, by XOR."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING_LAYERS = ("mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4")

# listed even where neither layout holds them
MASK_LAYERS = ("nwell", "pwell", "dnwell", "diff", "tap", "nsdm", "psdm", "hvi", "hvtp", "lvtn", "npc", "poly",
               "licon1", "li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")
AREA_FLAGS = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
TILE = 200.0
GRID = 10.0


class CannotRun(Exception):
    pass


def layer_names(path):
    """[(layer, datatype, name)] in the order of the layer properties file, which follows the process."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun("can't read the layer properties %s: %s" % (path, error))
    names = []
    for entry in root.iter("properties"):
        source = entry.findtext("source", "")
        title = entry.findtext("name", "")
        try:
            layer, datatype = (int(part) for part in source.split("@")[0].split("/"))
        except ValueError:
            continue
        names.append((layer, datatype, title.split(" - ")[0].split(".")[0].strip()))
    missing = [name for name in ROUTING_LAYERS if name not in {entry[2] for entry in names}]
    if missing:
        raise CannotRun("%s names no layer %s" % (path, ", ".join(missing)))
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CannotRun("no GDS %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun("can't read %s: %s" % (path, error))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CannotRun("%s has no cell %s" % (path, top_name))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotRun("%s has %d top cells, name one with --top" % (path, len(tops)))
        top = tops[0]
    return layout, top


def shapes(side, index, region):
    if region is None:
        iterator = side.top.begin_shapes_rec(index)
    else:
        iterator = db.RecursiveShapeIterator(side.layout, side.top, index, region)
    iterator.shape_flags = AREA_FLAGS
    return iterator


def holds(layout, cells, index, flags):
    for cell in cells:
        container = layout.cell(cell).shapes(index)
        if not container.is_empty() and next(iter(container.each(flags)), None) is not None:
            return True
    return False


def contents(layout, top):
    """{(layer, datatype): (index, holds area shapes, holds text)} under the top cell."""
    cells = [top.cell_index()] + list(top.called_cells())
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        area = holds(layout, cells, index, AREA_FLAGS)
        text = holds(layout, cells, index, db.Shapes.STexts)
        if area or text:
            found[(info.layer, info.datatype)] = (index, area, text)
    return found


class Side:
    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.found = contents(layout, top)

    def index(self, pair):
        entry = self.found.get(pair)
        return entry[0] if entry and entry[1] else None

    def children(self, name):
        cell = self.layout.cell(name)
        return {self.layout.cell(child).name for child in cell.each_child_cell()} if cell else set()


class Differences:
    """Shapes and instances that differ between the hierarchies, cell by cell, as found by a layout diff."""

    def __init__(self, base, new):
        self.sides = (base, new)
        self.shapes = {}
        self.instances = {}
        self.memo = {}
        self.grids = {}
        self.top = base.top.name
        self.step = int(round(GRID / base.layout.dbu))
        diff = db.LayoutDiff()
        current = {}
        errors = []

        # An error raised inside a handler only prints a warning, so it is kept and raised after the diff.
        def record(action):
            try:
                action()
            except Exception as error:
                errors.append(error)

        def begin_cell(cell_a, cell_b):
            top = cell_a is not None and cell_a.cell_index() == base.top.cell_index()
            record(lambda: current.update(cell=self.top if top else (cell_a or cell_b).name))

        def begin_layer(info, index_a, index_b):
            record(lambda: current.update(pair=(info.layer, info.datatype)))

        def shape(polygon, property_id):
            record(lambda: self.shapes.setdefault((current["cell"], current["pair"]), []).append(polygon.bbox()))

        def instance(side, array):
            key = (side, array.cell_index)
            self.instances.setdefault(current["cell"], {}).setdefault(key, []).append(array.dup())

        def instance_in_base(array, property_id):
            record(lambda: instance(0, array))

        def instance_in_new(array, property_id):
            record(lambda: instance(1, array))

        diff.on_begin_cell = begin_cell
        diff.on_begin_layer = begin_layer
        diff.on_polygon_in_a_only = shape
        diff.on_polygon_in_b_only = shape
        diff.on_instance_in_a_only = instance_in_base
        diff.on_instance_in_b_only = instance_in_new
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
                 | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.IgnoreDuplicates
                 | db.LayoutDiff.NoTextOrientation | db.LayoutDiff.NoTextDetails)
        diff.compare(base.top, new.top, flags)
        if errors:
            raise errors[0]

    def holds(self, side, child, pair):
        index = self.sides[side].index(pair)
        return index is not None and not self.sides[side].layout.cell(child).bbox(index).empty()

    def instance_grid(self, side, child):
        key = (side, child)
        if key not in self.grids:
            layout = self.sides[side].layout
            self.grids[key] = grid_cells((array.bbox(layout) for array in self.instances[self.top][key]), self.step)
        return self.grids[key]

    def differs(self, cell, pair):
        key = (cell, pair)
        if key not in self.memo:
            base, new = self.sides
            self.memo[key] = True
            if base.layout.cell(cell) is not None and new.layout.cell(cell) is not None:
                self.memo[key] = bool(self.shapes.get(key)) or any(
                    self.holds(side, child, pair) for side, child in self.instances.get(cell, {})) or any(
                    self.differs(child, pair) for child in base.children(cell) | new.children(cell))
        return self.memo[key]

    def area(self, pair):
        """Region of the top cell outside which both flattened layouts hold the same shapes on a layer."""
        cells = grid_cells(self.shapes.get((self.top, pair), []), self.step)
        for side, child in self.instances.get(self.top, {}):
            if self.holds(side, child, pair):
                cells |= self.instance_grid(side, child)

        # A cell in one layout only is placed by instances that the diff reports already.
        for number, side in enumerate(self.sides):
            other = self.sides[1 - number].layout
            index = side.index(pair)
            for child in side.top.each_child_cell():
                cell = side.layout.cell(child)
                if index is None or other.cell(cell.name) is None or not self.differs(cell.name, pair):
                    continue
                boxes = [parent.child_inst().bbox(index) for parent in cell.each_parent_inst()
                         if parent.parent_cell_index() == side.top.cell_index()]
                cells |= grid_cells(boxes, self.step)
        return grid_region(cells, self.step)


def grid_cells(boxes, step):
    """(row, column) of every grid square that one of the boxes reaches."""
    cells = set()
    for box in boxes:
        if box.empty():
            continue
        columns = range(box.left // step, -(-box.right // step))
        for row in range(box.bottom // step, -(-box.top // step)):
            cells.update((row, column) for column in columns)
    return cells


# The search region is kept coarse because a region of many small boxes makes each tile's search slow.
def grid_region(cells, step):
    region = db.Region()
    for row, column in cells:
        region.insert(db.Box(column * step, row * step, (column + 1) * step, (row + 1) * step))
    return region.merged()


def xor_layers(base, new, pairs, threads, full):
    """{pair: merged XOR region} of the flattened top cells, one tile at a time."""
    differences = None if full else Differences(base, new)
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.dbu = base.layout.dbu
    empty = db.Region()
    results = {}
    script = []
    for number, pair in enumerate(pairs):
        region = None
        if differences is not None and base.index(pair) is not None and new.index(pair) is not None:
            region = differences.area(pair)
            if region.is_empty():
                results[pair] = db.Region()
                continue
        for name, side in (("a", base), ("b", new)):
            index = side.index(pair)
            if index is None:
                processor.input("%s%d" % (name, number), empty)
            else:
                processor.input("%s%d" % (name, number), shapes(side, index, region))
        results[pair] = db.Region()
        processor.output("x%d" % number, results[pair])
        script.append("_output(x%d, a%d ^ b%d, true);" % (number, number, number))
    if script:
        processor.queue(" ".join(script))
        processor.execute("mask list XOR")
    return {pair: region.merged() for pair, region in results.items()}


def first_box(region):
    """Box of the lowest difference, the leftmost of those."""
    extent = region.bbox()
    lowest = region.interacting(db.Region(db.Box(extent.left, extent.bottom, extent.right, extent.bottom + 1)))
    return min((polygon.bbox() for polygon in lowest.each()), key=lambda box: (box.bottom, box.left))


def microns(box, dbu):
    box = box.to_dtype(dbu)
    return "(%.3f, %.3f) to (%.3f, %.3f)" % (box.left, box.bottom, box.right, box.top)


def compare(args):
    names = layer_names(args.layer_properties)
    started = time.time()
    base_layout, base_top = read_layout(args.base, args.top)
    new_layout, new_top = read_layout(args.new, args.top or base_top.name)
    if abs(base_layout.dbu - new_layout.dbu) > 1e-12:
        raise CannotRun("database units differ, %g in %s and %g in %s" % (base_layout.dbu, args.base, new_layout.dbu, args.new))
    base = Side(base_layout, base_top)
    new = Side(new_layout, new_top)
    for side, path in ((base, args.base), (new, args.new)):
        if not side.found:
            raise CannotRun("%s holds no shapes under its top cell" % path)
    read = time.time() - started

    # named layers in process order, then those that the properties file leaves unnamed
    name_of = {}
    order = []
    for layer, datatype, name in names:
        name_of.setdefault((layer, datatype), name)
        if name not in order:
            order.append(name)
    present = sorted(set(base.found) | set(new.found))
    for pair in present:
        if pair not in name_of:
            name_of[pair] = "%d/%d" % pair
            order.append(name_of[pair])
    compared = [pair for pair in present if base.index(pair) is not None or new.index(pair) is not None]
    text_only = [pair for pair in present if pair not in compared]

    xor = xor_layers(base, new, compared, args.threads, args.full)
    dbu = base_layout.dbu
    rows = []
    for name in order:
        pairs = [pair for pair in compared if name_of[pair] == name]
        if not pairs:
            if name in MASK_LAYERS:
                rows.append(dict(name=name, pairs=[], result="in neither", count=0, area=0.0, first=None))
            continue
        in_base = any(base.index(pair) is not None for pair in pairs)
        in_new = any(new.index(pair) is not None for pair in pairs)
        difference = [xor[pair] for pair in pairs if not xor[pair].is_empty()]
        count = sum(region.count() for region in difference)
        area = sum(region.area() for region in difference) * dbu * dbu
        first = min((first_box(region) for region in difference), key=lambda box: (box.bottom, box.left), default=None)
        if not in_new:
            result = "only in base"
        elif not in_base:
            result = "only in new"
        else:
            result = "differs" if difference else "equal"
        rows.append(dict(name=name, pairs=pairs, result=result, count=count, area=area, first=first))
    return rows, text_only, base_top.name, read, time.time() - started, dbu


def write_table(path, args, top, rows, text_only, failed, dbu):
    heading = [("Layer", "Datatypes compared", "Rule", "Result", "Differing shapes", "Area (um2)",
                "First difference (um)")]
    body = []
    for row in rows:
        body.append((row["name"], " ".join("%d/%d" % pair for pair in row["pairs"]) or "none",
                     "may differ" if row["name"] in ROUTING_LAYERS else "must be equal",
                     row["result"], str(row["count"]), "%.3f" % row["area"],
                     microns(row["first"], dbu) if row["first"] else "-"))
    widths = [max(len(line[column]) for line in heading + body) for column in range(len(heading[0]))]
    rule = " ".join("=" * width for width in widths)

    text = ("This table is written by scripts/mask_list.py from %s and its base layout %s. Each layer of cell %s is "
            "compared by an XOR of the flattened layouts, one datatype at a time, over every datatype that holds "
            "polygons, boxes or paths. Label text is left out" % (args.new, args.base, top))
    text += ", and the datatypes that hold only text are %s." % ", ".join("%d/%d" % pair for pair in text_only) if text_only else "."
    if args.full:
        method = "The XOR is taken over the whole layout."
    else:
        method = ("The XOR is taken where the two hierarchies differ, widened to a %g um grid, because elsewhere both "
                  "layouts hold the same cells in the same places." % GRID)
    rule_text = ("A layer that only one layout holds counts as differing. The routing layers (%s and %s) may differ, "
                 "and every other layer must be equal." % (", ".join(ROUTING_LAYERS[:-1]), ROUTING_LAYERS[-1]))
    if failed:
        result = "Result: FAIL, %d layers that must be equal differ (%s)." % (
            len(failed), ", ".join(row["name"] for row in failed))
    else:
        result = "Result: PASS, every layer that must be equal is equal."
    lines = ["Mask list", "=========", "", text, "", method + " " + rule_text, "", rule]
    for index, line in enumerate(heading + body):
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines += [rule, "", result, ""]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the base revision")
    parser.add_argument("--new", required=True, help="GDS of the metal-only change")
    parser.add_argument("--layer-properties", required=True, help="layer properties file of the PDK, for the names")
    parser.add_argument("--out", required=True, help="table of the layers, reStructuredText")
    parser.add_argument("--top", help="top cell, when a GDS holds more than one")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--full", action="store_true", help="XOR the whole layout, not only where the hierarchies differ")
    args = parser.parse_args()

    try:
        rows, text_only, top, read, total, dbu = compare(args)
        failed = [row for row in rows if row["name"] not in ROUTING_LAYERS and row["result"] not in ("equal", "in neither")]
        write_table(args.out, args, top, rows, text_only, failed, dbu)
    except CannotRun as error:
        print("mask_list: FAIL, %s" % error, file=sys.stderr)
        return 2
    except Exception as error:
        print("mask_list: FAIL, the comparison stopped: %s: %s" % (type(error).__name__, error), file=sys.stderr)
        return 2

    differ = [row["name"] for row in rows if row["result"] not in ("equal", "in neither")]
    equal = [row["name"] for row in rows if row["result"] == "equal"]
    absent = [row["name"] for row in rows if row["result"] == "in neither"]
    print("mask_list: differ: %s" % (" ".join(differ) or "none"))
    print("mask_list: equal: %s" % (" ".join(equal) or "none"))
    print("mask_list: in neither: %s" % (" ".join(absent) or "none"))
    print("mask_list: read in %.1f s, compared in %.1f s with %d threads" % (read, total - read, args.threads))
    for row in failed:
        print("mask_list: base layer %s %s, %d shapes, %.3f um2, first difference at %s" % (
            row["name"], row["result"], row["count"], row["area"], microns(row["first"], dbu)), file=sys.stderr)
    if failed:
        print("mask_list: FAIL, %d base layers differ, table in %s" % (len(failed), args.out))
        return 1
    print("mask_list: PASS, no base layer differs, table in %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
