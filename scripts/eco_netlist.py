#!/usr/bin/env python3
"""Netlist edits of a functional ECO, from the routed netlist and one synthesized from the changed RTL.

Exits 1 when a check fails, and 2 when an input is missing or cannot be parsed.
edits.tcl is written only when every check has passed.
"""

import argparse
import collections
import json
import os
import random
import re
import sys
import time

PREFIX = "eco_"
INVERTER = "sky130_fd_sc_hd__inv_1"
SCAN_PINS = ("SCD", "SCE")
TRANSPARENT = ("buffer", "delay", "inverter")
LAST_LEVEL = 1 << 30
DIAGRAM_NODES = 1000000
COMBINATIONAL = ("gate",) + TRANSPARENT


class InputError(Exception):
    pass


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError("%s is missing" % path)
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))


# cell library

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'&*|+^()])")


def python_function(text, inputs):
    """A Liberty function as a Python function of (mask, *inputs) on bit vectors."""
    tokens = []
    at = 0
    while at < len(text.rstrip()):
        match = FUNCTION_TOKEN.match(text, at)
        if not match:
            raise InputError("cannot parse the function '%s'" % text)
        tokens.append(match.group(1))
        at = match.end()
    tokens.append(None)
    position = [0]

    def peek():
        return tokens[position[0]]

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            value = alternatives()
            if take() != ")":
                raise InputError("unbalanced function '%s'" % text)
        elif token == "!":
            value = "~" + primary()
        elif token == "1":
            value = "mask"
        elif token == "0":
            value = "0"
        elif token in inputs:
            value = "v_" + token
        else:
            raise InputError("function '%s' names %s, no input of the cell" % (text, token))
        while peek() == "'":
            take()
            value = "~" + value
        return "(%s)" % value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value = "(%s & %s)" % (value, primary())
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, product())
        return value

    def alternatives():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value = "(%s | %s)" % (value, exclusive())
        return value

    expression = alternatives()
    if peek() is not None:
        raise InputError("cannot parse the function '%s'" % text)
    arguments = ", ".join(["mask"] + ["v_" + pin for pin in inputs])
    return eval("lambda %s: %s & mask" % (arguments, expression))


def variable_table(position, size):
    return sum(1 << k for k in range(size) if k >> position & 1)


class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.base = re.sub(r"_\d+$", "", name)
        self.macro = macro
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.clock_pins = set()
        self.enable_pin = None
        self.integrated_gate = False
        self.sequential = False
        self.kind = None
        self.evaluate = {}
        self.tables = {}

    @property
    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    @property
    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")


def read_liberty(paths):
    cells = {}
    for number, path in enumerate(paths):
        types = {}
        stack = []
        cell = None
        for line in read_text(path).splitlines():
            text = line.strip()
            header = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
            if header:
                kind = header.group(1)
                name = header.group(2).split(",")[0].strip().strip('"')
                stack.append([kind, name, {}])
                if kind == "cell" and len(stack) == 2:
                    cell = cells[name] = Cell(name, number > 0)
            else:
                for _ in range(text.count("{")):
                    stack.append(["", "", {}])
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;', text)
                if attribute and stack:
                    stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
            for _ in range(text.count("}")):
                if not stack:
                    raise InputError("%s: unbalanced braces" % path)
                kind, name, values = stack.pop()
                if kind == "type" and len(stack) == 1:
                    types[name] = values
                elif kind == "cell" and len(stack) == 1:
                    cell.integrated_gate = bool(values.get("clock_gating_integrated_cell"))
                    cell = None
                elif cell is not None and len(stack) == 2 and kind in ("ff", "latch", "statetable"):
                    cell.sequential = True
                    for key in ("clocked_on", "enable"):
                        cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", values.get(key, "")))
                elif cell is not None and len(stack) == 2 and kind in ("pin", "bus"):
                    add_pin(cell, kind, name, values, types, path)
        if stack:
            raise InputError("%s: unbalanced braces" % path)
    if not cells:
        raise InputError("no cell in %s" % " ".join(paths))
    for cell in cells.values():
        classify(cell)
    return cells


def add_pin(cell, kind, name, values, types, path):
    direction = values.get("direction")
    if direction not in ("input", "output"):
        return
    bits = [name]
    if kind == "bus":
        width = types.get(values.get("bus_type"), {})
        if "bit_from" not in width:
            raise InputError("%s: bus %s of %s has no type" % (path, name, cell.name))
        first, last = int(width["bit_from"]), int(width["bit_to"])
        step = -1 if first > last else 1
        bits = ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]
        cell.buses[name] = bits
    for bit in bits:
        cell.directions[bit] = direction
    if "function" in values:
        cell.functions[name] = values["function"]
    if values.get("clock") == "true" or values.get("clock_gate_clock_pin") == "true":
        cell.clock_pins.update(bits)
    if values.get("clock_gate_enable_pin") == "true":
        cell.enable_pin = name


def classify(cell):
    inputs, outputs = cell.inputs, cell.outputs
    if cell.macro:
        cell.kind = "macro"
    elif cell.integrated_gate:
        cell.kind = "clock_gate"
    elif cell.sequential:
        cell.kind = "flop"
    elif not outputs:
        cell.kind = "diode" if inputs else "other"
    elif any(pin not in cell.functions for pin in outputs):
        cell.kind = "other"
    elif not inputs:
        cell.kind = "tie"
        cell.tables = {pin: cell.functions[pin].strip("() ") == "1" for pin in outputs}
    else:
        size = 1 << len(inputs)
        variables = [variable_table(position, size) for position in range(len(inputs))]
        for pin in outputs:
            cell.evaluate[pin] = python_function(cell.functions[pin], inputs)
            cell.tables[pin] = cell.evaluate[pin]((1 << size) - 1, *variables)
        cell.kind = "gate"
        if len(inputs) == 1 and len(outputs) == 1:
            table = cell.tables[outputs[0]]
            if table == 0b10:
                cell.kind = "delay" if re.match(r"sky130_fd_sc_hd__(clk)?dly", cell.name) else "buffer"
            elif table == 0b01:
                cell.kind = "inverter"


def scan_twin(master):
    match = re.match(r"^(sky130_fd_sc_hd__)(df\w+|edf\w+)(_\d+)$", master)
    return "%ss%s%s" % match.groups() if match else None


def read_withdrawn(path):
    cells = set()
    for line in read_text(path).splitlines():
        if line.strip() and not line.startswith("#"):
            cells.add(line.split("\t")[0].strip())
    if not cells:
        raise InputError("the cell list %s is empty" % path)
    return cells


# netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.top = None
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.wires = []
        self.instances = {}
        self.parse(read_text(path))
        self.index()

    def fail(self, text, offset, reason):
        line = text.count("\n", 0, offset) + 1
        raise InputError("%s:%d: %s" % (self.path, line, reason))

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        ended = False
        for match in re.finditer(r"[^;]*;|[^;]+$", text):
            words = TOKEN.findall(match.group(0))
            if words and words[0] == "endmodule":
                ended = True
                words = words[1:]
            if not words:
                continue
            start = match.start() + len(match.group(0)) - len(match.group(0).lstrip())
            if ended:
                self.fail(text, start, "text after endmodule")
            try:
                self.statement(words)
            except (InputError, IndexError, ValueError) as error:
                self.fail(text, start, "cannot parse this statement (%s)" % (error or "incomplete"))
        if self.top is None or not ended:
            raise InputError("%s holds no complete module" % self.path)

    def statement(self, words):
        head = words[0]
        if head == "module":
            if self.top is not None:
                raise InputError("a second module")
            if words[2] != "(" or words[-2] != ")":
                raise InputError("no port list")
            self.top = words[1]
            self.port_order = [self.name(word) for word in words[3:-2] if word != ","]
        elif head in ("input", "output", "inout", "wire"):
            position = 1
            width = None
            if words[1] == "[":
                if words[3] != ":" or words[5] != "]":
                    raise InputError("bad range")
                width = (int(words[2]), int(words[4]))
                position = 6
            for word in words[position:-1]:
                if word == ",":
                    continue
                name = self.name(word)
                if width:
                    self.widths[name] = width
                if head == "wire":
                    self.wires.append(name)
                else:
                    self.ports[name] = head
        elif head == "assign":
            raise InputError("assign statements are not handled")
        else:
            self.instance(words)

    @staticmethod
    def name(word):
        if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", word):
            raise InputError("'%s' is no name" % word)
        return word

    def bits(self, words):
        """Nets of one connection, most significant bit first."""
        if not words:
            return []
        if words[0] == "{":
            if words[-1] != "}":
                raise InputError("unclosed concatenation")
            bits = []
            part = []
            for word in words[1:-1] + [","]:
                if word == ",":
                    bits += self.bits(part)
                    part = []
                else:
                    part.append(word)
            return bits
        if len(words) == 1 and re.match(r"^1'[bB][01]$", words[0]):
            return ["1'b" + words[0][-1]]
        base = self.name(words[0])
        if len(words) == 1:
            if base in self.widths:
                first, last = self.widths[base]
                step = -1 if first > last else 1
                return [bit_name(base, bit) for bit in range(first, last + step, step)]
            return [base]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [bit_name(base, int(words[2]))]
        raise InputError("cannot read the connection %s" % " ".join(words))

    def instance(self, words):
        master, name = words[0], self.name(words[1])
        cell = self.library.get(master)
        if cell is None:
            raise InputError("%s is no cell of the Liberty files" % master)
        if words[2] != "(" or words[-2] != ")":
            raise InputError("no pin list")
        if name in self.instances:
            raise InputError("%s is instantiated twice" % name)
        instance = self.instances[name] = Instance(name, master)
        body = words[3:-2]
        position = 0
        while position < len(body):
            if body[position] != "." or body[position + 2] != "(":
                raise InputError("only named connections are handled")
            pin = body[position + 1]
            end = position + 3
            while body[end] != ")":
                end += 1
            nets = self.bits(body[position + 3:end])
            position = end + 1
            if position < len(body):
                if body[position] != ",":
                    raise InputError("no comma after pin %s" % pin)
                position += 1
            pins = cell.buses.get(pin, [pin])
            if pins[0] not in cell.directions:
                raise InputError("%s has no pin %s" % (master, pin))
            if nets and len(nets) != len(pins):
                raise InputError("pin %s takes %d bits, given %d" % (pin, len(pins), len(nets)))
            for bit, net in zip(pins, nets):
                instance.pins[bit] = net

    def port_bits(self):
        bits = []
        for name in self.port_order:
            if name not in self.ports:
                raise InputError("%s: port %s has no direction" % (self.path, name))
            bits += [(net, self.ports[name]) for net in self.bits([name])]
        return bits

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(set)
        self.port_nets = set()
        for net, direction in self.port_bits():
            self.port_nets.add(net)
            if direction == "input":
                self.driver[net] = ("port", net)
            else:
                self.loads[net].add(("port", net))
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                self.attach(instance, pin, net)

    def attach(self, instance, pin, net):
        if self.library[instance.master].directions[pin] == "output":
            if net in self.driver:
                raise CheckError("%s: net %s has two drivers, %s and %s/%s" % (
                    self.path, net, "/".join(self.driver[net]), instance.name, pin))
            self.driver[net] = (instance.name, pin)
        else:
            self.loads[net].add((instance.name, pin))

    def detach(self, instance, pin):
        net = instance.pins.pop(pin, None)
        if net is None:
            return None
        if self.driver.get(net) == (instance.name, pin):
            del self.driver[net]
        self.loads[net].discard((instance.name, pin))
        return net

    def connect(self, name, pin, net):
        instance = self.instances[name]
        self.detach(instance, pin)
        instance.pins[pin] = net
        self.attach(instance, pin, net)

    def add(self, name, master):
        if name in self.instances:
            raise CheckError("instance %s exists already" % name)
        self.instances[name] = Instance(name, master)

    def remove(self, name):
        instance = self.instances.pop(name)
        for pin in list(instance.pins):
            self.detach(instance, pin)

    def cell(self, name):
        return self.library[self.instances[name].master]

    def nets(self):
        return set(self.driver) | {net for net, loads in self.loads.items() if loads}

    def write(self, path):
        lines = ["module %s (%s);" % (self.top, ",\n    ".join(self.port_order))]
        for name in self.port_order:
            lines.append("  %s %s%s;" % (self.ports[name], width_text(self.widths.get(name)), verilog_name(name)))
        used = self.nets()
        declared = set(self.port_order)
        for name in self.wires:
            if name in self.widths or name in used:
                lines.append("  wire %s%s;" % (width_text(self.widths.get(name)), verilog_name(name)))
                declared.add(name)
        for net in sorted(used - declared - {"1'b0", "1'b1"}):
            if bus_of(net) not in declared:
                lines.append("  wire %s;" % verilog_name(net))
        for instance in self.instances.values():
            cell = self.library[instance.master]
            connections = []
            done = set()
            for pin in instance.pins:
                bus = bus_of(pin) if bus_of(pin) in cell.buses else pin
                if bus in done:
                    continue
                done.add(bus)
                if bus in cell.buses:
                    nets = [instance.pins.get(bit) for bit in cell.buses[bus]]
                    if None in nets:
                        raise CheckError("%s/%s is connected in part" % (instance.name, bus))
                    text = "{%s}" % ", ".join(verilog_name(net) for net in nets)
                else:
                    text = verilog_name(instance.pins[pin])
                connections.append(".%s(%s)" % (bus, text))
            lines.append("  %s %s (%s);" % (instance.master, verilog_name(instance.name), ",\n    ".join(connections)))
        lines.append("endmodule")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def bit_name(base, index):
    return "%s [%d]" % (base, index) if base.startswith("\\") else "%s[%d]" % (base, index)


def bus_of(name):
    return re.sub(r"\s?\[\d+\]$", "", name)


def width_text(width):
    return "[%d:%d] " % width if width else ""


def verilog_name(name):
    if name.startswith("\\") and not re.search(r" \[\d+\]$", name):
        return name + " "
    return name


def database_name(name):
    """The name that the layout database gives a net or an instance."""
    if name.startswith("\\"):
        text = name[1:]
        bit = re.match(r"^(.*) \[(\d+)\]$", text)
        if bit:
            return "%s[%s]" % (re.sub(r"([\[\]])", r"\\\1", bit.group(1)), bit.group(2))
        return re.sub(r"([\[\]/])", r"\\\1", text)
    return name


def new_name(name):
    """An eco_ name for a copied cell or net, as a Verilog identifier."""
    text = name[1:] if name.startswith("\\") else name
    text = PREFIX + text.lstrip("_") if text.startswith("_") else PREFIX + text
    return text if re.match(r"^[A-Za-z_][\w$]*$", text) else "\\" + text.replace(" ", "")


# signatures
# Each net gets a structural literal (2 * class + inversion, class 0 being the
# constant), hashed by the function of each gate over its input classes, and a
# simulation signature over random patterns shared by the leaves of both
# netlists. Buffers and delay cells pass their input's literal, and an
# inverter its complement, so every net of a buffer tree shares one.

class Classes:
    def __init__(self, patterns, seed):
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.seed = seed
        self.leaves = {}
        self.values = {}
        self.structures = {}
        self.count = 1

    def fresh(self):
        self.count += 1
        return 2 * (self.count - 1)

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.fresh()
            self.values[key] = self.pattern(key)
        return self.leaves[key]

    def pattern(self, key):
        """Random bits, uniform in the first quarter and biased towards 0 or 1 by
        1/4 to 1/32 in the rest, so that decoders of rare codes still toggle."""
        generator = random.Random("%d:%r" % (self.seed, key))
        segment = self.patterns // 8
        value = generator.getrandbits(segment * 2)
        for part in range(2, 8):
            depth = generator.randint(1, 4)
            bits = generator.getrandbits(segment)
            for _ in range(depth):
                if generator.random() < 0.5:
                    bits &= generator.getrandbits(segment)
                else:
                    bits |= generator.getrandbits(segment)
            value |= bits << (segment * part)
        return value

    def structure(self, key):
        if key not in self.structures:
            self.structures[key] = self.fresh()
        return self.structures[key]


def leaf_key(netlist, net):
    source = netlist.driver.get(net)
    if source is None:
        return ("undriven", netlist.path, net)
    if source[0] == "port":
        return ("port", net)
    return ("pin",) + source


def combinational_order(netlist):
    """Gates in topological order, each after the drivers of its inputs."""
    order = []
    state = {}
    for start in netlist.instances:
        if start in state or netlist.cell(start).kind not in COMBINATIONAL:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if state.get(name) == "done":
                stack.pop()
                continue
            instance = netlist.instances[name]
            cell = netlist.library[instance.master]
            waiting = []
            for pin in cell.inputs:
                source = netlist.driver.get(instance.pins.get(pin))
                if source is None or source[0] == "port":
                    continue
                if netlist.cell(source[0]).kind in COMBINATIONAL and state.get(source[0]) != "done":
                    if state.get(source[0]) == "open":
                        raise CheckError("%s: combinational loop through %s" % (netlist.path, source[0]))
                    waiting.append(source[0])
            if waiting and state.get(name) != "open":
                state[name] = "open"
                stack += waiting
                continue
            if waiting:
                raise CheckError("%s: combinational loop through %s" % (netlist.path, name))
            state[name] = "done"
            order.append(name)
            stack.pop()
    return order


