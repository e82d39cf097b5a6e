#!/usr/bin/env python3
"""Scan, clock, reset and latch rules on a gate netlist of egret_cet, and the spare flip-flops' ties.

Exits 1 when a rule fails, and 2 when an input is missing or cannot be read.
"""

import argparse
import bisect
import collections
import fnmatch
import itertools
import os
import re
import sys
import time

from scan_shift import CHAINS, CHAIN_CLOCKS, TOKEN, Design, InputError, Netlist, read_liberty, read_text, \
    read_used_spares, stage_of

CLOCK_PORTS = ("core_clk", "in_clk")
RESET_PORTS = ("core_rst_n", "in_rst_n")
MODE_PORT = "scan_mode"
MACRO_CLOCK = "core_clk"
SHOWN = 5
DEPTH = 256
SPARE_REASON = ("unused spare whose clock and data are tied low and reset held inactive; a metal change gives it "
                "a clock leaf and a chain place when it is used")


# cell library

def read_groups(path, cells):
    """Adds what read_liberty leaves out: sequential groups, asynchronous pins, the
    clock-gate kind, clock pins, buses and supply pins."""
    for cell in cells.values():
        cell.update({"groups": set(), "asynchronous": {}, "gating": None, "clock_pins": set(),
                     "buses": {}, "supplies": set()})
    stack = []
    for line in read_text(path).splitlines():
        text = line.strip()
        header = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', text)
        opened = text.count("{")
        if header:
            stack.append((header.group(1), header.group(2).split(",")[0].strip().strip('"')))
            opened -= 1
        stack += [("", "")] * opened
        kinds = tuple(kind for kind, _ in stack)
        cell = cells.get(stack[1][1]) if len(stack) > 1 and kinds[1] == "cell" else None
        if cell is not None and header and len(stack) == 3:
            kind, name = stack[2]
            if kind in ("ff", "latch", "statetable"):
                cell["groups"].add(kind)
            elif kind == "pg_pin":
                cell["supplies"].add(name)
            elif kind == "bus":
                cell["buses"].setdefault(name, None)
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if cell is not None and attribute:
            key, value = attribute.group(1), attribute.group(2).strip()
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["gating"] = value
            elif len(stack) == 3 and kinds[2] in ("ff", "latch") and key in ("clear", "preset"):
                active_low = value.replace(" ", "").startswith("!")
                for pin in re.findall(r"[A-Za-z_]\w*", value):
                    cell["asynchronous"][pin] = active_low
            elif len(stack) == 3 and kinds[2] == "pin" and key == "clock" and value == "true":
                cell["clock_pins"].add(stack[2][1])
            elif len(stack) == 3 and kinds[2] == "bus" and key == "direction":
                cell["buses"][stack[2][1]] = value
        for _ in range(text.count("}")):
            if stack:
                stack.pop()
    return cells


def read_library(liberty, macro_liberties):
    library = read_groups(liberty, read_liberty(liberty))
    macros = set()
    for path in macro_liberties:
        cells = read_groups(path, read_liberty(path))
        macros.update(cells)
        library.update(cells)
    for name, cell in library.items():
        if "ff" in cell["groups"] and cell["clocked_on"] is None:
            raise InputError("%s has a flip-flop group without clocked_on" % name)
    return library, macros


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'&*|+^()])")


