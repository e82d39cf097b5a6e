import collections
import math
import os
import random
import re
import sys

import eco_netlist as core

MASTER_NAME = re.compile(r"^sky130_fd_sc_hd__([a-z0-9]+)_(\d+)$")
SPARE_NAME = re.compile(r"^spare_g(\d{3})_([a-z0-9]+)_(\d+)$")
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")


def tie_loads():
    """Loads that a spare tie cell may drive, as the spare stage ties them."""
    with open(SETTINGS) as handle:
        match = re.search(r"^set\s+spare_tie_loads\s+(\d+)\s*$", handle.read(), re.M)
    if not match:
        raise SystemExit("eco_spares: no spare_tie_loads in %s" % SETTINGS)
    return int(match.group(1))


TIE_LOADS = tie_loads()
FLOP_SPARE = "sdfrtp"
FLOP_FUNCTIONS = ("dfrtp", "dfxtp")
LAYOUT_PINS = ("CLK", "SCD", "SCE")
BUFFER = "buf"
BUFFER_STRONG = "sky130_fd_sc_hd__buf_4"
BRIDGE_CANDIDATES = 24
ANNEAL_LENGTH = 100.0
STATEMENT_COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
STATEMENT_PIN = re.compile(r"-\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# compositions
# Each entry builds a gate from spares of other functions. Arguments follow
# the spare's input pins in name order, leaves are the gate's own input pins,
# and equal subexpressions share one spare. Every entry is proved against the
# Liberty functions when the script starts, and one that differs stops it.
# A pin given twice (nand2(A, A)) is one net on both inputs, and 0 or 1 is a
# tie net of the spare's own group.
COMPOSITIONS = {
    "inv": ["nand2(A, A)", "nor2(A, A)"],
    "buf": ["inv(inv(A))", "and2(A, A)", "or2(A, A)"],
    "clkbuf": ["buf(A)", "inv(inv(A))"],
    "clkinv": ["inv(A)"],
    "nand2": ["inv(and2(A, B))", "o21ai(A, A, B)"],
    "nor2": ["inv(or2(A, B))", "a21oi(A, A, B)"],
    "and2": ["inv(nand2(A, B))", "nor2(inv(A), inv(B))", "a22o(A, B, A, B)", "mux2(0, B, A)"],
    "or2": ["inv(nor2(A, B))", "nand2(inv(A), inv(B))", "a22o(A, A, B, B)", "mux2(B, 1, A)"],
    "xor2": ["inv(xnor2(A, B))", "a21oi(A, B, nor2(A, B))"],
    "xnor2": ["inv(xor2(A, B))", "o21ai(A, B, nand2(A, B))"],
    "and2b": ["nor2(A_N, inv(B))"],
    "or2b": ["nand2(inv(A), B_N)"],
    "nand2b": ["or2(A_N, inv(B))", "nand2(inv(A_N), B)"],
    "nor2b": ["nor2(A, inv(B_N))", "and2(inv(A), B_N)"],
    "and3": ["and2(and2(A, B), C)"],
    "or3": ["or2(or2(A, B), C)"],
    "nand3": ["nand2(and2(A, B), C)"],
    "nor3": ["nor2(or2(A, B), C)"],
    "and3b": ["nor2(A_N, nand2(B, C))"],
    "or3b": ["nand2(nor2(A, B), C_N)"],
    "nand3b": ["or2(A_N, nand2(B, C))"],
    "nor3b": ["and2(nor2(A, B), C_N)"],
    "a21o": ["inv(a21oi(A1, A2, B1))", "a22o(A1, A2, B1, B1)", "nand2(nand2(A1, A2), inv(B1))"],
    "a21oi": ["nor2(and2(A1, A2), B1)", "a22oi(A1, A2, B1, B1)", "and2(nand2(A1, A2), inv(B1))"],
    "o21a": ["inv(o21ai(A1, A2, B1))", "and2(or2(A1, A2), B1)"],
    "o21ai": ["nand2(or2(A1, A2), B1)"],
    "a21bo": ["nand2(nand2(A1, A2), B1_N)"],
    "a21boi": ["and2(nand2(A1, A2), B1_N)"],
    "o21ba": ["nor2(nor2(A1, A2), B1_N)"],
    "o21bai": ["or2(nor2(A1, A2), B1_N)"],
    "a22o": ["inv(a22oi(A1, A2, B1, B2))", "nand2(nand2(A1, A2), nand2(B1, B2))",
             "inv(a21oi(B1, B2, and2(A1, A2)))"],
    "a22oi": ["inv(a22o(A1, A2, B1, B2))", "and2(nand2(A1, A2), nand2(B1, B2))", "a21oi(B1, B2, and2(A1, A2))"],
    "a211o": ["or2(a22o(A1, A2, B1, B1), C1)", "nand2(a22oi(A1, A2, B1, B1), inv(C1))"],
    "a211oi": ["nor2(a22o(A1, A2, B1, B1), C1)", "and2(a22oi(A1, A2, B1, B1), inv(C1))"],
    "a221o": ["or2(a22o(A1, A2, B1, B2), C1)", "nand2(a22oi(A1, A2, B1, B2), inv(C1))"],
    "a221oi": ["nor2(a22o(A1, A2, B1, B2), C1)", "and2(a22oi(A1, A2, B1, B2), inv(C1))"],
    "a31o": ["a22o(and2(A1, A2), A3, B1, B1)"],
    "a31oi": ["a21oi(and2(A1, A2), A3, B1)"],
    "a32o": ["a22o(and2(A1, A2), A3, B1, B2)"],
    "a32oi": ["a22oi(and2(A1, A2), A3, B1, B2)"],
    "a2bb2o": ["a22o(nor2(A1_N, A2_N), nor2(A1_N, A2_N), B1, B2)"],
    "a2bb2oi": ["a22oi(nor2(A1_N, A2_N), nor2(A1_N, A2_N), B1, B2)"],
    "o211a": ["nor2(nor2(A1, A2), nand2(B1, C1))"],
    "o211ai": ["o21ai(A1, A2, and2(B1, C1))"],
    "o22a": ["inv(o21ai(B1, B2, or2(A1, A2)))", "and2(or2(A1, A2), or2(B1, B2))"],
    "o22ai": ["o21ai(B1, B2, or2(A1, A2))"],
    "o31a": ["inv(o21ai(or2(A1, A2), A3, B1))"],
    "o31ai": ["o21ai(or2(A1, A2), A3, B1)"],
    "o2bb2a": ["and2(nand2(A1_N, A2_N), or2(B1, B2))"],
    "o2bb2ai": ["o21ai(B1, B2, nand2(A1_N, A2_N))"],
    "mux2": ["a22o(inv(S), A0, S, A1)", "nand2(nand2(A0, inv(S)), nand2(A1, S))"],
    "mux2i": ["inv(mux2(A0, A1, S))", "a22oi(inv(S), A0, S, A1)"],
    "xor3": ["xor2(xor2(A, B), C)"],
    "xnor3": ["xnor2(xor2(A, B), C)"],
    "maj3": ["a22o(A, B, C, or2(A, B))"],
    "ha": [{"COUT": "and2(A, B)", "SUM": "xor2(A, B)"}],
    "fa": [{"COUT": "a22o(A, B, CIN, or2(A, B))", "SUM": "xor2(xor2(A, B), CIN)"}],
}


class Refused(Exception):
    pass


def module_of(name):
    """The module part of a flat name, as the edit stage reads it to rank siblings."""
    text = name.replace("\\", "")
    return text.rsplit(".", 1)[0] if "." in text else ""


def function_of(master):
    match = MASTER_NAME.match(master)
    return match.group(1) if match else None


# layout

class Place:
    def __init__(self, x, y, box=None):
        self.x = x
        self.y = y
        self.box = box


def gap(low, high, other_low, other_high):
    return max(0.0, other_low - high, low - other_high)


def distance(first, second):
    """Manhattan distance in um between cell centres, or to the outline of a macro."""
    if first.box is None and second.box is None:
        return abs(first.x - second.x) + abs(first.y - second.y)
    one = first.box or (first.x, first.y, first.x, first.y)
    other = second.box or (second.x, second.y, second.x, second.y)
    return gap(one[0], one[2], other[0], other[2]) + gap(one[1], one[3], other[1], other[3])


def centre(places):
    return Place(sum(place.x for place in places) / len(places), sum(place.y for place in places) / len(places))


def read_lef(paths):
    sizes = {}
    for path in paths:
        master = None
        block = False
        for line in core.read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                block = False
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]), block)
            elif master and words == ["END", master]:
                master = None
    if not sizes:
        raise core.InputError("no MACRO with a SIZE in %s" % " ".join(paths))
    return sizes