def evaluate(netlist, order, classes):
    """({net: literal}, {net: signature}) of every net."""
    literals = {"1'b0": 0, "1'b1": 1}
    values = {"1'b0": 0, "1'b1": classes.mask}

    def known(net):
        if net not in literals:
            source = netlist.driver.get(net)
            cell = netlist.cell(source[0]) if source and source[0] != "port" else None
            if cell is not None and cell.kind == "tie":
                constant = int(cell.tables[source[1]])
                literals[net] = constant
                values[net] = classes.mask if constant else 0
            else:
                key = leaf_key(netlist, net)
                literals[net] = classes.leaf(key)
                values[net] = classes.values[key]
        return literals[net]

    for net in list(netlist.driver):
        source = netlist.driver[net]
        if source[0] == "port" or netlist.cell(source[0]).kind not in COMBINATIONAL:
            known(net)
    for name in order:
        instance = netlist.instances[name]
        cell = netlist.library[instance.master]
        inputs = [instance.pins.get(pin) for pin in cell.inputs]
        outputs = [(pin, instance.pins[pin]) for pin in cell.outputs if pin in instance.pins]
        if None in inputs:
            for pin, net in outputs:
                known(net)
            continue
        input_literals = [known(net) for net in inputs]
        input_values = [values[net] for net in inputs]
        for pin, net in outputs:
            if cell.kind in ("buffer", "delay"):
                literals[net] = input_literals[0]
                values[net] = input_values[0]
            elif cell.kind == "inverter":
                literals[net] = input_literals[0] ^ 1
                values[net] = ~input_values[0] & classes.mask
            else:
                literals[net] = function_literal(classes, cell.tables[pin], input_literals)
                values[net] = cell.evaluate[pin](classes.mask, *input_values)
    for net in netlist.loads:
        known(net)
    return literals, values


def function_literal(classes, table, inputs):
    """Literal of a gate output, hashed by its function of the input classes, so
    that pin orders, complements and inverted inputs meet."""
    variables = sorted({literal >> 1 for literal in inputs if literal > 1})
    place = {variable: position for position, variable in enumerate(variables)}
    size = 1 << len(variables)
    function = 0
    for k in range(size):
        index = 0
        for position, literal in enumerate(inputs):
            value = literal if literal < 2 else (k >> place[literal >> 1] & 1) ^ (literal & 1)
            index |= value << position
        function |= (table >> index & 1) << k
    inverted = function & 1
    if inverted:
        function ^= (1 << size) - 1
    if function == 0:
        return inverted
    for position, variable in enumerate(variables):
        if function == variable_table(position, size):
            return 2 * variable ^ inverted
    return classes.structure((tuple(variables), function)) ^ inverted


def support(netlist, net):
    """Leaves behind a net, through gates."""
    leaves = set()
    seen = set()
    work = [net]
    while work:
        current = work.pop()
        if current in seen:
            continue
        seen.add(current)
        source = netlist.driver.get(current)
        if source is not None and source[0] != "port":
            cell = netlist.cell(source[0])
            if cell.kind == "tie":
                continue
            if cell.kind in COMBINATIONAL:
                instance = netlist.instances[source[0]]
                work += [instance.pins[pin] for pin in cell.inputs if pin in instance.pins]
                continue
        leaves.add(leaf_key(netlist, current))
    return frozenset(leaves)


def net_keys(netlist, values, classes, minimum):
    """{net: (key, inversion)}: the signature, and for one that few patterns
    set or clear, the signature with the leaves behind the net."""
    keys = {}
    for net, value in values.items():
        inverted = value & 1
        if inverted:
            value ^= classes.mask
        ones = value.bit_count()
        if minimum <= ones <= classes.patterns - minimum:
            keys[net] = (("signature", value), inverted)
        else:
            keys[net] = (("rare", value, support(netlist, net)), inverted)
    return keys


def tainted_nets(netlist, order, known_leaves):
    """Nets that depend on a leaf that the routed netlist lacks."""
    tainted = set()
    for net, source in netlist.driver.items():
        if source[0] == "port" or netlist.cell(source[0]).kind not in COMBINATIONAL + ("tie",):
            if leaf_key(netlist, net) not in known_leaves:
                tainted.add(net)
    for name in order:
        instance = netlist.instances[name]
        cell = netlist.library[instance.master]
        if any(instance.pins.get(pin) in tainted or instance.pins.get(pin) is None for pin in cell.inputs):
            tainted.update(instance.pins[pin] for pin in cell.outputs if pin in instance.pins)
    for net in netlist.loads:
        if net not in netlist.driver:
            tainted.add(net)
    return tainted


class Design:
    """A netlist with its literals, signatures and keys."""

    def __init__(self, netlist, classes, minimum):
        self.netlist = netlist
        self.classes = classes
        self.minimum = minimum
        self.order = combinational_order(netlist)
        self.literals, self.values = evaluate(netlist, self.order, classes)
        self.keys = net_keys(netlist, self.values, classes, minimum)
        self.leaves = {leaf_key(netlist, net) for net, source in netlist.driver.items()
                       if source[0] == "port" or netlist.cell(source[0]).kind not in COMBINATIONAL + ("tie",)}
        self.by_key = collections.defaultdict(list)
        for net, key in self.keys.items():
            self.by_key[key].append(net)
        self.by_literal = collections.defaultdict(list)
        for net, literal in self.literals.items():
            self.by_literal[literal].append(net)

    def matched_keys(self, routed):
        """Keys of this netlist's nets as matched into routed: a net that depends
        on a leaf unknown there matches nothing."""
        tainted = tainted_nets(self.netlist, self.order, routed.leaves)
        return {net: (("new", net), 0) if net in tainted else key for net, key in self.keys.items()}


# decision diagrams
# Signatures can agree on every pattern while a rare condition, such as one
# slot of a sequence, tells the nets apart, so a match that rests on them is
# proved here before the edits use it. A proof that outgrows the node limit
# counts as failed, and the logic is copied instead.

class Unproved(Exception):
    pass