def compile_function(text):
    """A Liberty function as (input names, evaluator of {name: 0 or 1})."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise InputError("cannot read the function %r" % text)
        tokens.append(match.group(1))
        position = match.end()
    names = []
    at = [0]

    def peek():
        return tokens[at[0]] if at[0] < len(tokens) else None

    def take():
        if at[0] >= len(tokens):
            raise InputError("the function %r ends early" % text)
        at[0] += 1
        return tokens[at[0] - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise InputError("unbalanced function %r" % text)
            node = inner
        elif token == "!":
            operand = primary()
            return lambda values: 1 - operand(values)
        elif token in ("0", "1"):
            node = (lambda constant: lambda values: constant)(int(token))
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            node = (lambda name: lambda values: values[name])(token)
        else:
            raise InputError("cannot read the function %r" % text)
        while peek() == "'":
            take()
            node = (lambda operand: lambda values: 1 - operand(values))(node)
        return node

    def both():
        node = primary()
        while peek() is not None and (peek() in ("&", "*", "(", "!", "0", "1") or re.match(r"[A-Za-z_]", peek())):
            if peek() in ("&", "*"):
                take()
            node = (lambda left, right: lambda values: left(values) & right(values))(node, primary())
        return node

    def differ():
        node = both()
        while peek() == "^":
            take()
            node = (lambda left, right: lambda values: left(values) ^ right(values))(node, both())
        return node

    def either():
        node = differ()
        while peek() in ("|", "+"):
            take()
            node = (lambda left, right: lambda values: left(values) | right(values))(node, differ())
        return node

    if not tokens:
        raise InputError("empty function")
    evaluate = either()
    if at[0] != len(tokens):
        raise InputError("cannot read the function %r" % text)
    return names, evaluate


class Cells:
    """Buffers, inverters, clock gates, muxes and tie cells, as the library describes them."""

    def __init__(self, library):
        self.library = library
        self.muxes = {}

    def mux(self, name):
        """(select, output, {select value: (data pin, inverting)}) of a two-input mux, else None."""
        if name in self.muxes:
            return self.muxes[name]
        cell = self.library[name]
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        found = None
        if len(inputs) == 3 and len(outputs) == 1 and outputs[0] in cell["function"]:
            names, evaluate = compile_function(cell["function"][outputs[0]])
            if sorted(names) == sorted(inputs):
                for select in inputs:
                    others = [pin for pin in inputs if pin != select]
                    choice = {}
                    for value, data, inverting in itertools.product((0, 1), others, (0, 1)):
                        if all(evaluate(dict(zip(others, bits), **{select: value})) == bits[others.index(data)] ^ inverting
                               for bits in itertools.product((0, 1), repeat=2)):
                            choice[value] = (data, bool(inverting))
                    if len(choice) == 2 and choice[0][0] != choice[1][0]:
                        found = (select, outputs[0], choice)
                        break
        self.muxes[name] = found
        return found

    def constant(self, name, pin):
        function = self.library[name]["function"].get(pin, "").strip().strip("()")
        return int(function) if function in ("0", "1") else None

    def is_gate(self, name, pin):
        cell = self.library[name]
        return bool(cell["gating"]) and pin == cell["gate_out"] and cell["gate_clock"] is not None


# netlist checks that the scan_shift reader does not make

KEYWORDS = {"reg", "always", "initial", "parameter", "localparam", "defparam", "generate", "function", "task",
            "specify", "primitive", "begin", "end", "integer", "logic", "case", "if", "genvar"}
PLAIN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")


def unread_statements(netlist, library):
    """(line, text) of each statement that the reader would skip or misread, with line 0
    for an instance's pins."""
    found = []
    text = netlist.text
    starts = [0] + [match.end() for match in re.finditer(r"\n", text)]

    def line_of(position):
        return bisect.bisect_right(starts, position)

    tokens = [(match.start(), match.group()) for match in TOKEN.finditer(text)
              if not match.group().startswith(("//", "/*", "(*"))]
    modules = [index for index, (_, token) in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        found.append((1, "%d modules, wanted one" % len(modules)))
    ends = [index for index, (_, token) in enumerate(tokens) if token == "endmodule"]
    if not ends:
        found.append((line_of(len(text)), "no endmodule"))
    elif ends[0] != len(tokens) - 1:
        found.append((line_of(tokens[ends[0] + 1][0]), "text after endmodule"))
    head = True
    for position, token in tokens:
        if not PLAIN.fullmatch(token) and token not in ("module", "endmodule"):
            found.append((line_of(position), "unexpected %r" % token))
        elif head and token in KEYWORDS:
            found.append((line_of(position), "%s statement" % token))
        head = token == ";"

    for instance in netlist.instances:
        cell = library.get(instance["cell"])
        if cell is None:
            continue
        known = set(cell["pins"]) | set(cell["buses"]) | cell["supplies"]
        for pin, bits in instance["pins"].items():
            if pin not in known:
                found.append((0, "%s has no pin %s (instance %s)" % (instance["cell"], pin, instance["name"])))
            elif pin in cell["pins"] and len(bits) > 1:
                found.append((0, "%d bits on pin %s of %s" % (len(bits), pin, instance["name"])))
    return found


def read_non_scan(path):
    """{instance: reason} of the flip-flops that stay out of the chains."""
    listed = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if len(fields) < 2:
            raise InputError("%s line %d: %s has no reason" % (path, number, fields[0]))
        name = fields[0].lstrip("\\")
        if name in listed:
            raise InputError("%s line %d: %s is listed twice" % (path, number, name))
        listed[name] = fields[1]
    return listed


# paths

class Paths:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.ports = design.netlist.ports
        self.clocks = {}

    def resolve(self, net):
        for _ in range(DEPTH):
            if net not in self.design.alias_driver:
                return net
            net = self.design.alias_driver[net]
        return net

    def port(self, net):
        match = re.match(r"([\w$]+)(\[\d+\])?$", net)
        if match and self.ports.get(match.group(1)) == "input":
            return match.group(1)
        return None

    def driver(self, net):
        """(instance, pin, cell name) driving a net, or None."""
        source = self.design.driver.get(net)
        if source is None:
            return None
        instance, pin = source
        return instance, pin, instance["cell"]

    @staticmethod
    def net_of(instance, pin):
        bits = instance["pins"].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def mode_value(self, net):
        """Value of a net with scan_mode at 1, when it is scan_mode through buffers and
        inverters, else None."""
        parity = 0
        for _ in range(DEPTH):
            net = self.resolve(net)
            if net == MODE_PORT:
                return 1 ^ parity
            source = self.driver(net)
            if source is None:
                return None
            instance, _, name = source
            stage = stage_of(self.cells.library[name])
            if not stage:
                return None
            parity ^= stage[2]
            net = self.net_of(instance, stage[0])
            if net is None:
                return None
        return None

    def tie_value(self, net):
        """Value of a net tied through buffers and inverters, else None."""
        parity = 0
        for _ in range(DEPTH):
            net = self.resolve(net)
            if net in ("'0", "'1"):
                return int(net[1]) ^ parity
            source = self.driver(net)
            if source is None:
                return None
            instance, pin, name = source
            constant = self.cells.constant(name, pin)
            if constant is not None:
                return constant ^ parity
            stage = stage_of(self.cells.library[name])
            if not stage:
                return None
            parity ^= stage[2]
            net = self.net_of(instance, stage[0])
            if net is None:
                return None
        return None

    def clock(self, net, depth=0):
        """(ports, fault) behind a clock net with scan_mode at 1: the clock ports that reach
        it, and the first thing on the way that is not a buffer, inverter, clock gate or
        mux (or None)."""
        if net is None:
            return set(), "an unconnected pin"
        net = self.resolve(net)
        if net in self.clocks:
            return self.clocks[net]
        if depth > DEPTH:
            return set(), "a loop at %s" % net
        port = self.port(net)
        source = self.driver(net)
        if port:
            result = ({port}, None) if port in CLOCK_PORTS else (set(), "the %s port" % port)
        elif net.startswith("'"):
            result = set(), "a constant"
        elif source is None:
            result = set(), "undriven net %s" % net
        else:
            instance, pin, name = source
            cell = self.cells.library[name]
            stage = stage_of(cell)
            mux = self.cells.mux(name)
            if stage:
                result = self.clock(self.net_of(instance, stage[0]), depth + 1)
            elif self.cells.is_gate(name, pin):
                result = self.clock(self.net_of(instance, cell["gate_clock"]), depth + 1)
            elif mux:
                select, _, choice = mux
                value = self.mode_value(self.net_of(instance, select) or "")
                if value is None:
                    value = self.tie_value(self.net_of(instance, select) or "")
                data = [choice[value][0]] if value is not None else [choice[0][0], choice[1][0]]
                ports, fault = set(), None
                for pin in data:
                    more, problem = self.clock(self.net_of(instance, pin), depth + 1)
                    ports |= more
                    fault = fault or problem
                result = ports, fault
            elif cell["groups"] & {"ff", "latch"}:
                result = set(), "output %s of %s %s" % (pin, name, instance["name"])
            else:
                result = set(), "%s %s" % (name, instance["name"])
        result = frozenset(result[0]), result[1]
        self.clocks[net] = result
        return result

    def reset(self, net):
        """(port, inverted, bypass muxes, fault) behind an asynchronous set or reset net
        with scan_mode at 1."""
        parity = False
        muxes = []
        for _ in range(DEPTH):
            if net is None:
                return None, parity, muxes, "an unconnected pin"
            net = self.resolve(net)
            port = self.port(net)
            if port:
                if port in RESET_PORTS:
                    return port, parity, muxes, None
                return None, parity, muxes, "the %s port" % port
            if net.startswith("'"):
                return None, parity, muxes, "a constant"
            source = self.driver(net)
            if source is None:
                return None, parity, muxes, "undriven net %s" % net
            instance, pin, name = source
            cell = self.cells.library[name]
            stage = stage_of(cell)
            mux = self.cells.mux(name)
            if stage:
                parity ^= stage[2]
                net = self.net_of(instance, stage[0])
            elif mux:
                select, _, choice = mux
                value = self.mode_value(self.net_of(instance, select) or "")
                if value is None:
                    return None, parity, muxes, "%s %s, whose select is not scan_mode" % (name, instance["name"])
                data, inverting = choice[value]
                parity ^= inverting
                muxes.append(instance["name"])
                net = self.net_of(instance, data)
            elif cell["groups"] & {"ff", "latch"}:
                return None, parity, muxes, "output %s of %s %s" % (pin, name, instance["name"])
            elif self.cells.constant(name, pin) is not None:
                return None, parity, muxes, "tie cell %s" % instance["name"]
            else:
                return None, parity, muxes, "%s %s" % (name, instance["name"])
        return None, parity, muxes, "a loop"


def spare_faults(flop, library, paths):
    """Pins of a spare flip-flop that break the spares rule: each input on a tie cell's
    low output, each asynchronous pin on the output that holds it inactive, each output open."""
    cell = library[flop["cell"]]
    design = paths.design
    faults = []
    for pin, direction in sorted(cell["pins"].items()):
        bits = flop["pins"].get(pin)
        if direction == "output":
            if not bits:
                continue
            net = bits[0]
            loads = ["%s.%s" % (instance["name"], load) for instance, load in design.loads.get(net, [])]
            loads += ["%s (assigned)" % left for left in design.alias_loads.get(net, [])]
            loads += ["the %s port" % net] if paths.ports.get(re.sub(r"\[\d+\]$", "", net)) == "output" else []
            if loads:
                faults.append("%s drives %s" % (pin, ", ".join(sorted(loads)[:2]) + (", ..." if len(loads) > 2 else "")))
            continue
        if direction != "input":
            continue
        active_low = cell["asynchronous"].get(pin)
        wanted = 1 if active_low else 0
        side = "high" if wanted else "low"
        net = bits[0] if bits and len(bits) == 1 else None
        if net is None:
            faults.append("%s unconnected" % pin)
            continue
        net = paths.resolve(net)
        source = paths.driver(net)
        if net.startswith("'"):
            faults.append("%s on a constant, not a tie cell's %s output" % (pin, side))
        elif paths.port(net):
            faults.append("%s on the %s port" % (pin, paths.port(net)))
        elif source is None:
            faults.append("%s on undriven net %s" % (pin, net))
        else:
            instance, output, name = source
            value = paths.cells.constant(name, output)
            if value is None:
                faults.append("%s on %s from %s %s" % (pin, net, name, instance["name"]))
            elif value != wanted:
                faults.append("%s on the %s output of %s, wanted its %s output"
                              % (pin, "high" if value else "low", instance["name"], side))
    return faults


def walk_chains(design):
    """{flip-flop: chain} along the scan path from each scan_in bit, and the faults on
    the way, with the reach of scan_shift's trace."""
    chained = {}
    faults = []
    ports = design.netlist.ports
    if ports.get("scan_in") != "input" or ports.get("scan_out") != "output":
        return chained, ["no scan_in input or no scan_out output"]
    for chain in range(CHAINS):
        nets = [("scan_in[%d]" % chain, False)]
        count = 0
        where = "scan_in[%d]" % chain
        while True:
            reached = [item for net, _ in nets for item, _ in design.reached(net)]
            if len(reached) != 1:
                if reached:
                    names = [item if isinstance(item, str) else item["name"] for item in reached]
                    faults.append("chain %d forks after %s into %s" % (chain, where, ", ".join(names[:3])))
                else:
                    faults.append("chain %d is cut after %s (flip-flop %d)" % (chain, where, count))
                break
            item = reached[0]
            if isinstance(item, str):
                if item != "scan_out[%d]" % chain:
                    faults.append("chain %d ends at %s" % (chain, item))
                break
            if item["name"] in chained:
                faults.append("chain %d reaches %s of chain %d" % (chain, item["name"], chained[item["name"]]))
                break
            chained[item["name"]] = chain
            count += 1
            where = item["name"]
            nets = design.output_nets(item)
    return chained, faults


# rules

def counted(number, word):
    return "%d %s" % (number, word if number == 1 else word + ("es" if word.endswith(("ch", "x")) else "s"))


def shown(offenders):
    return ", ".join(sorted(offenders)[:SHOWN]) + (", ..." if len(offenders) > SHOWN else "")


def check(args):
    started = time.time()
    library, macros = read_library(args.liberty, args.macro_liberty)
    listed = read_non_scan(args.non_scan)
    used = read_used_spares(args.used_spares) if args.used_spares else set()
    netlist = Netlist(args.netlist)
    if not netlist.instances:
        raise InputError("%s holds no instance" % args.netlist)
    unknown = sorted({instance["cell"] for instance in netlist.instances if instance["cell"] not in library})
    if unknown:
        raise InputError("%s of %s in no Liberty file: %s"
                         % (counted(len(unknown), "cell"), args.netlist, ", ".join(unknown[:SHOWN])))
    unread = unread_statements(netlist, library)
    if unread:
        raise InputError("%s of %s cannot be read, first %s" % (
            counted(len(unread), "statement"), args.netlist,
            "; ".join(("line %d: %s" % item) if item[0] else item[1] for item in unread[:SHOWN])))
    for port in CLOCK_PORTS + RESET_PORTS + (MODE_PORT, "scan_en", "scan_in"):
        if netlist.ports.get(port) != "input":
            raise InputError("%s has no input port %s" % (args.netlist, port))

    design = Design(netlist, library)
    for instance in netlist.instances:
        cell = library[instance["cell"]]
        for pin, bits in instance["pins"].items():
            if cell["buses"].get(pin) == "output":
                for index, bit in enumerate(reversed(bits)):
                    design.driver.setdefault(bit, (instance, "%s[%d]" % (pin, index)))
    cells = Cells(library)
    paths = Paths(design, cells)
    flops = [i for i in netlist.instances if "ff" in library[i["cell"]]["groups"]]
    spares = [flop for flop in flops if args.spares and fnmatch.fnmatchcase(flop["name"], args.spares)
              and flop["name"] not in used]
    spare_names = {flop["name"] for flop in spares}
    ruled = [flop for flop in flops if flop["name"] not in spare_names]
    gates = [i for i in netlist.instances if library[i["cell"]]["gating"]]
    srams = [i for i in netlist.instances if i["cell"] in macros]
    results = []
    details = collections.OrderedDict()

    # chains and the non-scan list
    chained, faults = walk_chains(design)
    names = {flop["name"] for flop in flops}
    offenders = ["%s (%s)" % (flop["name"], "scan flip-flop in no chain" if design.is_scan(flop)
                                 else "not a scan flip-flop")
                 for flop in ruled if flop["name"] not in chained and flop["name"] not in listed]
    offenders += ["%s (listed, matches no flip-flop)" % name for name in listed if name not in names]
    offenders += ["%s (listed, in chain %d)" % (name, chained[name]) for name in listed if name in chained]
    offenders += ["%s (listed, and a spare)" % name for name in listed if name in spare_names and name not in chained]
    offenders += ["%s (used spare, matches no flip-flop)" % name for name in used if name not in names]
    offenders += ["%s (listed, and a used spare)" % name for name in used if name in listed]
    lengths = collections.Counter(chained.values())
    outside = [name for name in listed if name in names and name not in chained]
    offenders = faults + sorted(offenders)
    summary = "%s, %d in %s, %d on the non-scan list" % (
        counted(len(flops), "flip-flop"), len(chained), counted(len(lengths), "chain"), len(outside))
    if args.spares:
        summary += ", %d spares" % len(spares)
    if used:
        summary += ", %d used spares" % len(used & names)
    if offenders:
        summary = "%s among %s: %s" % (counted(len(offenders), "fault"), summary, "; ".join(offenders[:SHOWN])
                                       + ("; ..." if len(offenders) > SHOWN else ""))
    results.append(("chains", len(offenders), summary))
    details["chains"] = offenders + ["chain %d: %d flip-flops" % item for item in sorted(lengths.items())]

    # clocks in shift mode
    offenders = []
    reached = {port: {"chains": collections.Counter(), "units": collections.Counter(), "srams": 0}
               for port in CLOCK_PORTS}
    for flop in ruled:
        pin = library[flop["cell"]]["clocked_on"].replace(" ", "").strip("()").lstrip("!")
        ports, fault = paths.clock(paths.net_of(flop, pin))
        chain = chained.get(flop["name"])
        if fault or len(ports) != 1:
            offenders.append("%s.%s (%s)" % (flop["name"], pin, fault or "reached from " + " and ".join(sorted(ports))))
            continue
        port = next(iter(ports))
        if chain is not None and port != CHAIN_CLOCKS[chain]:
            offenders.append("%s.%s (on %s in chain %d of %s)" % (flop["name"], pin, port, chain, CHAIN_CLOCKS[chain]))
            continue
        reached[port]["chains"]["outside" if chain is None else chain] += 1
        reached[port]["units"][flop["name"].split(".")[0]] += 1
    for sram in srams:
        for pin in sorted(library[sram["cell"]]["clock_pins"]):
            ports, fault = paths.clock(paths.net_of(sram, pin))
            if fault or len(ports) != 1:
                offenders.append("%s.%s (%s)" % (sram["name"], pin, fault or "reached from " + " and ".join(sorted(ports))))
            elif ports != {MACRO_CLOCK}:
                offenders.append("%s.%s (on %s, wanted %s)" % (sram["name"], pin, next(iter(ports)), MACRO_CLOCK))
            else:
                reached[MACRO_CLOCK]["srams"] += 1
    pins = len(ruled) + sum(len(library[s["cell"]]["clock_pins"]) for s in srams)

    def spread(port, every=False):
        chains = reached[port]["chains"]
        numbers = sorted(chain for chain in chains if chain != "outside")
        if len(numbers) > 1 and numbers == list(range(numbers[0], numbers[-1] + 1)):
            where = ["chains %d to %d" % (numbers[0], numbers[-1])]
        else:
            where = ["chain %d" % chain for chain in numbers]
        where += ["%d outside the chains" % chains["outside"]] if chains["outside"] else []
        units = reached[port]["units"]
        if units and (every or len(units) <= 3):
            where.append(", ".join("%s %d" % item for item in sorted(units.items())))
        text = "%s: %d flip-flops" % (port, sum(chains.values()))
        text += " (%s)" % "; ".join(where) if where else ""
        return text + (" and %d SRAM pins" % reached[port]["srams"] if reached[port]["srams"] else "")

    summary = "%d flip-flop and %d SRAM clock pins, %s, %s" % (
        len(ruled), pins - len(ruled), counted(len(gates), "clock gate"), ", ".join(spread(port) for port in CLOCK_PORTS))
    if offenders:
        summary = "%d of %d clock pins fail: %s" % (len(offenders), pins, shown(offenders))
    results.append(("clocks", len(offenders), summary))
    details["clocks"] = sorted(offenders) + [spread(port, True) for port in CLOCK_PORTS]

    # asynchronous sets and resets in shift mode
    offenders = []
    ports = collections.Counter()
    bypass = set()
    held = []
    total = 0
    for instance in netlist.instances:
        if instance["name"] in spare_names:
            continue
        for pin, active_low in sorted(library[instance["cell"]]["asynchronous"].items()):
            total += 1
            port, inverted, muxes, fault = paths.reset(paths.net_of(instance, pin))
            if fault is None and inverted == active_low:
                fault = "%s arrives inverted" % port
            # a used spare that stands for a register without reset keeps its reset tied inactive
            if fault and instance["name"] in used \
                    and paths.tie_value(paths.net_of(instance, pin) or "") == (1 if active_low else 0):
                held.append("%s.%s" % (instance["name"], pin))
                continue
            if fault:
                offenders.append("%s.%s (%s)" % (instance["name"], pin, fault))
                continue
            ports[port] += 1
            bypass.update(muxes)
    summary = "%s, %s, through %s (%s)" % (
        counted(total, "asynchronous pin"), ", ".join("%s %d" % (port, ports[port]) for port in RESET_PORTS),
        counted(len(bypass), "bypass mux"), ", ".join(sorted(bypass)))
    if held:
        summary += ", %s of used spares held inactive by a tie cell (%s)" % (counted(len(held), "pin"), shown(held))
    if offenders:
        summary = "%d of %d asynchronous pins fail: %s" % (len(offenders), total, shown(offenders))
    results.append(("resets", len(offenders), summary))
    details["resets"] = sorted(offenders)

    # latches
    latches = ["%s (%s)" % (i["name"], i["cell"]) for i in netlist.instances
               if library[i["cell"]]["groups"] & {"latch", "statetable"} and not library[i["cell"]]["gating"]]
    summary = "none beside %s" % counted(len(gates), "clock gate")
    if latches:
        summary = "%s outside the clock gates: %s" % (counted(len(latches), "latch"), shown(latches))
    results.append(("latches", len(latches), summary))
    details["latches"] = sorted(latches)

    # spare flip-flops, tied and open
    if args.spares:
        offenders = []
        masters = collections.OrderedDict()
        for flop in spares:
            problems = spare_faults(flop, library, paths)
            if problems:
                offenders.append("%s (%s)" % (flop["name"], "; ".join(problems)))
            masters.setdefault(flop["cell"], []).append(flop)
        kinds = []
        for master, members in masters.items():
            cell = library[master]
            inputs = [pin for pin, direction in sorted(cell["pins"].items()) if direction == "input"]
            low = [pin for pin in inputs if not cell["asynchronous"].get(pin)]
            high = [pin for pin in inputs if cell["asynchronous"].get(pin)]
            outputs = [pin for pin, direction in sorted(cell["pins"].items()) if direction == "output"]
            kinds.append("%s %d: %s on a tie cell's low output%s, %s open" % (
                master, len(members), ", ".join(low), ", %s on its high output" % ", ".join(high) if high else "",
                ", ".join(outputs)))
        summary = "%d %sspare flip-flops matching %s (%s), each listed as non-scan in the report" % (
            len(spares), "unused " if args.used_spares else "", args.spares, "; ".join(kinds))
        if not spares:
            offenders = ["no flip-flop matches %s" % args.spares]
            summary = offenders[0]
        elif offenders:
            summary = "%d of %d spare flip-flops fail: %s" % (len(offenders), len(spares), shown(offenders))
        results.append(("spares", len(offenders), summary))
        details["spares"] = sorted(offenders) + ["%s non-scan: %s" % (flop["name"], SPARE_REASON)
                                                 for flop in sorted(spares, key=lambda flop: flop["name"])]

    for rule, count, summary in results:
        print("%s  %s: %s" % ("FAIL" if count else "pass", rule, summary))
    failed = [rule for rule, count, _ in results if count]
    print("check_dft: %s, %d of %d rules fail on %s (%d cells, %s, %d non-scan, %s%s, %s, %s), %.0f s" % (
        "FAIL" if failed else "PASS", len(failed), len(results), args.netlist, len(netlist.instances),
        counted(len(flops), "flip-flop"), len([flop for flop in flops if not design.is_scan(flop)]),
        "%d spares, " % len(spares) if args.spares else "", counted(len(gates), "clock gate"),
        counted(total, "reset pin"), counted(len(srams), "SRAM macro"), time.time() - started))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("# generated by scripts/check_dft.py from %s\n" % args.netlist)
            for rule, lines in details.items():
                handle.write("\n[%s]\n" % rule)
                handle.write("".join(line + "\n" for line in lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="gate netlist of egret_cet")
    parser.add_argument("--liberty", required=True, help="Liberty of sky130_fd_sc_hd")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of an SRAM macro")
    parser.add_argument("--non-scan", required=True, help="flip-flops kept out of the chains, each with a reason")
    parser.add_argument("--report", help="file for every offender of every rule")
    parser.add_argument("--spares", help="name pattern of the spare flip-flops, which the spares rule judges "
                        "instead of the chain, clock and reset rules")
    parser.add_argument("--used-spares", help="netlist report of a metal-only change, whose spare flip-flops the "
                        "chain, clock and reset rules judge instead of the spares rule")
    args = parser.parse_args()
    try:
        return check(args)
    except InputError as error:
        print("FAIL  inputs: %s" % error)
        print("check_dft: FAIL, the inputs cannot be read")
        return 2


if __name__ == "__main__":
    sys.exit(main())