def read_def(path):
    """({component: (master, x, y, orientation)}, {pin: (x, y)}, database units per um), read
    up to the end of COMPONENTS and PINS, so that the nets of a large DEF are never read."""
    if not os.path.isfile(path):
        raise core.InputError("%s is missing" % path)
    components = {}
    pins = {}
    units = None
    section = None
    finished = set()
    parts = []
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        units = float(line.split()[3])
                    elif line.startswith("COMPONENTS "):
                        section = "COMPONENTS"
                    elif line.startswith("PINS "):
                        section = "PINS"
                    elif line.startswith(("NETS ", "SPECIALNETS ")) and "COMPONENTS" in finished:
                        break
                    continue
                text = line.strip()
                if text.startswith("END "):
                    if text.split()[1] != section:
                        raise core.InputError("%s: %s ends inside %s" % (path, text, section))
                    finished.add(section)
                    section = None
                    if finished == {"COMPONENTS", "PINS"}:
                        break
                    continue
                parts.append(text)
                if not text.endswith(";"):
                    continue
                statement = " ".join(parts)
                parts = []
                if section == "COMPONENTS":
                    match = STATEMENT_COMPONENT.match(statement)
                    if match:
                        name, master, x, y, orientation = match.groups()
                        components[name] = (master, int(x), int(y), orientation)
                    elif not statement.startswith("-") or "UNPLACED" not in statement:
                        raise core.InputError("%s: cannot read the component '%s'" % (path, statement[:80]))
                else:
                    match = STATEMENT_PIN.match(statement)
                    if match:
                        pins[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    except (OSError, UnicodeError) as error:
        raise core.InputError("cannot read %s: %s" % (path, error))
    except (ValueError, IndexError):
        raise core.InputError("%s: cannot read its UNITS" % path)
    if units is None or "COMPONENTS" not in finished:
        raise core.InputError("%s holds no UNITS or no complete COMPONENTS section" % path)
    return components, pins, units


class Layout:
    def __init__(self, def_path, lef_paths):
        self.sizes = read_lef(lef_paths)
        self.components, self.pins, self.units = read_def(def_path)
        self.path = def_path
        self.cache = {}

    def master(self, name):
        entry = self.components.get(name)
        return entry and entry[0]

    def cell(self, name):
        """The place of an instance, by its name in the database."""
        if name not in self.cache:
            entry = self.components.get(name)
            if entry is None:
                raise core.InputError("%s has no placed component %s" % (self.path, name))
            master, x, y, orientation = entry
            if master not in self.sizes:
                raise core.InputError("no LEF gives the size of %s (component %s)" % (master, name))
            width, height, block = self.sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = x / self.units, y / self.units
            box = (x0, y0, x0 + width, y0 + height) if block else None
            self.cache[name] = Place(x0 + width / 2, y0 + height / 2, box)
        return self.cache[name]

    def port(self, name):
        if name not in self.pins:
            raise core.InputError("%s has no placed pin %s" % (self.path, name))
        x, y = self.pins[name]
        return Place(x / self.units, y / self.units)


# compositions

def parse_expression(text):
    tokens = re.findall(r"\w+|[(),]", text)
    position = [0]

    def take():
        position[0] += 1
        return tokens[position[0] - 1] if position[0] <= len(tokens) else None

    def expression():
        name = take()
        if name is None or not re.match(r"^\w+$", name):
            raise ValueError("a name is expected in '%s'" % text)
        if position[0] < len(tokens) and tokens[position[0]] == "(":
            take()
            arguments = [expression()]
            while tokens[position[0]] == ",":
                take()
                arguments.append(expression())
            if take() != ")":
                raise ValueError("unbalanced '%s'" % text)
            return (name, tuple(arguments))
        return name

    node = expression()
    if position[0] != len(tokens) or isinstance(node, str):
        raise ValueError("cannot read the composition '%s'" % text)
    return node


def node_text(node):
    if isinstance(node, str):
        return node
    return "%s(%s)" % (node[0], ", ".join(node_text(argument) for argument in node[1]))


class Composition:
    """Spares that make one gate: {output pin: node}, a node being
    (function, arguments) and an argument a node or an input pin."""

    def __init__(self, function, outputs):
        self.function = function
        self.outputs = outputs
        self.text = "; ".join("%s = %s" % (pin, node_text(node)) for pin, node in sorted(outputs.items()))
        self.nodes = []
        for node in outputs.values():
            self.collect(node)

    def collect(self, node):
        if isinstance(node, str) or node in self.nodes:
            return
        for argument in node[1]:
            self.collect(argument)
        self.nodes.append(node)

    def needed(self, outputs):
        """Nodes behind the outputs that are connected."""
        found = []

        def visit(node):
            if isinstance(node, str) or node in found:
                return
            for argument in node[1]:
                visit(argument)
            found.append(node)

        for pin in sorted(outputs):
            visit(self.outputs[pin])
        return found

    def users(self, node):
        return [other for other in self.nodes if node in other[1]]

    def roots(self, node):
        return sorted(pin for pin, root in self.outputs.items() if root == node)


def representatives(library):
    """{function: cell} for the smallest drive of each function; every drive must agree with it."""
    found = {}
    for name in sorted(library, key=lambda name: (len(name), name)):
        function = function_of(name)
        cell = library[name]
        if function is None or cell.kind not in core.COMBINATIONAL + ("flop",):
            continue
        if function not in found or int(MASTER_NAME.match(name).group(2)) < int(
                MASTER_NAME.match(found[function].name).group(2)):
            found[function] = cell
    return found


def same_function(cell, other):
    return (cell.inputs == other.inputs and cell.outputs == other.outputs
            and (cell.kind == "flop" or cell.tables == other.tables))


def prove(composition, cells):
    """Raises unless the composition computes the gate's function on every input."""
    target = cells[composition.function]
    if sorted(composition.outputs) != target.outputs:
        raise core.CheckError("composition %s of %s gives outputs %s, not %s" % (
            composition.text, composition.function, sorted(composition.outputs), target.outputs))
    size = 1 << len(target.inputs)
    mask = (1 << size) - 1
    values = {pin: core.variable_table(position, size) for position, pin in enumerate(target.inputs)}

    def value(node):
        if node in ("0", "1"):
            return mask if node == "1" else 0
        if isinstance(node, str):
            if node not in values:
                raise core.CheckError("composition %s names %s, no input of %s" % (
                    composition.text, node, composition.function))
            return values[node]
        cell = cells.get(node[0])
        if cell is None or cell.kind not in core.COMBINATIONAL or len(cell.outputs) != 1:
            raise core.CheckError("composition %s uses %s, which is no one-output gate" % (composition.text, node[0]))
        if len(node[1]) != len(cell.inputs):
            raise core.CheckError("composition %s gives %s %d inputs, not %d" % (
                composition.text, node[0], len(node[1]), len(cell.inputs)))
        return cell.evaluate[cell.outputs[0]](mask, *[value(argument) for argument in node[1]])

    for pin, node in composition.outputs.items():
        found = value(node)
        if found != target.tables[pin]:
            differing = (found ^ target.tables[pin]).bit_length() - 1
            inputs = ", ".join("%s=%d" % (name, differing >> position & 1) for position, name in enumerate(target.inputs))
            raise core.CheckError("composition %s differs from %s at %s" % (composition.text, composition.function, inputs))


def replace(node, target, replacement):
    if node == target:
        return replacement
    if isinstance(node, str):
        return node
    return (node[0], tuple(replace(argument, target, replacement) for argument in node[1]))


def bind(node, pins):
    if isinstance(node, str):
        return pins.get(node, node)
    return (node[0], tuple(bind(argument, pins) for argument in node[1]))


def derived(table, cells):
    """Compositions in which one spare of a stated composition is itself built by a
    stated composition of its function, each proved, fewest spares first."""
    found = {}
    for function, compositions in sorted(table.items()):
        seen = {composition.text for composition in compositions}
        extra = []
        for composition in compositions:
            for node in composition.nodes:
                for inner in table.get(node[0], []):
                    if len(inner.outputs) != 1:
                        continue
                    pins = dict(zip(cells[node[0]].inputs, node[1]))
                    replacement = bind(next(iter(inner.outputs.values())), pins)
                    outputs = {pin: replace(root, node, replacement) for pin, root in composition.outputs.items()}
                    candidate = Composition(function, outputs)
                    if candidate.text in seen or any(other[0] == function for other in candidate.nodes):
                        continue
                    seen.add(candidate.text)
                    prove(candidate, cells)
                    extra.append(candidate)
        found[function] = sorted(extra, key=lambda composition: len(composition.nodes))
    return found


def composition_table(cells):
    """{function: [composition]}, each proved; entries whose cells the library lacks are left out."""
    table = {}
    for function, entries in sorted(COMPOSITIONS.items()):
        for entry in entries:
            texts = entry if isinstance(entry, dict) else None
            if texts is None:
                if function not in cells or len(cells[function].outputs) != 1:
                    continue
                texts = {cells[function].outputs[0]: entry}
            outputs = {pin: parse_expression(text) for pin, text in texts.items()}
            composition = Composition(function, outputs)
            if function not in cells or any(node[0] not in cells for node in composition.nodes):
                continue
            prove(composition, cells)
            table.setdefault(function, []).append(composition)
    return table


def direct(function, cell):
    node = (function, tuple(cell.inputs))
    return Composition(function, {cell.outputs[0]: node})


def read_leaf_table(path):
    """{leaf net: place of its driver} of the clock leaf table."""
    places = {}
    try:
        handle = open(path)
    except OSError as error:
        raise core.InputError("can't read %s: %s" % (path, error.strerror))
    with handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6:
                raise core.InputError("%s has a line that was not understood: %s" % (path, line.strip()))
            places[words[0].replace("\\", "")] = Place(float(words[1]), float(words[2]))
    if not places:
        raise core.InputError("%s lists no leaf" % path)
    return places


# spares

class Spare:
    def __init__(self, name, group, function, master, pins):
        self.name = name
        self.group = group
        self.function = function
        self.master = master
        self.pins = pins
        self.place = None
        self.free = False


class Item:
    """A gate or flop of the change, or a buffer of a long net, with the spares it takes."""

    def __init__(self, name, kind, function, master=None):
        self.name = name
        self.kind = kind
        self.function = function
        self.master = master
        self.options = []
        self.local = None
        self.composition = None
        self.spares = {}
        self.inputs = {}
        self.outputs = {}
        self.siblings = []
        self.has_reset = False
        self.bridges = []

    @property
    def placed(self):
        return bool(self.spares)


class MetalOnly:
    def __init__(self, args, library, routed):
        if not args.lef:
            raise core.InputError("--metal-only needs --lef with the sizes of the DEF's cells")
        if args.distance <= 0:
            raise core.InputError("--distance must be positive")
        self.limit = args.distance
        self.link_limit = args.link_distance if args.link_distance is not None else args.distance
        if self.link_limit < self.limit:
            raise core.InputError("--link-distance must be at least --distance")
        self.non_scan = args.non_scan_flops
        self.constrained_first = args.order == "constrained"
        self.anneal_moves = args.anneal
        self.leaf_places = read_leaf_table(args.leaf_table) if args.leaf_table else None
        self.leaf_reach = args.leaf_reach
        self.drive_length = args.drive_length
        self.drivers_added = []
        self.leaf_links = args.order in ("leaf", "constrained")
        self.library = library
        self.layout = Layout(args.spares_def, args.lef)
        self.cells = representatives(library)
        self.compositions = composition_table(self.cells)
        self.derived = derived(self.compositions, self.cells)
        if FLOP_SPARE not in self.cells or BUFFER not in self.cells:
            raise core.InputError("the Liberty file has no %s or %s cell" % (FLOP_SPARE, BUFFER))
        self.snapshot = {name: dict(instance.pins) for name, instance in routed.instances.items()}
        self.masters = {name: instance.master for name, instance in routed.instances.items()}
        self.nets_before = {net for pins in self.snapshot.values() for net in pins.values()} | routed.port_nets
        self.undriven_before = {net for net, loads in routed.loads.items() if loads and net not in routed.driver}
        self.loads_before = {net: len(loads) for net, loads in routed.loads.items()}
        self.find_spares(routed)
        for spare in self.free_spares():
            routed.remove(spare.name)

    def find_spares(self, routed):
        self.ties = {}
        self.tie_cells = {}
        self.spares = {}
        for name, instance in sorted(routed.instances.items()):
            match = SPARE_NAME.match(name)
            if not match:
                if name.startswith("spare_"):
                    raise core.InputError("%s does not follow the spare names, spare_gNNN_FUNCTION_K" % name)
                continue
            group, function, index = int(match.group(1)), match.group(2), match.group(3)
            if self.layout.master(core.database_name(name)) != instance.master:
                raise core.InputError("spare %s is a %s in the netlist and %s in %s" % (
                    name, instance.master, self.layout.master(core.database_name(name)) or "missing", self.layout.path))
            if function == "tie":
                if instance.master != TIE_MASTER:
                    raise core.InputError("tie cell %s is a %s, not a %s" % (name, instance.master, TIE_MASTER))
                self.tie_cells[name] = group
                for pin, value in (("LO", "lo"), ("HI", "hi")):
                    net = instance.pins.get(pin)
                    if net is None:
                        continue
                    if net != "spare_g%03d_%s_%s" % (group, value, index):
                        raise core.InputError("tie cell %s drives %s on its %s pin" % (name, net, pin))
                    self.ties[net] = (group, value == "hi", name)
                continue
            if function_of(instance.master) != function or function not in self.cells:
                raise core.InputError("spare %s is a %s" % (name, instance.master))
            self.spares[name] = Spare(name, group, function, instance.master, dict(instance.pins))
        for spare in self.spares.values():
            cell = self.library[spare.master]
            spare.free = (all(pin not in spare.pins for pin in cell.outputs)
                          and all(spare.pins.get(pin) in self.ties for pin in cell.inputs))
            spare.place = self.layout.cell(core.database_name(spare.name))
            if spare.free and not same_function(cell, self.cells[spare.function]):
                raise core.InputError("spare %s does not match %s" % (spare.name, self.cells[spare.function].name))
        self.groups = sorted({spare.group for spare in self.spares.values()} | set(self.tie_cells.values()))
        self.available = collections.defaultdict(list)
        for spare in self.free_spares():
            self.available[spare.function].append(spare)

    def free_spares(self):
        return [spare for name, spare in sorted(self.spares.items()) if spare.free]

    # positions

    def place(self, endpoint):
        """Places of an endpoint (instance, pin), or None while its gate has no spare yet."""
        name, pin = endpoint
        if name == "port":
            return [self.layout.port(core.database_name(pin))]
        item = self.items.get(name)
        if item is None:
            return [self.layout.cell(core.database_name(name))]
        if not item.placed:
            return None
        if item.kind == "flop":
            return [item.spares[None].place]
        nodes = item.composition.needed(item.outputs)
        if pin in item.outputs:
            return [item.spares[item.composition.outputs[pin]].place]
        return [item.spares[node].place for node in nodes if pin in node[1]]

    def constant(self, net):
        """True or False for a net driven by a tie cell (or written as a constant), else None."""
        if net in ("1'b0", "1'b1"):
            return net == "1'b1"
        source = self.model.driver.get(net)
        if source is None or source[0] == "port" or source[0] in self.items:
            return None
        cell = self.model.cell(source[0])
        return bool(cell.tables[source[1]]) if cell.kind == "tie" else None

    def input_link(self, name, pin, net):
        """(mode, endpoints) of the driver of an input: every endpoint, or the nearest of a buffer tree."""
        if net is None or self.constant(net) is not None:
            return None
        nets = self.eco.near.get((name, pin))
        if nets:
            return ("any", [self.model.driver[other] for other in nets if other in self.model.driver])
        source = self.model.driver.get(net)
        return ("all", [source]) if source else None

    def load_link(self, net):
        loads = [load for load in sorted(self.model.loads.get(net, ()))
                 if load[0] == "port" or load[0] in self.items or self.model.cell(load[0]).kind != "diode"]
        return ("all", loads) if loads else None

    def links(self, item, node, chosen):
        """Links of one spare of an item, each (mode, places, key, endpoints), places
        holding for each endpoint its places, or None while it has no spare."""
        links = []
        if item.kind == "flop":
            for pin in sorted(item.inputs):
                links += self.external(item.inputs[pin], ("input", pin))
            for pin in sorted(item.outputs):
                links += self.external(item.outputs[pin], ("output", pin))
            if self.leaf_places is not None:
                leaves = sorted({self.snapshot[sibling].get("CLK", "").replace("\\", "") for sibling in item.siblings}
                                & set(self.leaf_places))
                return links + [("any", [[self.leaf_places[leaf]] for leaf in leaves], ("leaf",), leaves)]
            siblings = [[self.layout.cell(core.database_name(sibling))] for sibling in item.siblings]
            return links + [("any", siblings, ("sibling",), item.siblings)]
        for argument in node[1]:
            if isinstance(argument, str):
                links += self.external(item.inputs.get(argument), ("input", argument))
            elif argument in chosen:
                links.append(("all", [[chosen[argument].place]], ("inner",), [argument]))
        for pin in item.composition.roots(node):
            links += self.external(item.outputs.get(pin), ("output", pin))
        for user in item.composition.users(node):
            if user in chosen:
                links.append(("all", [[chosen[user].place]], ("inner",), [user]))
        if item.kind == "buffer":
            # both inverters of a pair stand near the middle, as one buffer would
            links += self.external(item.inputs["A"], ("fixed",)) + self.external(item.outputs["X"], ("fixed",))
        return links

    def external(self, link, key):
        if not link:
            return []
        mode, endpoints = link
        if mode == "fixed":
            return [("all", [[place] for place in endpoints], ("fixed",), endpoints)]
        return [(mode, [self.place(endpoint) for endpoint in endpoints], key, endpoints)]

    def resolve(self, link):
        mode, endpoints = link
        if mode == "fixed":
            return ("all", [[place] for place in endpoints])
        return (mode, [self.place(endpoint) for endpoint in endpoints])

    def fits(self, place, links):
        """(whether every link lies within the distance, the longest link in um)."""
        worst = 0.0
        fits = True
        for mode, places, *rest in links:
            limits = self.link_limits(rest, len(places))
            ends = [(max(distance(place, other) for other in found), limit)
                    for found, limit in zip(places, limits) if found]
            if not ends:
                continue
            if mode == "any":
                length = min(length for length, _ in ends)
                within = any(length <= limit for length, limit in ends)
            else:
                length = max(length for length, _ in ends)
                within = all(length <= limit for length, limit in ends)
            worst = max(worst, length)
            fits = fits and within
        return fits, worst

    def link_limits(self, rest, count):
        """The longest each end of a link may run: to a spare of the change the
        link distance, to a standing cell the planning distance."""
        if not rest:
            return [self.limit] * count
        key, endpoints = rest[0], rest[1] if len(rest) > 1 else [None] * count
        if key == ("inner",):
            return [self.link_limit] * count
        if key == ("leaf",):
            return [self.leaf_reach] * count
        if key[0] in ("input", "output"):
            return [self.link_limit if isinstance(endpoint, tuple) and endpoint[0] in self.items else self.limit
                    for endpoint in endpoints]
        return [self.limit] * count

    @staticmethod
    def middle(links):
        """The centre of the known places, taking of a buffer tree only its net
        nearest to the centre of the other links."""
        fixed = [place for mode, found, *_ in links if mode == "all" for entry in found if entry for place in entry]
        trees = [[place for entry in found if entry for place in entry] for mode, found, *_ in links if mode == "any"]
        trees = [tree for tree in trees if tree]
        if not fixed and not trees:
            return None
        first = centre(fixed) if fixed else trees[0][0]
        return centre(fixed + [min(tree, key=lambda place: distance(first, place)) for tree in trees])

    # choice of spares

    def known(self, item):
        """Known places among the links of an item, a buffer tree counting once."""
        count = 0
        for link in list(item.inputs.values()) + list(item.outputs.values()):
            if link:
                mode, places = self.resolve(link)
                known = sum(1 for place in places if place)
                count += min(known, 1) if mode == "any" else known
        if self.leaf_links and item.kind == "flop" and self.local_leaf(item):
            count += 1
        return count

    def local_leaf(self, item):
        """Whether a flop's siblings stand close together, as on one clock gate's
        leaf, so that they place it as a link would."""
        if item.local is None:
            places = [self.layout.cell(core.database_name(sibling)) for sibling in item.siblings]
            item.local = bool(places) and (max(place.x for place in places) - min(place.x for place in places)
                                           + max(place.y for place in places) - min(place.y for place in places)
                                           <= 2 * self.limit)
        return item.local

    def choose(self, function, links, taken, fallback, bridging=False):
        """(spare, bridges): the free spare of a function nearest to the middle of its
        links that fits them, or with bridging the nearest whose long links to
        standing cells each take a spare buffer."""
        middle = self.middle(links) or fallback
        candidates = [spare for spare in self.available.get(function, []) if spare.name not in taken]
        if bridging:
            candidates.sort(key=lambda spare: (distance(middle, spare.place), spare.name))
            for spare in candidates[:BRIDGE_CANDIDATES]:
                bridges = self.bridges(spare, links, taken | {spare.name})
                if bridges is not None:
                    return spare, bridges
            return None, []

        # A spare within the distance of every fixed link is within it of their
        # centre too, since the Manhattan ball is convex.
        fixed = [place for mode, found, *rest in links if mode == "all"
                 for entry, limit in zip(found, self.link_limits(rest, len(found))) if entry and limit == self.limit
                 for place in entry]
        if fixed and all(place.box is None for place in fixed):
            middle_of_fixed = centre(fixed)
            candidates = [spare for spare in candidates if distance(middle_of_fixed, spare.place) <= self.limit]
        for spare in sorted(candidates, key=lambda spare: (distance(middle, spare.place), spare.name)):
            if self.fits(spare.place, links)[0]:
                return spare, []
        return None, []

    def bridges(self, spare, links, taken):
        """Buffers that bring every long link of a spare within the distance, or None.
        A link to a gate or flop of the change counts once it has its spare."""
        found = []
        for mode, places, key, endpoints in links:
            if self.fits(spare.place, [(mode, places, key, endpoints)])[0]:
                continue
            if mode == "any" or key[0] not in ("input", "output"):
                return None
            limits = self.link_limits([key, endpoints], len(places))
            far = [(endpoint, entry, limit) for endpoint, entry, limit in zip(endpoints, places, limits)
                   if entry and max(distance(spare.place, other) for other in entry) > limit]
            # a link between two spares of the change is never bridged here
            if any(limit > self.limit for _, _, limit in far):
                return None
            far = [(endpoint, entry) for endpoint, entry, _ in far]
            ends = [place for _, entry in far for place in entry]
            sources, loads = (ends, [spare.place]) if key[0] == "input" else ([spare.place], ends)
            buffer = self.buffer_item(sources, loads, taken)
            if buffer is None:
                return None
            buffer.key = key
            buffer.far = [endpoint for endpoint, _ in far]
            taken = taken | {other.name for other in buffer.spares.values()}
            found.append(buffer)
        return found

    def map_composition(self, item, composition, taken, bridging=False):
        """({node: spare}, bridges) of one composition, or (None, [])."""
        item.composition = composition
        nodes = composition.needed(item.outputs)
        chosen = {}
        bridges = []
        taken = set(taken)
        fallback = self.middle([self.resolve(link) for link in list(item.inputs.values()) + list(item.outputs.values())
                                if link])

        def known_links(node):
            return sum(min(1, sum(1 for place in places if place)) if mode == "any" else
                       sum(1 for place in places if place) for mode, places, *_ in self.links(item, node, chosen))

        while len(chosen) < len(nodes):
            node = max((node for node in nodes if node not in chosen),
                       key=lambda node: (known_links(node), nodes.index(node)))
            spare, found = self.choose(node[0], self.links(item, node, chosen), taken, fallback, bridging)
            if spare is None:
                item.composition = None
                return None, []
            chosen[node] = spare
            taken.add(spare.name)
            for bridge in found:
                bridge.node = node
                taken.update(other.name for other in bridge.spares.values())
            bridges += found
        return chosen, bridges

    def map_item(self, item, taken):
        """Every option within the distance first, then with long links bridged."""
        for bridging in (False, True):
            if item.kind == "flop":
                spare, bridges = self.choose(FLOP_SPARE, self.links(item, None, {}), taken, None, bridging)
                if spare:
                    for bridge in bridges:
                        bridge.node = None
                    item.bridges = bridges
                    return {None: spare}
                continue
            for composition in item.options:
                chosen, bridges = self.map_composition(item, composition, taken, bridging)
                if chosen:
                    item.composition = composition
                    item.bridges = bridges
                    return chosen
        return None

    def refusal(self, item, taken):
        function = FLOP_SPARE if item.kind == "flop" else item.function
        nearest = None
        for spare in self.available.get(function, []):
            if spare.name in taken:
                continue
            if item.kind == "flop":
                links = self.links(item, None, {})
            else:
                links = [self.resolve(link) for link in list(item.inputs.values()) + list(item.outputs.values()) if link]
            worst = self.fits(spare.place, links)[1]
            if nearest is None or (worst, spare.name) < nearest:
                nearest = (worst, spare.name)
        name = core.database_name(item.name)
        if nearest:
            text = "nearest %s at %.1f um" % (nearest[1], nearest[0])
        elif any(spare.function == function for spare in self.spares.values()):
            text = "every %s spare is taken" % function
        else:
            text = "the layout has no %s spare" % function
        return "metal-only: no free %s within %g um of %s (%s)" % (function, self.limit, name, text)

    def collect_items(self):
        eco = self.eco
        self.items = {}
        self.dropped = []
        self.tie_gates = []
        for name in eco.added_cells:
            if name not in self.model.instances:
                continue
            instance = self.model.instances[name]
            cell = self.model.cell(name)
            if name in eco.flops:
                register = eco.new.netlist.instances[name]
                function = function_of(register.master)
                if function not in FLOP_FUNCTIONS:
                    raise Refused("metal-only: new flop %s is a %s, which no spare %s can take" % (
                        core.database_name(name), register.master, FLOP_SPARE))
                item = Item(name, "flop", function, register.master)
                item.has_reset = "RESET_B" in instance.pins
                own = [sibling for sibling in eco.flops[name] if module_of(sibling) == module_of(name)]
                item.siblings = own or list(eco.flops[name])
                self.items[name] = item
                continue
            if cell.kind == "tie":
                self.tie_gates.append(name)
                continue
            if not any(instance.pins.get(pin) for pin in cell.outputs):
                self.dropped.append(name)
                continue
            function = function_of(instance.master)
            representative = self.cells.get(function)
            if representative is None or not same_function(cell, representative):
                raise Refused("metal-only: %s is a %s, whose function no spare composition covers" % (
                    core.database_name(name), instance.master))
            item = Item(name, "gate", function, instance.master)
            if self.available.get(function) or any(spare.function == function for spare in self.spares.values()):
                if len(cell.outputs) == 1:
                    item.options.append(direct(function, representative))
            item.options += self.compositions.get(function, []) + self.derived.get(function, [])
            self.items[name] = item
        for name, item in self.items.items():
            instance = self.model.instances[name]
            cell = self.model.cell(name)
            for pin in cell.inputs:
                if item.kind == "flop" and pin in LAYOUT_PINS:
                    continue
                item.inputs[pin] = self.input_link(name, pin, instance.pins.get(pin))
            for pin in cell.outputs:
                if instance.pins.get(pin):
                    item.outputs[pin] = self.load_link(instance.pins[pin])

    def plan(self):
        taken = set()
        waiting = sorted(self.items)
        while waiting:
            # ties go to the first name
            name = max(waiting, key=lambda name: self.known(self.items[name]))
            if self.constrained_first:
                placed = [other for other in waiting if self.known(self.items[other]) > 0]
                if placed:
                    name = min(placed, key=lambda other: (-self.known(self.items[other]),
                                                          self.choices(self.items[other], taken), other))
            item = self.items[name]
            if self.known(item) == 0:
                # a flop that reaches no placed cell goes by its siblings alone
                flops = [other for other in waiting if self.items[other].kind == "flop" and self.items[other].siblings]
                if not flops:
                    raise Refused("metal-only: %s reaches no placed cell" % core.database_name(name))
                name = flops[0]
                item = self.items[name]
            chosen = self.map_item(item, taken)
            if os.environ.get("ECO_SPARES_TRACE"):
                print("plan: %s %s -> %s" % (core.database_name(name), item.function,
                      " ".join(spare.name for spare in (chosen or {}).values())), file=sys.stderr)
            if not chosen and os.environ.get("ECO_SPARES_TRACE"):
                for link in self.links(item, None, {}) if item.kind == "flop" else []:
                    print("plan:   link %s %s %s" % (link[0], link[2], [
                        (str(endpoint)[:60], [(round(place.x), round(place.y)) for place in entry] if entry else None)
                        for endpoint, entry in list(zip(link[3], link[1]))[:4]]), file=sys.stderr)
            if not chosen:
                raise Refused(self.refusal(item, taken))
            item.spares = chosen
            taken.update(spare.name for spare in chosen.values())
            taken.update(spare.name for bridge in item.bridges for spare in bridge.spares.values())
            waiting.remove(name)
        self.taken = taken

    def choices(self, item, taken):
        """Free spares of an item's own function, or of its compositions' functions,
        that its known links leave it."""
        if item.kind == "flop":
            functions = {FLOP_SPARE}
            links = self.links(item, None, {})
        else:
            functions = {node[0] for composition in item.options for node in composition.nodes}
            links = [self.resolve(link) for link in list(item.inputs.values()) + list(item.outputs.values()) if link]
        return sum(1 for function in functions for spare in self.available.get(function, [])
                   if spare.name not in taken and self.fits(spare.place, links)[0])

    def anneal(self):
        """Moves and swaps of the gates and flops that each take one spare, which
        shorten the links between spares of the change beyond ANNEAL_LENGTH, while
        every link to a standing cell stays within the distance."""
        if not self.anneal_moves:
            return
        chance = random.Random(1)
        movable = {name: item for name, item in sorted(self.items.items())
                   if len(item.spares) == 1 and not item.bridges}

        def own(endpoint):
            return isinstance(endpoint, tuple) and endpoint[0] in self.items

        # links to standing cells fix the candidates once; links between spares
        # of the change are weighed as the spares move
        candidates = {}
        own_links = {}
        neighbours = collections.defaultdict(set)
        for name, item in movable.items():
            node, spare = next(iter(item.spares.items()))
            links = self.links(item, None, {}) if item.kind == "flop" else self.links(item, node, {})
            standing = []
            inner = []
            for mode, places, key, endpoints in links:
                pairs = list(zip(places, endpoints))
                fixed = [(place, endpoint) for place, endpoint in pairs if not own(endpoint)]
                moving = [endpoint for place, endpoint in pairs if own(endpoint)]
                if fixed:
                    standing.append((mode, [place for place, _ in fixed], key, [endpoint for _, endpoint in fixed]))
                if moving and mode == "all":
                    inner.append(moving)
                    neighbours[name].update(endpoint[0] for endpoint in moving)
            candidates[name] = [other for other in self.available.get(spare.function, [])
                                if self.fits(other.place, standing)[0]]
            own_links[name] = inner
        for name in list(neighbours):
            for other in neighbours[name]:
                neighbours[other].add(name)

        def cost(name):
            item = self.items[name]
            place = next(iter(item.spares.values())).place
            total = 0.0
            for endpoints in own_links.get(name, []):
                length = max(distance(place, other) for endpoint in endpoints for other in self.place(endpoint) or [])
                if length > self.link_limit:
                    return None
                total += max(0.0, length - ANNEAL_LENGTH) ** 2
            return total

        def area_cost(names):
            total = 0.0
            for name in names:
                value = cost(name)
                if value is None:
                    return None
                total += value
            return total

        owner = {next(iter(item.spares.values())).name: name for name, item in movable.items()}
        names = sorted(movable)
        temperature = 2.0e4
        cooling = math.exp(math.log(1.0e-2 / temperature) / self.anneal_moves)
        for _ in range(self.anneal_moves):
            temperature *= cooling
            name = chance.choice(names)
            item = movable[name]
            node, spare = next(iter(item.spares.items()))
            if not candidates[name]:
                continue
            target = chance.choice(candidates[name])
            if target.name == spare.name:
                continue
            other = owner.get(target.name)
            if other is None and target.name in self.taken:
                continue
            if other is not None and spare not in candidates[other]:
                continue
            touched = {name} | neighbours[name]
            if other is not None:
                touched |= {other} | neighbours[other]
            touched &= set(movable)
            before = area_cost(touched)
            item.spares[node] = target
            if other is not None:
                other_node = next(iter(movable[other].spares))
                movable[other].spares[other_node] = spare
            after = area_cost(touched)
            if after is not None and (after <= before or chance.random() < math.exp((before - after) / temperature)):
                owner.pop(spare.name, None)
                owner[target.name] = name
                if other is not None:
                    owner[spare.name] = other
                else:
                    self.taken.discard(spare.name)
                    self.taken.add(target.name)
                continue
            item.spares[node] = spare
            if other is not None:
                movable[other].spares[other_node] = target

    # long connections of standing cells

    def near_choice(self, name, pin, place):
        nets = [net for net in self.eco.near.get((name, pin), []) if net in self.model.driver]
        if not nets:
            return self.model.instances[name].pins.get(pin)
        return min(nets, key=lambda net: (distance(place, self.place(self.model.driver[net])[0]), net))

    def plan_buffers(self):
        self.standing_near = {}
        far = collections.defaultdict(list)
        for name, instance in sorted(self.model.instances.items()):
            if name in self.items or name not in self.snapshot:
                continue
            cell = self.model.cell(name)
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is None or net == self.snapshot[name].get(pin) or self.constant(net) is not None:
                    continue
                place = self.layout.cell(core.database_name(name))
                if (name, pin) in self.eco.near:
                    net = self.near_choice(name, pin, place)
                    self.standing_near[(name, pin)] = net
                source = self.model.driver.get(net)
                if source is None or source[0] in self.items:
                    continue
                if distance(place, self.place(source)[0]) > self.limit:
                    far[net].append((name, pin))
        # one buffer for the far loads of a net, else one for each
        self.long_nets = []
        for net in sorted(far):
            buffer = self.buffer(net, far[net], self.taken)
            parts = [buffer] if buffer else []
            if buffer is None:
                for load in far[net]:
                    buffer = self.buffer(net, [load], self.taken)
                    if buffer is None:
                        raise Refused(self.buffer_refusal(net, [load], self.taken))
                    parts.append(buffer)
                    self.taken.update(spare.name for spare in buffer.spares.values())
            else:
                self.taken.update(spare.name for spare in buffer.spares.values())
            self.long_nets += parts

    def buffer(self, net, loads, taken):
        """A buffer of a standing net for its far loads, or None."""
        source = self.model.driver[net]
        item = self.buffer_item(self.place(source), [self.layout.cell(core.database_name(name)) for name, _ in loads],
                                taken)
        if item:
            item.name = net
            item.loads = loads
            item.gate = None
        return item

    def buffer_item(self, sources, loads, taken):
        """A buffer, or a pair of inverters, within the distance of both ends, or None."""
        item = Item(None, "buffer", BUFFER)
        item.inputs = {"A": ("fixed", sources)}
        item.outputs = {"X": ("fixed", loads)}
        item.length = max(distance(source, load) for source in sources for load in loads)
        for composition in [direct(BUFFER, self.cells[BUFFER])] + self.compositions.get(BUFFER, [])[:1]:
            chosen, _ = self.map_composition(item, composition, taken)
            if chosen:
                item.spares = chosen
                return item
        return None

    def buffer_refusal(self, net, loads, taken):
        source = self.model.driver[net]
        start = self.place(source)[0]
        end = self.layout.cell(core.database_name(loads[0][0]))
        links = [("all", [[start]]), ("all", [[end]])]
        nearest = min(((self.fits(spare.place, links)[1], spare.name) for spare in self.available.get(BUFFER, [])
                       if spare.name not in taken), default=None)
        text = "nearest %s at %.1f um" % (nearest[1], nearest[0]) if nearest else "every %s spare is taken" % BUFFER
        return "metal-only: no free %s within %g um of both ends of net %s (%s to %s, %.1f um; %s)" % (
            BUFFER, self.limit, core.database_name(net), core.database_name(source[0] if source[0] != "port" else net),
            core.database_name(loads[0][0]), distance(start, end), text)

    # the edited netlist on spares

    def keep_swept(self):
        """Puts back every cell that the sweep took out, with its pins as in the routed
        netlist but for an output whose net another cell now drives, and the scan
        chain through a swept flop as it was."""
        model = self.model
        eco = self.eco
        self.kept = {}
        for name in sorted(eco.removed):
            model.add(name, self.masters[name])
            cell = model.cell(name)
            for pin, net in sorted(self.snapshot[name].items()):
                if cell.directions[pin] == "output" and net in model.driver:
                    continue
                model.connect(name, pin, net)
            self.kept[name] = self.masters[name]
        for name in sorted(eco.removed):
            if model.cell(name).kind != "flop":
                continue
            outputs = {net for pin, net in self.snapshot[name].items() if model.cell(name).directions[pin] == "output"}
            scan_in = self.snapshot[name].get("SCD")
            for cell_name, pins in sorted(eco.original.items()):
                for pin, net in sorted(pins.items()):
                    if net in outputs and cell_name in model.instances and \
                            model.instances[cell_name].pins.get(pin) == scan_in:
                        model.connect(cell_name, pin, net)

    def build(self):
        model = self.model
        eco = self.eco

        # pins of standing cells on buffer trees
        for (name, pin), net in sorted(self.standing_near.items()):
            model.connect(name, pin, net)

        # free spares back in place
        for spare in self.free_spares():
            model.add(spare.name, spare.master)
            for pin, net in sorted(spare.pins.items()):
                model.connect(spare.name, pin, net)

        # gates and flops onto their spares
        self.buffers = []
        self.chain = {}
        self.flop_spares = {}
        for name in sorted(self.items):
            item = self.items[name]
            pins = dict(model.instances[name].pins)
            model.remove(name)
            if item.kind == "flop":
                self.build_flop(item, pins)
            else:
                self.build_gate(item, pins)
        for name in self.dropped + self.tie_gates:
            model.remove(name)
        for buffer in self.long_nets:
            self.build_buffer(buffer)
            self.buffers.append(buffer)

        # constants onto tie nets
        self.constants = 0
        for name, instance in sorted(model.instances.items()):
            if name in self.tie_cells or model.cell(name).kind == "tie":
                continue
            reused = name in self.taken
            for pin in model.cell(name).inputs:
                net = instance.pins.get(pin)
                if net is None or (not reused and net == self.snapshot.get(name, {}).get(pin)):
                    continue
                if net in self.ties and reused and self.ties[net][0] == self.spares[name].group:
                    continue
                value = self.constant(net)
                if value is None:
                    continue
                model.connect(name, pin, self.tie_net(name, value))
                self.constants += 1

    def reuse(self, spare):
        instance = self.model.instances[spare.name]
        for pin in self.model.cell(spare.name).inputs:
            self.model.detach(instance, pin)

    def build_gate(self, item, pins):
        model = self.model
        nodes = item.composition.needed(item.outputs)
        nets = {}
        for node in nodes:
            roots = [pin for pin in item.composition.roots(node) if pins.get(pin)]
            if roots:
                nets[node] = pins[roots[0]]
            else:
                nets[node] = self.eco.fresh("eco_" + item.spares[node].name)
        for node in nodes:
            spare = item.spares[node]
            self.reuse(spare)
            cell = model.cell(spare.name)
            for pin, argument in zip(cell.inputs, node[1]):
                if argument in ("0", "1"):
                    net = self.tie_net(spare.name, argument == "1")
                elif isinstance(argument, str):
                    net = pins[argument]
                    if (item.name, argument) in self.eco.near:
                        net = self.near_choice(item.name, argument, spare.place)
                else:
                    net = nets[argument]
                model.connect(spare.name, pin, net)
            model.connect(spare.name, cell.outputs[0], nets[node])
        for bridge in item.bridges:
            spare = item.spares[bridge.node]
            cell = model.cell(spare.name)
            if bridge.key[0] == "input":
                pins_of = [pin for pin, argument in zip(cell.inputs, bridge.node[1]) if argument == bridge.key[1]]
                self.bridge(bridge, item, model.instances[spare.name].pins[pins_of[0]],
                            [(spare.name, pin) for pin in pins_of])
            else:
                self.bridge(bridge, item, nets[bridge.node], bridge.far)

    def build_flop(self, item, pins):
        model = self.model
        spare = item.spares[None]
        self.reuse(spare)
        self.flop_spares[item.name] = spare
        model.connect(spare.name, "D", self.near_choice_of(item, "D", pins, spare))
        if item.has_reset:
            model.connect(spare.name, "RESET_B", self.near_choice_of(item, "RESET_B", pins, spare))
        else:
            held = spare.pins.get("RESET_B")
            model.connect(spare.name, "RESET_B", held if held in self.ties and self.ties[held][1] else
                          self.tie_net(spare.name, True))
        for pin, net in pins.items():
            if model.cell(spare.name).directions.get(pin) == "output":
                model.connect(spare.name, pin, net)
        for bridge in item.bridges:
            if bridge.key[0] == "input":
                self.bridge(bridge, item, model.instances[spare.name].pins[bridge.key[1]], [(spare.name, bridge.key[1])])
            else:
                self.bridge(bridge, item, pins[bridge.key[1]], bridge.far)
        siblings = sorted(item.siblings, key=lambda sibling: (
            distance(spare.place, self.layout.cell(core.database_name(sibling))), sibling))
        item.nearest = siblings[0]
        if self.non_scan:
            clock = model.instances[siblings[0]].pins.get("CLK")
            if clock is None:
                raise core.CheckError("sibling %s of %s has no clock" % (siblings[0], item.name))
            model.connect(spare.name, "CLK", clock)
            for pin in ("SCD", "SCE"):
                model.connect(spare.name, pin, spare.pins[pin])
        else:
            for pin in LAYOUT_PINS:
                model.connect(spare.name, pin, pins[pin])
            self.chain[spare.name] = item.siblings

    def bridge(self, buffer, item, net, loads):
        buffer.name = net
        buffer.loads = [pin for load in loads for pin in self.spare_pins(load)]
        buffer.gate = item.name
        self.build_buffer(buffer)
        self.buffers.append(buffer)

    def spare_pins(self, endpoint):
        """The pins that carry an input of a gate or flop once it is on its spares."""
        name, pin = endpoint
        item = self.items.get(name)
        if item is None or name in self.model.instances:
            return [endpoint]
        if item.kind == "flop":
            return [(item.spares[None].name, pin)]
        return [(item.spares[node].name, spare_pin) for node in item.composition.needed(item.outputs)
                for spare_pin, argument in zip(self.model.cell(item.spares[node].name).inputs, node[1]) if argument == pin]

    def near_choice_of(self, item, pin, pins, spare):
        if (item.name, pin) in self.eco.near:
            return self.near_choice(item.name, pin, spare.place)
        return pins[pin]

    def build_buffer(self, buffer):
        model = self.model
        output = None
        nodes = buffer.composition.needed(buffer.outputs)
        nets = {}
        for node in nodes:
            nets[node] = self.eco.fresh("eco_" + buffer.spares[node].name)
            if buffer.composition.roots(node):
                output = nets[node]
        for node in nodes:
            spare = buffer.spares[node]
            self.reuse(spare)
            cell = model.cell(spare.name)
            for pin, argument in zip(cell.inputs, node[1]):
                model.connect(spare.name, pin, buffer.name if isinstance(argument, str) else nets[argument])
            model.connect(spare.name, cell.outputs[0], nets[node])
        for name, pin in buffer.loads:
            model.connect(name, pin, output)
        buffer.output = output

    def place_of(self, name):
        return self.spares[name].place if name in self.spares else self.layout.cell(core.database_name(name))

    def drive_long_links(self):
        """A free spare buffer beside the driver of each net of the change whose
        loads lie beyond the drive length, longest first, since a spare gate of
        the smallest drive slews too slowly over such a wire."""
        if not self.drive_length:
            return
        model = self.model
        found = []
        for source in sorted(self.taken):
            place = self.spares[source].place
            cell = model.cell(source)
            for pin in cell.outputs:
                net = model.instances[source].pins.get(pin)
                if not net or net in self.ties:
                    continue
                loads = [load for load in sorted(model.loads.get(net, ()))
                         if load[0] != "port" and model.cell(load[0]).kind != "diode"
                         and not (load[0] in self.chain and load[1] in LAYOUT_PINS)]
                far = [load for load in loads if distance(place, self.place_of(load[0])) > self.drive_length]
                if far:
                    length = max(distance(place, self.place_of(load[0])) for load in far)
                    found.append((-length, net, source, far))
        for length, net, source, far in sorted(found):
            place = self.spares[source].place
            options = [spare for spare in self.available.get(BUFFER, []) if spare.name not in self.taken
                       and distance(place, spare.place) <= self.limit
                       and all(distance(spare.place, self.place_of(load[0])) <= self.link_limit for load in far)]
            if not options:
                continue
            spare = min(options, key=lambda spare: (distance(place, spare.place), spare.master != BUFFER_STRONG,
                                                    spare.name))
            self.taken.add(spare.name)
            self.reuse(spare)
            output = self.eco.fresh("eco_" + spare.name)
            model.connect(spare.name, "A", net)
            model.connect(spare.name, "X", output)
            for load, pin in far:
                model.connect(load, pin, output)
            self.drivers_added.append({"net": core.database_name(net), "driver": source, "spare": spare.name,
                                       "loads": len(far), "length_um": round(-length, 1),
                                       "driver_to_buffer_um": round(distance(place, spare.place), 1)})

    def tie_net(self, name, value):
        """The nearest tie net of a value with a load to spare, its own group's first for a spare."""
        place = self.layout.cell(core.database_name(name))
        group = self.spares[name].group if name in self.spares else None
        best = None
        for net, (tie_group, tie_value, tie_cell) in sorted(self.ties.items()):
            if tie_value != value or len(self.model.loads.get(net, ())) >= TIE_LOADS:
                continue
            length = distance(place, self.layout.cell(core.database_name(tie_cell)))
            if length > self.limit:
                continue
            key = (tie_group != group, length, net)
            if best is None or key < best[0]:
                best = (key, net)
        if best is None:
            raise Refused("metal-only: no spare tie-%s net with a load to spare within %g um of %s" % (
                "high" if value else "low", self.limit, core.database_name(name)))
        return best[1]

    # checks

    def check(self, new, classes, minimum, ignored, touched, edited_path):
        """Problems of the edited netlist on spares, and the longest new connection."""
        model = self.model
        problems = []
        added = sorted(set(model.instances) - set(self.snapshot))
        removed = sorted(set(self.snapshot) - set(model.instances))
        problems += ["cell %s is added" % name for name in added]
        problems += ["cell %s is removed" % name for name in removed]
        problems += ["cell %s changes master" % name for name in sorted(model.instances)
                     if name in self.masters and model.instances[name].master != self.masters[name]]
        problems += ["spare %s was not free" % name for name in sorted(self.taken) if not self.spares[name].free]
        for name in sorted(self.taken):
            instance = model.instances[name]
            problems += ["%s/%s is not connected" % (name, pin) for pin in model.cell(name).inputs if pin not in instance.pins]
        # the base revision ties a few nets past the limit, which the change must not add to
        problems += ["tie net %s has %d loads" % (net, len(model.loads.get(net, ()))) for net in sorted(self.ties)
                     if len(model.loads.get(net, ())) > max(TIE_LOADS, self.loads_before.get(net, 0))]
        undriven = {net for net, loads in model.loads.items() if loads and net not in model.driver}
        problems += ["net %s has loads and no driver" % net for net in sorted(undriven - self.undriven_before)]

        # new connections within the distance
        longest = 0.0
        for net, (source, loads) in sorted(self.new_connections().items()):
            start = self.place(source)[0]
            for load in loads:
                length = distance(start, self.place(load)[0])
                longest = max(longest, length)
                inner = source[0] in self.taken and load[0] in self.taken
                if length > (self.link_limit if inner else self.limit):
                    problems.append("net %s runs %.1f um from %s to %s" % (
                        core.database_name(net), length, "/".join(source), "/".join(load)))

        # function against the new netlist, each reused flop under its register's name
        model.write(edited_path)
        edited = core.Netlist(edited_path, self.library)
        for name in [spare.name for spare in self.free_spares() if spare.name not in self.taken]:
            del edited.instances[name]
        for name in sorted(self.kept):
            if edited.cell(name).kind == "flop":
                del edited.instances[name]
        for register, spare in sorted(self.flop_spares.items()):
            instance = edited.instances.pop(spare.name)
            instance.name = register
            edited.instances[register] = instance
        edited.index()
        design = core.Design(edited, classes, minimum)
        _, changed, missing = core.compare(new, design, ignored)
        problems += ["endpoint %s/%s differs" % endpoint for endpoint in changed]
        problems += ["endpoint %s/%s is missing" % endpoint for endpoint in missing]
        for register in sorted(self.flop_spares):
            expected = core.clock_source(new.netlist, core.clock_net(new.netlist, register))
            found = core.clock_source(edited, core.clock_net(edited, register))
            if self.eco.clones.get(found, found) != expected:
                problems.append("%s is clocked from %s, not %s" % (register, found, expected))
        proved, unproved, different = core.prove_endpoints(new.netlist, edited, touched, self.eco.clones)
        problems += ["endpoint %s/%s differs from the new netlist's" % endpoint for endpoint in different]
        return problems, longest, len(proved), unproved

    def new_connections(self):
        """{net: (driver, [loads])} of the connections that the edits make, without the clock and
        scan pins that the edit stage connects."""
        model = self.model
        found = {}
        for name, instance in model.instances.items():
            cell = model.cell(name)
            reused = name in self.taken
            for pin, net in instance.pins.items():
                if name in self.chain and pin in LAYOUT_PINS or cell.kind == "flop" and pin in cell.clock_pins:
                    continue
                if not reused and self.snapshot.get(name, {}).get(pin) == net:
                    continue
                source = model.driver.get(net)
                if source is None:
                    continue
                if cell.directions[pin] == "output":
                    loads = [load for load in sorted(model.loads.get(net, ()))
                             if load[0] == "port" or model.cell(load[0]).kind != "diode"]
                    found.setdefault(net, (source, set()))[1].update(loads)
                elif cell.kind != "diode":
                    found.setdefault(net, (source, set()))[1].add((name, pin))
        return {net: (source, sorted(loads)) for net, (source, loads) in found.items()}

    # edits

    def commands(self):
        model = self.model
        name = core.database_name
        nets = sorted({net for instance in model.instances.values() for net in instance.pins.values()} - self.nets_before)
        lines = [["eco_net", name(net)] for net in nets]
        lines += [["eco_reuse", name(spare)] for spare in sorted(self.taken)]
        for spare in sorted(self.taken):
            for pin, net in sorted(model.instances[spare].pins.items()):
                if spare in self.chain and pin in LAYOUT_PINS:
                    continue
                lines.append(["eco_connect", name(spare), pin, name(net)])
        for cell in sorted(model.instances):
            if cell in self.taken:
                continue
            before = self.snapshot.get(cell, {})
            after = model.instances[cell].pins
            for pin in sorted(set(before) | set(after)):
                if before.get(pin) == after.get(pin):
                    continue
                if after.get(pin) is None:
                    lines.append(["eco_disconnect", name(cell), pin])
                else:
                    lines.append(["eco_connect", name(cell), pin, name(after[pin])])
        lines += [["eco_flop", name(spare), [name(sibling) for sibling in siblings]]
                  for spare, siblings in sorted(self.chain.items())]
        return lines

    # report

    def report(self, lines, longest, proved, unproved, problems):
        name = core.database_name
        used = [self.spares[spare] for spare in sorted(self.taken)]
        gates = {}
        drives = []
        for item_name, item in sorted(self.items.items()):
            if item.kind != "gate":
                continue
            spares = [item.spares[node].name for node in item.composition.needed(item.outputs)]
            gates[name(item_name)] = {"master": item.master, "spares": spares,
                                      "composition": None if len(spares) == 1 and item.composition.nodes[0][0] == item.function
                                      else item.composition.text}
            if len(spares) == 1 and self.spares[spares[0]].master != item.master:
                drives.append({"gate": name(item_name), "master": item.master, "spare": spares[0],
                               "spare_master": self.spares[spares[0]].master})
        compositions = collections.Counter("%s: %s" % (self.items[gate].function, self.items[gate].composition.text)
                                           for gate in self.items if self.items[gate].kind == "gate"
                                           and gates[name(gate)]["composition"])
        flops = []
        non_scan = []
        for register, spare in sorted(self.flop_spares.items()):
            item = self.items[register]
            held = self.model.instances[spare.name].pins.get("RESET_B")
            entry = {"register": name(register), "master": item.master, "spare": spare.name,
                     "nearest_sibling": name(item.nearest),
                     "sibling_distance_um": round(distance(spare.place, self.layout.cell(name(item.nearest))), 1),
                     "reset": name(held) if item.has_reset else "none, RESET_B held on %s" % held,
                     "scan": "chain" if spare.name in self.chain else "none"}
            flops.append(entry)
            if spare.name not in self.chain:
                cone = self.private_cone(spare.name)
                faults = 2 * (len(self.model.instances[spare.name].pins) + sum(
                    len(self.model.instances[other].pins) for other in cone))
                non_scan.append({"spare": spare.name, "register": name(register), "cone_spares": cone,
                                 "stuck_at_faults_given_up": faults})
        unloaded = self.unloaded()
        free_after = collections.Counter(spare.function for spare in self.free_spares() if spare.name not in self.taken)
        return {
            "distance_um": self.limit,
            "link_distance_um": self.link_limit,
            "groups": len(self.groups),
            "spares": len(self.spares),
            "spares_free_before": len(self.free_spares()),
            "spares_used": len(used),
            "spares_used_by_function": dict(sorted(collections.Counter(spare.function for spare in used).items())),
            "spares_used_by_group": dict(sorted(collections.Counter("g%03d" % spare.group for spare in used).items())),
            "spares_free_after_by_function": dict(sorted(free_after.items())),
            "gates": gates,
            "compositions_used": dict(sorted(compositions.items())),
            "drive_changes": drives,
            "largest_distance_um": round(longest, 1),
            "buffers_added": [{"net": name(buffer.name), "gate": buffer.gate and name(buffer.gate),
                               "loads": ["%s/%s" % (name(cell), pin) for load in buffer.loads
                                         for cell, pin in self.spare_pins(load)],
                               "length_um": round(buffer.length, 1),
                               "spares": [buffer.spares[node].name for node in buffer.composition.needed(buffer.outputs)],
                               "new_net": name(buffer.output)} for buffer in self.buffers],
            "long_link_buffers": self.drivers_added,
            "cells_left_unloaded": {name(cell): master for cell, master in sorted(self.kept.items())},
            "cells_left_with_loads": sorted(name(cell) for cell in self.kept if cell not in unloaded),
            "flops": flops,
            "non_scan_flops": non_scan,
            "constants_on_tie_nets": self.constants,
            "gates_without_loads": [name(gate) for gate in self.dropped],
            "endpoints_proved": proved,
            "endpoints_unproved": ["%s/%s" % (name(cell), pin) for cell, pin in unproved],
            "edits": len(lines),
            "checks": problems or "passed",
        }

    def unloaded(self):
        """Kept cells that drive nothing but diodes and other kept cells; the rest
        reach a standing load, as a kept register does through its scan chain."""
        model = self.model
        found = set(self.kept)
        changed = True
        while changed:
            changed = False
            for cell in sorted(found):
                outputs = [net for pin, net in model.instances[cell].pins.items()
                           if model.cell(cell).directions[pin] == "output"]
                if any(load[0] == "port" or load[0] not in found and model.cell(load[0]).kind != "diode"
                       for net in outputs for load in model.loads.get(net, ())):
                    found.discard(cell)
                    changed = True
        return found

    def private_cone(self, flop):
        """Reused gate spares whose outputs reach only this flop's D, through one another."""
        model = self.model
        cone = []
        work = [model.instances[flop].pins.get("D")]
        members = {flop}
        while work:
            source = model.driver.get(work.pop())
            if source is None or source[0] == "port" or source[0] not in self.taken or source[0] in members:
                continue
            if model.cell(source[0]).kind == "flop":
                continue
            outputs = [net for pin, net in model.instances[source[0]].pins.items()
                       if model.cell(source[0]).directions[pin] == "output"]
            if all(load[0] in members for net in outputs for load in model.loads.get(net, ())):
                members.add(source[0])
                cone.append(source[0])
                work += [net for pin, net in model.instances[source[0]].pins.items()
                         if model.cell(source[0]).directions[pin] == "input"]
        return sorted(cone)

    # entry

    def apply(self, eco, new, classes, minimum, ignored, touched, edited_path, report):
        """(edits, refusal): the edits on spares, or None and the line that refuses them."""
        self.eco = eco
        self.model = eco.model
        eco.taken.update(self.snapshot)
        eco.taken.update(self.nets_before)
        try:
            self.keep_swept()
            self.collect_items()
            self.plan()
            self.anneal()
            self.plan_buffers()
            self.build()
            self.drive_long_links()
        except Refused as refusal:
            mapped = {core.database_name(name): sorted(spare.name for spare in item.spares.values())
                      for name, item in sorted(getattr(self, "items", {}).items()) if item.placed}
            report["metal_only"] = {"distance_um": self.limit, "refused": str(refusal), "mapped_before": mapped}
            return None, str(refusal)
        problems, longest, proved, unproved = self.check(new, classes, minimum, ignored, touched, edited_path)
        lines = self.commands()
        problems += ["the edits hold %s" % line[0] for line in lines if line[0] in ("eco_cell", "eco_remove")]
        report["metal_only"] = self.report(lines, longest, proved, unproved, problems)
        report["edits"] = len(lines)
        if problems:
            raise core.CheckError("metal-only: the edited netlist fails %d checks: %s" % (
                len(problems), "; ".join(problems[:6])))
        summary = report["metal_only"]
        print("eco_netlist: metal-only: %d spares reused in %d groups, %d buffers, %d cells left unloaded, "
              "longest new connection %.1f um" % (summary["spares_used"], len(summary["spares_used_by_group"]),
                                                   len(summary["buffers_added"]), len(summary["cells_left_unloaded"]),
                                                   summary["largest_distance_um"]))
        return lines, None