class Diagrams:
    def __init__(self, limit):
        self.limit = limit
        self.nodes = [(LAST_LEVEL, 0, 0), (LAST_LEVEL, 1, 1)]
        self.unique = {}
        self.levels = {}
        self.computed = {}

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        if key not in self.unique:
            if len(self.nodes) >= self.limit:
                raise Unproved()
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def variable(self, key):
        if key not in self.levels:
            self.levels[key] = len(self.levels)
        return self.node(self.levels[key], 0, 1)

    def ite(self, f, g, h):
        if f < 2:
            return g if f else h
        if g == h or g == 1 and h == 0:
            return g if g == h else f
        key = (f, g, h)
        if key not in self.computed:
            top = min(self.nodes[f][0], self.nodes[g][0], self.nodes[h][0])
            low = [self.nodes[x][1] if self.nodes[x][0] == top else x for x in (f, g, h)]
            high = [self.nodes[x][2] if self.nodes[x][0] == top else x for x in (f, g, h)]
            self.computed[key] = self.node(top, self.ite(*low), self.ite(*high))
        return self.computed[key]

    def table(self, table, inputs):
        """The function of a truth table over the inputs' diagrams."""
        count = len(inputs)
        full = (1 << (1 << count)) - 1
        if table == 0 or table == full:
            return 1 if table else 0
        half = 1 << (count - 1)
        low = table & ((1 << half) - 1)
        high = table >> half
        return self.ite(inputs[-1], self.table(high, inputs[:-1]), self.table(low, inputs[:-1]))

    def net(self, netlist, net, known):
        """The diagram of a net over the leaves; known holds those found, and
        may hold substitutes."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in known:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            cell = netlist.cell(source[0]) if source and source[0] != "port" else None
            if current in ("1'b0", "1'b1"):
                known[current] = int(current[-1])
            elif cell is not None and cell.kind == "tie":
                known[current] = int(cell.tables[source[1]])
            elif cell is None or cell.kind not in COMBINATIONAL:
                known[current] = self.variable(leaf_key(netlist, current))
            else:
                instance = netlist.instances[source[0]]
                inputs = [instance.pins.get(pin) for pin in cell.inputs]
                if None in inputs:
                    known[current] = self.variable(leaf_key(netlist, current))
                    continue
                waiting = [other for other in inputs if other not in known]
                if waiting:
                    stack += waiting
                    continue
                values = [known[other] for other in inputs]
                if cell.kind in ("buffer", "delay"):
                    known[current] = values[0]
                elif cell.kind == "inverter":
                    known[current] = self.ite(values[0], 0, 1)
                else:
                    known[current] = self.table(cell.tables[source[1]], values)
            stack.pop()
        return known[net]


# registers and endpoints

def endpoint_pins(cell):
    if cell.kind == "flop":
        return [pin for pin in cell.inputs if pin not in cell.clock_pins and pin not in SCAN_PINS]
    if cell.kind == "clock_gate":
        return [cell.enable_pin]
    if cell.kind == "macro":
        return [pin for pin in cell.inputs if pin not in cell.clock_pins]
    return []


def endpoints(netlist, ignored=()):
    found = []
    for name in netlist.instances:
        found += [(name, pin) for pin in endpoint_pins(netlist.cell(name))]
    found += [("port", net) for net, direction in netlist.port_bits()
              if direction == "output" and bus_of(net) not in ignored]
    return found


def endpoint_net(netlist, name, pin):
    if name == "port":
        return pin if pin in netlist.port_nets else None
    instance = netlist.instances.get(name)
    return instance.pins.get(pin) if instance else None


def compare(new, routed, ignored):
    """(unchanged, changed, added) endpoints of new against routed."""
    keys = new.matched_keys(routed)
    unchanged, changed, added = [], [], []
    for name, pin in endpoints(new.netlist, ignored):
        if name != "port" and name not in routed.netlist.instances:
            added.append((name, pin))
            continue
        if name == "port" and pin not in routed.netlist.port_nets:
            raise CheckError("output port %s is not in the routed netlist" % pin)
        net = endpoint_net(new.netlist, name, pin)
        routed_net = endpoint_net(routed.netlist, name, pin)
        if net is None or routed_net is None:
            same = net == routed_net
        else:
            same = new.literals[net] == routed.literals[routed_net] or keys[net] == routed.keys[routed_net]
        (unchanged if same else changed).append((name, pin))
    return unchanged, changed, added


def clock_source(netlist, net):
    """The clock gate or port behind a clock net, through buffers and inverters."""
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            return source and source[1]
        cell = netlist.cell(source[0])
        if cell.kind not in TRANSPARENT:
            return source[0]
        net = netlist.instances[source[0]].pins.get(cell.inputs[0])
    return None


def clock_net(netlist, name):
    cell = netlist.cell(name)
    pins = sorted(cell.clock_pins & set(cell.inputs))
    return netlist.instances[name].pins.get(pins[0]) if pins else None


def check_registers(new, design):
    """(new flops, removed flops, clones of clock gates), once kinds, masters and
    clocks are found to agree."""
    routed = design.netlist
    errors = []
    new_flops = []
    for name, instance in new.instances.items():
        cell = new.cell(name)
        if cell.kind not in ("flop", "clock_gate", "macro"):
            continue
        if name not in routed.instances:
            if cell.kind == "flop":
                new_flops.append(name)
            else:
                errors.append("%s %s is new, and the layout stage adds none" % (cell.kind.replace("_", " "), name))
            continue
        routed_base = routed.cell(name).base
        if routed_base not in (cell.base, re.sub(r"_\d+$", "", scan_twin(instance.master) or "")):
            errors.append("%s is a %s in the new netlist and a %s in the routed one" % (
                name, instance.master, routed.instances[name].master))
    removed_flops = []
    gates = [name for name in new.instances if new.cell(name).kind == "clock_gate"]
    clones = {}
    for name in routed.instances:
        kind = routed.cell(name).kind
        if name in new.instances or kind not in ("flop", "clock_gate", "macro"):
            continue
        if kind == "flop":
            removed_flops.append(name)
        elif kind == "macro":
            errors.append("macro %s is not in the new netlist" % name)
        else:
            enable = design.literals.get(routed.instances[name].pins.get(routed.cell(name).enable_pin))
            originals = [gate for gate in gates if name.startswith(gate) and gate in routed.instances and enable ==
                         design.literals.get(routed.instances[gate].pins.get(routed.cell(gate).enable_pin))]
            if not originals:
                errors.append("clock gate %s of the routed netlist has no original in the new one" % name)
            else:
                clones[name] = max(originals, key=len)
    for name, instance in new.instances.items():
        if new.cell(name).kind not in ("flop", "macro") or name not in routed.instances:
            continue
        expected = clock_source(new, clock_net(new, name))
        found = clock_source(routed, clock_net(routed, name))
        if clones.get(found, found) != expected:
            errors.append("%s is clocked from %s in the new netlist and from %s in the routed one" % (
                name, expected, found))
    if errors:
        raise CheckError("; ".join(errors[:8]) + (" and %d more" % (len(errors) - 8) if len(errors) > 8 else ""))
    return new_flops, removed_flops, clones


# edits

class Eco:
    def __init__(self, new, routed, withdrawn, clones):
        self.new = new
        self.routed = routed
        self.model = routed.netlist
        self.library = self.model.library
        self.withdrawn = withdrawn
        self.keys = new.matched_keys(routed)
        self.clones = clones
        self.taken = set(self.model.instances) | self.model.nets()
        self.original = {}
        self.mapping = {}
        self.matches = {}
        self.copies = {}
        self.gates = set()
        self.added_cells = {}
        self.added_nets = set()
        self.removed = {}
        self.leaf_pins = {}
        self.lost_loads = set()
        self.flops = {}
        self.layout_pins = set()
        self.stale = set()
        self.forbidden = set()
        self.rekeyed = collections.defaultdict(list)
        self.substituted_keys = {}
        self.substitutions = []
        self.fanout = {}
        self.orphans = set()
        self.diagrams = Diagrams(DIAGRAM_NODES)
        self.new_diagrams = {}
        self.proofs = collections.Counter()
        self.clock_cells = clock_cells(self.model)
        self.excluded = excluded_nets(self.model, routed.order, self.clock_cells)
        self.depth = stage_depths(self.model, routed.order)

    def fresh(self, name):
        candidate = name
        number = 1
        while candidate in self.taken:
            number += 1
            candidate = re.sub(r"( ?\[\d+\])?$", lambda match: "_%d%s" % (number, match.group(0)), name, count=1)
        self.taken.add(candidate)
        return candidate

    def usable(self, match):
        """Standing nets of one structural class or signature that a new pin may take."""
        kind, value = match
        if kind == "literal":
            found = [net for net in self.routed.by_literal.get(value, []) if net not in self.stale]
        elif kind == "key":
            found = [net for net in self.routed.by_key.get(value, []) if net not in self.stale]
        else:
            found = self.rekeyed.get(value, [])
        nets = [net for net in found if net in self.model.driver and net not in self.excluded
                and net not in self.forbidden]
        return sorted(nets, key=lambda net: (self.depth.get(net, 0), net))

    def standing(self, net, proved=True):
        """(nets, match) of the routed netlist that carry a net of the new one:
        the same structure first, else the same signature unless that is rare,
        else a net that a substitution gave the same signature. A match by
        signature is proved first, unless proved is False."""
        match = ("literal", self.new.literals[net])
        nets = self.usable(match)
        if not nets and self.keys[net][0][0] == "signature":
            match = ("key", self.keys[net])
            nets = self.usable(match)
        if not nets and self.new.keys[net][0][0] == "signature":
            match = ("substituted", self.new.keys[net])
            nets = self.usable(match)
        if nets and match[0] != "literal" and proved:
            nets = [other for other in nets[:4] if self.proved(net, other)]
        return nets, match

    def proved(self, new_net, net, substitutes=None):
        """Whether a routed net, with any substitutes {net: new net}, equals a net
        of the new netlist."""
        try:
            expected = self.diagrams.net(self.new.netlist, new_net, self.new_diagrams)
            known = {root: self.diagrams.net(self.new.netlist, other, self.new_diagrams)
                     for root, other in (substitutes or {}).items()}
            equal = self.diagrams.net(self.model, net, known) == expected
            self.proofs["proved" if equal else "refuted"] += 1
        except Unproved:
            self.diagrams = Diagrams(DIAGRAM_NODES)
            self.new_diagrams = {}
            self.proofs["too_large"] += 1
            equal = False
        return equal

    def remember(self, name):
        if name not in self.original and name not in self.added_cells:
            self.original[name] = dict(self.model.instances[name].pins)

    def attach(self, name, pin, new_net, net=None):
        if net is None:
            net = self.realise(new_net)
        self.remember(name)
        old = self.model.instances[name].pins.get(pin)
        if old is not None and old != net:
            self.lost_loads.add(old)
        self.model.connect(name, pin, net)
        if new_net in self.matches and self.mapping.get(new_net) == net:
            self.leaf_pins[(name, pin)] = self.matches[new_net]

    def realise(self, net):
        """The edited net that carries a net of the new netlist, copying what is missing."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapping and self.mapping[current] not in self.forbidden:
                stack.pop()
                continue
            standing, match = self.standing(current)
            if standing:
                self.mapping[current] = standing[0]
                self.matches[current] = match
                stack.pop()
                continue
            source = self.new.netlist.driver.get(current)
            if source is None:
                raise CheckError("net %s of the new netlist has no driver" % current)
            if source[0] == "port":
                raise CheckError("input port %s has no usable net in the routed netlist" % current)
            instance = self.new.netlist.instances[source[0]]
            cell = self.library[instance.master]
            if cell.kind not in COMBINATIONAL + ("tie",):
                self.mapping[current] = self.register_output(source[0], source[1], current)
                stack.pop()
                continue
            inputs = [instance.pins.get(pin) for pin in cell.inputs]
            if None in inputs:
                raise CheckError("%s of the new netlist has an open input" % source[0])
            waiting = [other for other in inputs if other not in self.mapping or self.mapping[other] in self.forbidden]
            if waiting:
                stack += waiting
                continue
            stack.pop()
            if cell.kind in ("buffer", "delay"):
                self.mapping[current] = self.mapping[inputs[0]]
                if inputs[0] in self.matches:
                    self.matches[current] = self.matches[inputs[0]]
            else:
                self.copy(instance, cell)
        return self.mapping[net]

    def register_output(self, name, pin, new_net):
        if name not in self.model.instances:
            raise CheckError("%s of the new netlist is not in the routed netlist" % name)
        net = self.model.instances[name].pins.get(pin)
        if net is None:
            net = self.fresh(new_name(new_net))
            self.added_nets.add(net)
            self.remember(name)
            self.model.connect(name, pin, net)
        return net

    def copy(self, instance, cell):
        if instance.master in self.withdrawn:
            raise CheckError("%s of the new netlist is a withdrawn %s" % (instance.name, instance.master))
        name = self.fresh(new_name(instance.name))
        self.model.add(name, instance.master)
        self.added_cells[name] = instance.name
        self.copies[instance.name] = name
        self.gates.add(name)
        for pin in cell.inputs:
            self.attach(name, pin, instance.pins[pin])
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None or net in self.mapping and self.mapping[net] not in self.forbidden:
                continue
            edited = self.fresh(new_name(net))
            self.added_nets.add(edited)
            self.model.connect(name, pin, edited)
            self.mapping[net] = edited

    def add_flops(self, names, plain=False):
        for name in names:
            instance = self.new.netlist.instances[name]
            master = instance.master if plain else scan_twin(instance.master)
            if master is None or master not in self.library:
                raise CheckError("%s of the new netlist is a %s, which has no scan twin" % (name, instance.master))
            if master in self.withdrawn or instance.master in self.withdrawn:
                raise CheckError("new flop %s would be a withdrawn %s" % (name, master))
            if name in self.taken:
                raise CheckError("new flop %s takes a name of the routed netlist" % name)
            self.taken.add(name)
            self.model.add(name, master)
            self.added_cells[name] = name
            for pin in self.library[instance.master].outputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                edited = self.fresh(net if net not in self.taken else new_name(net))
                self.added_nets.add(edited)
                self.model.connect(name, pin, edited)
                self.mapping[net] = edited

    def connect_flops(self, names, siblings, plain=False):
        for name in names:
            instance = self.new.netlist.instances[name]
            for pin in endpoint_pins(self.library[instance.master]):
                if instance.pins.get(pin):
                    self.attach(name, pin, instance.pins[pin])
            self.flops[name] = siblings[name]
            first = self.model.instances[siblings[name][0]].pins
            for pin in ("CLK",) + (() if plain else SCAN_PINS):
                if first.get(pin) is None:
                    raise CheckError("sibling %s of %s has no %s" % (siblings[name][0], name, pin))
                self.model.connect(name, pin, first[pin])
                self.layout_pins.add((name, pin))

    def changed_pins(self, changed):
        pins = set(changed)
        for name, pin in changed:
            pins.update((clone, pin) for clone, gate in self.clones.items() if gate == name)
        return pins

    def forward(self, net):
        """(gates, pins): the gates behind a net, and the other cell pins that it reaches."""
        if net in self.fanout:
            return self.fanout[net]
        gates = set()
        reached = set()
        work = [net]
        seen = set()
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.model.port_nets:
                reached.add(("port", current))
            for name, pin in self.model.loads.get(current, ()):
                cell = self.model.cell(name) if name != "port" else None
                if cell is None or cell.kind not in COMBINATIONAL:
                    if cell is not None and cell.kind != "diode":
                        reached.add((name, pin))
                elif name not in gates:
                    gates.add(name)
                    instance = self.model.instances[name]
                    work += [instance.pins[output] for output in cell.outputs if output in instance.pins]
        self.fanout[net] = (gates, reached)
        return self.fanout[net]

    def fanin_gates(self, nets):
        gates = set()
        work = list(nets)
        while work:
            source = self.model.driver.get(work.pop())
            if source is None or source[0] == "port" or source[0] in gates:
                continue
            if self.model.cell(source[0]).kind in COMBINATIONAL:
                gates.add(source[0])
                work += list(self.model.instances[source[0]].pins.values())
        return gates

    def unmatched_nets(self, changed):
        """Gate outputs of the new netlist behind the changed endpoints that no
        routed net carries."""
        unmatched = set()
        work = [endpoint_net(self.new.netlist, name, pin) for name, pin in changed]
        while work:
            net = work.pop()
            source = self.new.netlist.driver.get(net)
            if net is None or net in unmatched or source is None or source[0] == "port":
                continue
            cell = self.new.netlist.cell(source[0])
            if cell.kind not in COMBINATIONAL or self.standing(net, proved=False)[0]:
                continue
            unmatched.add(net)
            work += [self.new.netlist.instances[source[0]].pins.get(pin) for pin in cell.inputs]
        return {net for net in unmatched if self.new.netlist.cell(self.new.netlist.driver[net][0]).kind not in
                ("buffer", "delay")}

    def substitute(self, changed, share):
        """Finds routed nets whose replacement by a net of the new netlist brings
        changed endpoints to their new signatures, so that only the new net's
        cone is copied. Copying every changed endpoint's cone would repeat the
        logic that the change passes through, such as a multiplexer behind a
        changed select. Returns the endpoints so fixed."""
        values = self.routed.values
        pins = self.changed_pins(changed)
        targets = {}
        for name, pin in sorted(pins):
            net = endpoint_net(self.model, name, pin)
            new_net = endpoint_net(self.new.netlist, self.clones.get(name, name), pin)
            if net is not None and new_net is not None and name != "port":
                targets[(name, pin)] = (net, self.new.values[new_net])
        region = self.fanin_gates(net for net, _ in targets.values())
        roots = []
        for name in sorted(region):
            cell = self.model.cell(name)
            if cell.kind not in TRANSPARENT:
                nets = [self.model.instances[name].pins.get(pin) for pin in cell.outputs]
                roots += [(net, values[net]) for net in nets if net is not None and net not in self.excluded
                          and net not in self.model.port_nets]

        # candidates: the routed nets nearest to each unmatched net, where every
        # cell pin that the routed net reaches is a changed endpoint
        candidates = []
        limit = self.routed.classes.patterns * share
        for net in sorted(self.unmatched_nets(changed)):
            value = self.new.values[net]
            distances = [((value ^ other).bit_count(), root) for root, other in roots]
            nearest = min(distances)[0] if distances else 0
            if 0 < nearest <= limit:
                candidates += [(root, net) for distance, root in distances
                               if distance == nearest and self.forward(root)[1] <= pins]

        # greedy: each accepted substitution brings the endpoints nearer their targets
        order = {name: index for index, name in enumerate(self.routed.order)}
        current = {}
        accepted = {}
        for _ in range(4):
            scored = sorted(((self.gain(root, net, region, order, current, targets)[0], root, net)
                             for root, net in candidates if root not in accepted), reverse=True)
            progress = False
            for gain, root, net in scored:
                if gain > 0 and root not in accepted:
                    gain, overrides = self.gain(root, net, region, order, current, targets)
                    if gain > 0:
                        current.update(overrides)
                        accepted[root] = net
                        progress = True
            if not progress:
                break

        # An endpoint counts as fixed only where the patterns saw it differ, the
        # substitutions brought it to its target and the diagrams prove it with
        # the substitutes in place, since the patterns cannot tell a change that
        # they never exercise. Only substitutions behind a fixed endpoint stay.
        visible = {endpoint for endpoint, (net, target) in targets.items() if values[net] != target}
        refused = set()
        while True:
            fixed = {endpoint for endpoint in visible - refused
                     if current.get(targets[endpoint][0]) == targets[endpoint][1]}
            kept = {root: net for root, net in accepted.items() if self.forward(root)[1] & fixed}
            if kept != accepted:
                accepted = kept
                current = {}
                for root, net in accepted.items():
                    current.update(self.gain(root, net, region, order, current, targets)[1])
                continue
            failed = {endpoint for endpoint in fixed if not self.proved(
                endpoint_net(self.new.netlist, self.clones.get(endpoint[0], endpoint[0]), endpoint[1]),
                targets[endpoint][0], accepted)}
            if not failed:
                break
            refused |= failed

        mask = self.routed.classes.mask
        for root in accepted:
            gates, _ = self.forward(root)
            self.stale.add(root)
            self.stale.update(net for gate in gates for pin, net in self.model.instances[gate].pins.items()
                              if self.model.cell(gate).directions[pin] == "output")
        for net, value in current.items():
            inverted = value & 1
            base = value ^ mask if inverted else value
            if self.routed.minimum <= base.bit_count() <= self.routed.classes.patterns - self.routed.minimum:
                self.substituted_keys[net] = (("signature", base), inverted)
                if net not in accepted:
                    self.rekeyed[self.substituted_keys[net]].append(net)
        self.substitutions = sorted(accepted.items())
        return fixed

    def gain(self, root, net, region, order, current, targets):
        """(gain, values): the patterns by which the endpoints come nearer their
        targets when root takes the value of a net of the new netlist."""
        mask = self.routed.classes.mask
        values = {root: self.new.values[net]}

        def value(other):
            return values.get(other, current.get(other, self.routed.values[other]))

        gates, _ = self.forward(root)
        for name in sorted(gates & region, key=order.get):
            instance = self.model.instances[name]
            cell = self.model.cell(name)
            inputs = [value(instance.pins[pin]) for pin in cell.inputs]
            for pin in cell.outputs:
                if pin not in instance.pins:
                    continue
                if cell.kind in ("buffer", "delay"):
                    values[instance.pins[pin]] = inputs[0]
                elif cell.kind == "inverter":
                    values[instance.pins[pin]] = ~inputs[0] & mask
                else:
                    values[instance.pins[pin]] = cell.evaluate[pin](mask, *inputs)
        gain = 0
        for endpoint_net_name, target in targets.values():
            if endpoint_net_name in values:
                before = current.get(endpoint_net_name, self.routed.values[endpoint_net_name])
                gain += (before ^ target).bit_count() - (values[endpoint_net_name] ^ target).bit_count()
        return gain, values

    def apply_substitutions(self):
        """Each substitute is built from nets that do not depend on the net it
        replaces in the edited netlist so far, so that no loop forms."""
        for root, net in self.substitutions:
            self.fanout.clear()
            gates, _ = self.forward(root)
            self.forbidden = {root} | {other for gate in gates for pin, other in self.model.instances[gate].pins.items()
                                       if self.model.cell(gate).directions[pin] == "output"}
            edited = self.realise(net)
            self.forbidden = set()
            if root in self.substituted_keys:
                self.rekeyed[self.substituted_keys[root]].append(edited)
            for name, pin in sorted(self.model.loads.get(root, ())):
                self.remember(name)
                self.model.connect(name, pin, edited)
            self.lost_loads.add(root)
        self.fanout.clear()

    def reconnect(self, name, pin):
        new_net = endpoint_net(self.new.netlist, name, pin)
        if name == "port":
            targets = [self.port_driver(pin)]
        else:
            targets = [(name, pin)] + [(clone, pin) for clone, gate in sorted(self.clones.items()) if gate == name]
        for target, target_pin in targets:
            if new_net is None:
                self.remember(target)
                old = self.model.detach(self.model.instances[target], target_pin)
                if old is not None:
                    self.lost_loads.add(old)
                continue
            start, entry, inverted = self.private_chain(target, target_pin)
            edited = self.realise_inverted(new_net) if inverted else self.realise(new_net)
            source = self.model.driver.get(edited)
            # A new cone that reads the net at the head of the endpoint's
            # private chain takes the chain's first stage, and one that reads a
            # net further along leaves the chain as it stands and feeds the
            # endpoint itself, or the chain would feed itself.
            start_now, entry_now, _ = self.private_chain(target, target_pin)
            if start is not None and start_now == start and edited in self.added_nets and source[0] in self.gates:
                self.redrive(start, edited)
            elif entry_now != entry:
                self.attach(target, target_pin, new_net, self.realise(new_net))
            else:
                self.attach(entry[0], entry[1], new_net, edited)

    def private_chain(self, name, pin):
        """(net, pin, inverted) where the buffers, delay cells and inverters that
        drive a pin alone begin: the net that a gate drives into them alone (or
        None), the input pin of the first stage, and whether the stages invert."""
        entry = (name, pin)
        net = self.model.instances[name].pins.get(pin)
        inverted = False
        while net is not None and self.private(net):
            source = self.model.driver.get(net)
            if source is None or source[0] == "port" or source[0] in self.clock_cells:
                break
            cell = self.model.cell(source[0])
            if cell.kind == "gate":
                return net, entry, inverted
            if cell.kind not in TRANSPARENT:
                break
            entry = (source[0], cell.inputs[0])
            inverted ^= cell.kind == "inverter"
            net = self.model.instances[source[0]].pins.get(cell.inputs[0])
        return None, entry, inverted

    def private(self, net):
        loads = [load for load in self.model.loads.get(net, ()) if load[0] == "port" or self.model.cell(load[0]).kind != "diode"]
        return len(loads) == 1 and loads[0][0] != "port" and net not in self.model.port_nets

    def realise_inverted(self, net):
        """An edited net that carries the complement of a net of the new netlist."""
        source = self.new.netlist.driver.get(net)
        if source is not None and source[0] != "port" and self.new.netlist.cell(source[0]).kind == "inverter":
            instance = self.new.netlist.instances[source[0]]
            return self.realise(instance.pins[self.new.netlist.cell(source[0]).inputs[0]])
        complement = self.usable(("literal", self.new.literals[net] ^ 1))
        if complement:
            return complement[0]
        if INVERTER in self.withdrawn or INVERTER not in self.library:
            raise CheckError("%s, which the complement of %s needs, is withdrawn or unknown" % (INVERTER, net))
        edited = self.realise(net)
        name = self.fresh(new_name(net) + "_inverter")
        output = self.fresh(new_name(net) + "_inverted")
        self.model.add(name, INVERTER)
        self.added_cells[name] = net
        self.gates.add(name)
        self.model.connect(name, "A", edited)
        self.model.connect(name, "Y", output)
        self.added_nets.add(output)
        return output

    def redrive(self, net, edited):
        """Moves the driver and loads of a new net onto a standing one, whose old
        driver then goes."""
        old = self.model.driver[net]
        self.remember(old[0])
        self.model.detach(self.model.instances[old[0]], old[1])
        self.orphans.add(old[0])
        driver = self.model.driver[edited]
        for name, pin in sorted(self.model.loads.get(edited, ())):
            self.remember(name)
            self.model.connect(name, pin, net)
        self.model.connect(driver[0], driver[1], net)
        self.added_nets.discard(edited)
        for new_net, mapped in self.mapping.items():
            if mapped == edited:
                self.mapping[new_net] = net

    def port_driver(self, port):
        source = self.model.driver.get(port)
        if source is None or source[0] == "port" or self.model.cell(source[0]).kind not in ("buffer", "delay"):
            raise CheckError("output port %s changed and is not driven by a buffer" % port)
        return source[0], self.model.cell(source[0]).inputs[0]

    def remove_flops(self, names):
        for name in names:
            instance = self.model.instances[name]
            scan_in = instance.pins.get("SCD")
            for pin in self.library[instance.master].outputs:
                for load, load_pin in sorted(self.model.loads.get(instance.pins.get(pin), ())):
                    if load_pin == "SCD" and scan_in is not None:
                        self.remember(load)
                        self.model.connect(load, load_pin, scan_in)
            self.lost_loads.update(net for pin, net in instance.pins.items()
                                   if self.library[instance.master].directions[pin] == "input")
            self.removed[name] = instance.master
            self.model.remove(name)

    def live(self, net):
        if net in self.model.port_nets:
            return True
        return any(load == "port" or self.model.cell(load).kind != "diode" for load, _ in self.model.loads.get(net, ()))

    def sweep(self):
        work = [source[0] for source in (self.model.driver.get(net) for net in sorted(self.lost_loads))
                if source is not None and source[0] != "port"] + sorted(self.orphans)
        while work:
            name = work.pop()
            if name not in self.model.instances or name in self.added_cells:
                continue
            cell = self.model.cell(name)
            if cell.kind not in COMBINATIONAL + ("tie",) or name in self.clock_cells:
                continue
            instance = self.model.instances[name]
            outputs = [instance.pins[pin] for pin in cell.outputs if pin in instance.pins]
            if any(self.live(output) for output in outputs):
                continue
            for output in outputs:
                for load, _ in sorted(self.model.loads.get(output, ())):
                    self.removed[load] = self.model.instances[load].master
                    self.model.remove(load)
            inputs = [net for pin, net in instance.pins.items() if cell.directions[pin] == "input"]
            self.removed[name] = instance.master
            self.model.remove(name)
            for net in sorted(inputs):
                source = self.model.driver.get(net)
                if source is not None and source[0] != "port":
                    work.append(source[0])

    def finish(self):
        for net in sorted(self.added_nets):
            source = self.model.driver.get(net)
            if not self.model.loads.get(net) and source and source[0] in self.gates:
                self.model.detach(self.model.instances[source[0]], source[1])
                self.added_nets.discard(net)
        self.near = {}
        for (name, pin), match in sorted(self.leaf_pins.items()):
            if name not in self.model.instances:
                continue
            net = self.model.instances[name].pins.get(pin)
            root = self.buffer_root(net)
            nets = [net] + [other for other in self.usable(match) if other != net and self.buffer_root(other) == root]
            if len(nets) > 1:
                self.near[(name, pin)] = nets

    def buffer_root(self, net):
        """The net that a chain of plain buffers copies, which every net of its
        buffer tree shares; nets of one signature may still differ."""
        while True:
            source = self.model.driver.get(net)
            if source is None or source[0] == "port":
                return net
            instance = self.model.instances[source[0]]
            cell = self.model.library[instance.master]
            if cell.kind != "buffer":
                return net
            net = instance.pins[cell.inputs[0]]

    def commands(self):
        """Edits in the layout database's names: nets, cells, connections, removals, new flops."""
        name = database_name
        lines = [["eco_net", name(net)] for net in sorted(self.added_nets)]
        lines += [["eco_cell", name(cell), self.model.instances[cell].master] for cell in self.added_cells]
        for cell in list(self.added_cells) + sorted(set(self.original) - set(self.added_cells)):
            if cell not in self.model.instances:
                continue
            before = self.original.get(cell, {})
            after = self.model.instances[cell].pins
            for pin in sorted(set(before) | set(after)):
                if (cell, pin) in self.layout_pins or before.get(pin) == after.get(pin):
                    continue
                if after.get(pin) is None:
                    lines.append(["eco_disconnect", name(cell), pin])
                elif (cell, pin) in self.near:
                    lines.append(["eco_near", name(cell), pin, [name(net) for net in self.near[(cell, pin)]]])
                else:
                    lines.append(["eco_connect", name(cell), pin, name(after[pin])])
        lines += [["eco_remove", name(cell)] for cell in sorted(self.removed)]
        lines += [["eco_flop", name(cell), [name(sibling) for sibling in self.flops[cell]]]
                  for cell in sorted(self.flops)]
        return lines


def clock_cells(netlist):
    """Buffers, inverters and clock gates between the clock ports and the clock pins."""
    found = set()
    work = []
    for name, instance in netlist.instances.items():
        cell = netlist.cell(name)
        if cell.kind in ("flop", "clock_gate", "macro"):
            work += [instance.pins[pin] for pin in cell.clock_pins if pin in instance.pins]
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            continue
        cell = netlist.cell(source[0])
        if cell.kind in TRANSPARENT or cell.kind == "clock_gate":
            found.add(source[0])
            pins = cell.inputs if cell.kind in TRANSPARENT else sorted(cell.clock_pins)
            work += [netlist.instances[source[0]].pins[pin] for pin in pins if pin in netlist.instances[source[0]].pins]
    return found


def excluded_nets(netlist, order, clock_tree):
    """Nets that a new pin may not take: the clock tree's, those behind a delay
    cell, output port nets, and nets that only feed macro pins (the SRAM
    address drivers)."""
    excluded = set()
    for name in clock_tree:
        excluded.update(netlist.instances[name].pins.values())
    for name in order:
        instance = netlist.instances[name]
        cell = netlist.library[instance.master]
        if cell.kind not in TRANSPARENT:
            continue
        source = instance.pins.get(cell.inputs[0])
        output = instance.pins.get(cell.outputs[0])
        if output and (cell.kind == "delay" or source in excluded and source not in netlist.port_nets):
            excluded.add(output)
    excluded.update(net for net in netlist.port_nets if net not in netlist.driver or netlist.driver[net][0] != "port")
    known = {}
    excluded.update(net for net in netlist.nets() if feeds_macros_only(netlist, net, known))
    return excluded


def feeds_macros_only(netlist, net, known):
    if net not in known:
        known[net] = False
        loads = netlist.loads.get(net, ())
        only = bool(loads) and net not in netlist.port_nets
        for name, pin in loads:
            if not only:
                break
            cell = netlist.cell(name) if name != "port" else None
            if cell is None or cell.kind not in TRANSPARENT + ("macro",):
                only = False
            elif cell.kind != "macro":
                output = netlist.instances[name].pins.get(cell.outputs[0])
                only = output is not None and feeds_macros_only(netlist, output, known)
        known[net] = only
    return known[net]


def stage_depths(netlist, order):
    depth = {}
    for name in order:
        instance = netlist.instances[name]
        cell = netlist.library[instance.master]
        for pin in cell.outputs:
            if pin in instance.pins:
                source = instance.pins.get(cell.inputs[0]) if cell.kind in TRANSPARENT else None
                depth[instance.pins[pin]] = depth.get(source, 0) + 1 if source else 0
    return depth


def sibling_flops(new, routed, names, plain=False):
    """Standing scan flops (any standing flops if plain) that share each new
    flop's clock net in the new netlist, or its clock gate where none shares
    the net."""
    by_net = collections.defaultdict(list)
    by_source = collections.defaultdict(list)
    for name in new.instances:
        if new.cell(name).kind == "flop" and name in routed.instances and (plain or "SCE" in routed.cell(name).directions):
            net = clock_net(new, name)
            by_net[net].append(name)
            by_source[clock_source(new, net)].append(name)
    siblings = {}
    for name in names:
        net = clock_net(new, name)
        found = by_net.get(net) or by_source.get(clock_source(new, net))
        if not found:
            raise CheckError("new flop %s has no standing %sflop on its clock %s" % (name, "" if plain else "scan ", net))
        siblings[name] = sorted(found)
    return siblings


# outputs and checks

def tcl_word(word):
    if isinstance(word, list):
        return "{%s}" % " ".join(tcl_word(item) for item in word)
    if re.search(r"[{}\s]", word):
        raise CheckError("the name '%s' cannot be written as a Tcl word" % word)
    return word if re.match(r"^[\w.:-]+$", word) else "{%s}" % word


def write_edits(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(" ".join(tcl_word(word) for word in line) + "\n")


def match_counts(new, routed, keys):
    counts = collections.Counter()
    for name, instance in new.netlist.instances.items():
        cell = new.netlist.cell(name)
        if cell.kind in ("flop", "clock_gate", "macro"):
            counts["%s_matched" % cell.kind if name in routed.netlist.instances else "%s_new" % cell.kind] += 1
            continue
        if cell.kind in ("buffer", "delay"):
            counts["buffers_transparent"] += 1
            continue
        outputs = [net for pin, net in instance.pins.items()
                   if cell.directions[pin] == "output" and new.netlist.loads.get(net)]
        group = "inverters" if cell.kind == "inverter" else "ties" if cell.kind == "tie" else "gates"
        if all(new.literals[net] in routed.by_literal for net in outputs):
            counts[group + "_by_structure"] += 1
        elif all(keys[net] in routed.by_key for net in outputs):
            counts[group + "_by_signature"] += 1
        else:
            counts[group + "_unmatched"] += 1
    ports = [net for net, _ in new.netlist.port_bits()]
    counts["ports_matched"] = sum(1 for net in ports if net in routed.netlist.port_nets)
    counts["ports_new"] = len(ports) - counts["ports_matched"]
    return dict(sorted(counts.items()))


def cone_of(new, eco, net):
    """Copied gates of the new netlist behind one endpoint net."""
    found = []
    seen = set()
    work = [net]
    while work:
        current = work.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        source = new.netlist.driver.get(current)
        if source is None or source[0] == "port":
            continue
        cell = new.netlist.cell(source[0])
        if source[0] in eco.copies:
            found.append(eco.copies[source[0]])
        elif cell.kind not in TRANSPARENT:
            continue
        instance = new.netlist.instances[source[0]]
        work += [instance.pins.get(pin) for pin in cell.inputs]
    return sorted(found)


def prove_endpoints(new, edited, pins, clones):
    """(proved, unproved, different) endpoints of the edited netlist against the new one."""
    proved, unproved, different = [], [], []
    diagrams = Diagrams(DIAGRAM_NODES)
    known_new, known_edited = {}, {}
    for name, pin in pins:
        try:
            expected = diagrams.net(new, endpoint_net(new, clones.get(name, name), pin), known_new)
            found = diagrams.net(edited, endpoint_net(edited, name, pin), known_edited)
            (proved if expected == found else different).append((name, pin))
        except Unproved:
            unproved.append((name, pin))
            diagrams = Diagrams(DIAGRAM_NODES)
            known_new, known_edited = {}, {}
    return proved, unproved, different


def verify(path, library, eco, new, classes, minimum, undriven_before, ignored, touched):
    """(problems, endpoints proved, endpoints left to the signatures) of the edited netlist."""
    problems = []
    edited = Netlist(path, library)
    for name in eco.added_cells:
        instance = edited.instances.get(name)
        if instance is None:
            problems.append("new cell %s is not in the edited netlist" % name)
            continue
        problems += ["%s/%s is not connected" % (name, pin) for pin in edited.cell(name).inputs
                     if pin not in instance.pins]
    for new_net, net in sorted(eco.mapping.items()):
        if net not in edited.driver:
            problems.append("%s (net %s of the new netlist) has no driver" % (net, new_net))
    undriven = {net for net, loads in edited.loads.items() if loads and net not in edited.driver}
    problems += ["net %s has loads and no driver" % net for net in sorted(undriven - undriven_before)]
    design = Design(edited, classes, minimum)
    _, changed, added = compare(new, design, ignored)
    problems += ["endpoint %s/%s still differs" % endpoint for endpoint in changed]
    problems += ["endpoint %s/%s is missing" % endpoint for endpoint in added]
    flops_added, flops_removed, _ = check_registers(new.netlist, design)
    problems += ["flop %s is missing" % name for name in flops_added]
    problems += ["flop %s is left over" % name for name in flops_removed]
    proved, unproved, different = prove_endpoints(new.netlist, edited, touched, eco.clones)
    problems += ["endpoint %s/%s differs from the new netlist's" % endpoint for endpoint in different]
    return problems, proved, unproved


def run(args):
    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    edits_path = os.path.join(args.out, "edits.tcl")
    if os.path.exists(edits_path):
        os.remove(edits_path)
    library = read_liberty([args.liberty] + args.macro_liberty)
    withdrawn = read_withdrawn(args.withdrawn)
    routed_netlist = Netlist(args.routed, library)
    metal = metal_only(args, library, routed_netlist)
    new_netlist = Netlist(args.new, library)
    released_netlist = Netlist(args.released, library) if args.released else None

    banned = sorted({instance.master for instance in new_netlist.instances.values() if instance.master in withdrawn})
    if banned:
        raise CheckError("the new netlist holds withdrawn cells: %s" % ", ".join(banned))

    ignored = set(args.ignore_port)
    for port in ignored:
        if port not in new_netlist.ports or port not in routed_netlist.ports:
            raise InputError("--ignore-port %s is no port of both netlists" % port)
    classes = Classes(args.patterns, args.seed)
    minimum = max(4, args.patterns // 256)
    routed = Design(routed_netlist, classes, minimum)
    new = Design(new_netlist, classes, minimum)
    undriven_before = {net for net, loads in routed_netlist.loads.items() if loads and net not in routed_netlist.driver}
    baseline = None
    if released_netlist is not None:
        released = Design(released_netlist, classes, minimum)
        _, differing, _ = compare(released, routed, ignored)
        baseline = {"endpoints": len(endpoints(released_netlist, ignored)), "changed": len(differing)}
        if differing:
            raise CheckError("the released netlist differs from the routed one at %d endpoints (%s), so the "
                             "matching does not follow the layout's changes" % (
                                 len(differing), ", ".join("%s/%s" % endpoint for endpoint in differing[:4])))

    new_flops, removed_flops, clones = check_registers(new_netlist, routed)
    unchanged, changed, added = compare(new, routed, ignored)
    keys = new.matched_keys(routed)
    counts = match_counts(new, routed, keys)
    siblings = sibling_flops(new_netlist, routed_netlist, new_flops, args.plain_flops)

    eco = Eco(new, routed, withdrawn, clones)
    eco.add_flops(new_flops, args.plain_flops)
    fixed = eco.substitute(changed, args.substitution_share)
    eco.apply_substitutions()
    for name, pin in changed:
        if (name, pin) not in fixed:
            eco.reconnect(name, pin)
    eco.connect_flops(new_flops, siblings, args.plain_flops)
    eco.remove_flops(removed_flops)
    eco.sweep()
    eco.finish()
    lines = eco.commands()
    edited_path = os.path.join(args.out, "edited.v")
    routed_netlist.write(edited_path)

    cones = []
    for name, pin in changed + added:
        if (name, pin) in fixed:
            continue
        cones.append({"endpoint": "%s/%s" % (database_name(name), pin),
                      "gates": [database_name(gate) for gate in cone_of(new, eco, endpoint_net(new_netlist, name, pin))]})
    substitutions = [{"replaced": database_name(root), "by": database_name(eco.mapping[net]),
                      "gates": [database_name(gate) for gate in cone_of(new, eco, net)]}
                     for root, net in eco.substitutions]
    added_masters = collections.Counter(routed_netlist.instances[name].master for name in eco.added_cells)
    removed_masters = collections.Counter(eco.removed.values())
    by_register = collections.defaultdict(list)
    for name, pin in changed:
        by_register[database_name(name) if name != "port" else "port " + pin].append(pin)
    report = {
        "inputs": {"routed": args.routed, "new": args.new, "released": args.released},
        "patterns": args.patterns,
        "matching": counts,
        "released_against_routed": baseline,
        "endpoints": {"total": len(unchanged) + len(changed) + len(added), "unchanged": len(unchanged),
                      "changed": len(changed), "of_new_flops": len(added)},
        "changed_endpoints": dict(sorted(by_register.items())),
        "substitutions": substitutions,
        "endpoints_by_substitution": sorted("%s/%s" % (database_name(name), pin) for name, pin in fixed),
        "cones": cones,
        "cells_added": dict(sorted(added_masters.items())),
        "cells_added_total": sum(added_masters.values()),
        "cells_removed": dict(sorted((database_name(name), master) for name, master in eco.removed.items())),
        "cells_removed_by_master": dict(sorted(removed_masters.items())),
        "cells_removed_total": len(eco.removed),
        "new_flops": [{"name": database_name(name), "master": routed_netlist.instances[name].master,
                       "siblings": [database_name(sibling) for sibling in siblings[name]]} for name in new_flops],
        "removed_flops": [database_name(name) for name in removed_flops],
        "clock_gate_clones": len(clones),
        "match_proofs": dict(sorted(eco.proofs.items())),
        "leaf_pins": dict(sorted(collections.Counter(
            {"literal": "by_structure", "key": "by_signature", "substituted": "by_substituted_signature"}[match[0]]
            for match in eco.leaf_pins.values()).items())),
        "near_pins": len(eco.near),
        "edits": len(lines),
    }


    touched = sorted(eco.changed_pins(changed) | set(added))
    problems, proved, unproved = verify(edited_path, library, eco, new, classes, minimum, undriven_before, ignored,
                                        touched)
    report["endpoints_proved"] = len(proved)
    report["endpoints_unproved"] = ["%s/%s" % (database_name(name), pin) for name, pin in unproved]
    for master in added_masters:
        if master in withdrawn:
            problems.append("added cells include the withdrawn %s" % master)
    report["checks"] = problems or "passed"
    refusal = None
    if metal is not None and not problems:
        lines, refusal = metal.apply(eco, new, classes, minimum, ignored, touched, edited_path, report)
    report["seconds"] = round(time.time() - start, 1)
    with open(os.path.join(args.out, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")
    print("eco_netlist: %d of %d endpoints changed on %d registers, %d new flops, %d cells added, %d removed, %.0f s" % (
        len(changed), report["endpoints"]["total"], len(by_register), len(new_flops),
        report["cells_added_total"], report["cells_removed_total"], report["seconds"]))
    if problems:
        raise CheckError("the edited netlist fails %d checks: %s" % (len(problems), "; ".join(problems[:6])))
    if refusal:
        raise CheckError(refusal)
    write_edits(edits_path, lines)


def metal_only(args, library, routed_netlist):
    """The spares of the base layout, taken out of the routed netlist until the
    edits are mapped onto them, or None in the normal mode."""
    if not args.metal_only:
        if args.spares_def or args.lef or args.non_scan_flops:
            raise InputError("--spares-def, --lef and --non-scan-flops belong to --metal-only")
        return None
    if not args.spares_def:
        raise InputError("--metal-only needs --spares-def")
    sys.modules.setdefault("eco_netlist", sys.modules[__name__])
    import eco_spares
    return eco_spares.MetalOnly(args, library, routed_netlist)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--released", help="released synthesized netlist, to check the matching against the routed one")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="macro Liberty views")
    parser.add_argument("--withdrawn", required=True, help="withdrawn.txt of the cell list")
    parser.add_argument("--out", required=True, help="folder for edits.tcl, report.json and edited.v")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output port that the layout adds or rewires (scan outputs), not compared")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the signatures")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--substitution-share", type=float, default=0.125,
                        help="largest share of patterns in which a substituted net may differ from the one it replaces")
    parser.add_argument("--metal-only", action="store_true",
                        help="map every added gate and flop onto free spare cells of --spares-def, adding, removing "
                             "and moving no cell")
    parser.add_argument("--spares-def", help="placed and routed DEF of the base layout with its spare cells")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files with the sizes of the DEF's cells (metal-only)")
    parser.add_argument("--distance", type=float, default=120.0,
                        help="longest new connection in um, Manhattan between cell centres (metal-only)")
    parser.add_argument("--link-distance", type=float,
                        help="longest connection in um between two spares of the change, where sign-off judges its "
                             "slew and timing (metal-only; default --distance)")
    parser.add_argument("--order", choices=("known", "leaf", "constrained"), default="known",
                        help="which gate takes its spares next: the one with the most placed links; the same, with "
                             "the leaf of a new flop whose siblings stand close together counted as a link; or, with "
                             "that leaf, the one with the fewest free spares in reach among those (metal-only)")
    parser.add_argument("--anneal", type=int, default=0,
                        help="moves in which the gates and flops of the change trade spares to shorten the links "
                             "between them (metal-only)")
    parser.add_argument("--drive-length", type=float, default=0.0,
                        help="a net of the change with loads farther than this from its driver, in um, takes a "
                             "free spare buffer beside the driver (metal-only; 0 for none)")
    parser.add_argument("--leaf-table", help="clock leaves of the base layout with their drivers' places: a new "
                                             "flop then takes a spare within --leaf-reach of a leaf of its siblings "
                                             "(metal-only)")
    parser.add_argument("--leaf-reach", type=float, default=120.0, help="reach from a leaf's driver in um (metal-only)")
    parser.add_argument("--plain-flops", action="store_true",
                        help="the netlist that takes the change has no scan, as a synthesized one: new flops keep "
                             "their masters and take only the clock of a sibling")
    parser.add_argument("--non-scan-flops", action="store_true",
                        help="leave the reused spare flops out of the scan chains (metal-only)")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        run(args)
    except InputError as error:
        print("eco_netlist: %s" % error, file=sys.stderr)
        return 2
    except CheckError as error:
        print("eco_netlist: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
