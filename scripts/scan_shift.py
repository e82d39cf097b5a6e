#!/usr/bin/env python3
"""Scan chains of egret_cet: trace, description and shift simulation.

Exits 1 on a fault in the chains or in the simulation, and 2 when an input is
missing or cannot be read.
"""

import argparse
import collections
import fnmatch
import hashlib
import json
import os
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["in_clk"]
PERIOD_NS = 50.0
DRIVE_NS = 5.0
SAMPLE_NS = 45.0
MARGIN = 32
BENCH_CYCLES = 65536
SRAM_MODELS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


class InputError(Exception):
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

def read_liberty(path):
    """{cell: {"pins": {pin: direction}, "function": {pin: text}, "clocked_on": text,
    "state": name, "gate_clock": pin, "gate_out": pin}}"""
    cells = {}
    cell = pin = None
    group = None
    depth = 0
    cell_depth = pin_depth = group_depth = -1
    for line in read_text(path).splitlines():
        text = line.strip()
        header = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', text)
        if header:
            kind = header.group(1)
            name = header.group(2).split(",")[0].strip().strip('"')
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "function": {}, "clocked_on": None,
                                               "state": None, "gate_clock": None, "gate_out": None})
                cell_depth = depth
            elif kind == "pin" and cell is not None and depth == cell_depth + 1:
                pin = name
                pin_depth = depth
            elif kind in ("ff", "latch") and cell is not None and depth == cell_depth + 1:
                group = kind
                group_depth = depth
                if kind == "ff":
                    cell["state"] = name
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if attribute and cell is not None:
            key, value = attribute.groups()
            if pin is not None and depth == pin_depth + 1:
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "function":
                    cell["function"][pin] = value
                elif key == "clock_gate_clock_pin" and value == "true":
                    cell["gate_clock"] = pin
                elif key == "clock_gate_out_pin" and value == "true":
                    cell["gate_out"] = pin
            elif group == "ff" and depth == group_depth + 1 and key == "clocked_on":
                cell["clocked_on"] = value
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if group is not None and depth <= group_depth:
            group = None
        if cell is not None and depth <= cell_depth:
            cell = None
    if not cells:
        raise InputError("no cell in %s" % path)
    return cells


def stage_of(cell):
    """(input, output, inverting) of a buffer or an inverter, else None."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["function"].get(outputs[0], "").replace(" ", "")
    plain = function.strip("()")
    if plain == inputs[0]:
        return inputs[0], outputs[0], False
    if plain in ("!" + inputs[0], inputs[0] + "'"):
        return inputs[0], outputs[0], True
    return None


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S",
                   re.S)


def bit_key(name, index=None):
    return name if index is None else "%s[%d]" % (name, index)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []
        try:
            self.parse()
        except (IndexError, ValueError, KeyError) as error:
            raise InputError("cannot parse %s (%s: %s)" % (path, type(error).__name__, error))

    def parse(self):
        tokens = [t for t in TOKEN.findall(self.text) if not t.startswith(("//", "/*", "(*"))]
        modules = [i for i, t in enumerate(tokens) if t == "module"]
        if not modules:
            raise InputError("%s holds no module" % self.path)
        tops = [i for i in modules if tokens[i + 1] == "egret_cet"]
        if len(modules) > 1 and not tops:
            raise InputError("%s has %d modules and none is egret_cet" % (self.path, len(modules)))
        start = tops[0] if tops else modules[0]
        position = start + 2
        while tokens[position] != ";":
            position += 1
        position += 1

        def statement(at):
            end = at
            while tokens[end] != ";":
                end += 1
            return tokens[at:end], end + 1

        while position < len(tokens) and tokens[position] != "endmodule":
            body, position = statement(position)
            if not body:
                continue
            head = body[0]
            if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declare(head, body[1:])
            elif head == "assign":
                equal = body.index("=")
                left = self.bits(body[1:equal])
                right = self.bits(body[equal + 1:])
                if len(left) != len(right):
                    raise InputError("%s: assign of %d bits from %d" % (self.path, len(left), len(right)))
                self.aliases += list(zip(left, right))
            elif head in ("parameter", "localparam", "defparam"):
                continue
            else:
                self.instance(body)

    def declare(self, kind, words):
        width = None
        if words and words[0] == "[":
            close = words.index("]")
            msb, lsb = int(words[1]), int(words[3])
            width = (msb, lsb)
            words = words[close + 1:]
        for word in words:
            if word in (",", "logic", "wire", "reg", "signed"):
                continue
            name = self.name(word)
            if width:
                self.widths[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits(self, words):
        """Bit keys of one connection, most significant first, with constants as '0, '1 and 'x."""
        if not words:
            return []
        if words[0] == "{":
            bits = []
            part = []
            depth = 0
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    bits += self.bits(part)
                    part = []
                    continue
                if word == "{":
                    depth += 1
                elif word == "}":
                    depth -= 1
                part.append(word)
            return bits + self.bits(part)
        constant = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$", words[0])
        if constant:
            width = int(constant.group(1) or 32)
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                return ["'x"] * width
            value = int(digits, base)
            return ["'%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
        if re.match(r"\d+$", words[0]):
            return ["'%d" % ((int(words[0]) >> bit) & 1) for bit in reversed(range(32))]
        name = self.name(words[0])
        if len(words) >= 4 and words[1] == "[":
            if words[3] == "]":
                return [bit_key(name, int(words[2]))]
            msb, lsb = int(words[2]), int(words[4])
            step = -1 if msb >= lsb else 1
            return [bit_key(name, index) for index in range(msb, lsb + step, step)]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [bit_key(name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def instance(self, words):
        cell = words[0]
        at = 1
        if words[at] == "#":
            depth = 0
            at += 1
            while True:
                depth += words[at] == "("
                depth -= words[at] == ")"
                at += 1
                if depth == 0:
                    break
        raw = words[at]
        pins = {}
        at += 2
        while at < len(words) - 1:
            if words[at] == ",":
                at += 1
                continue
            if words[at] != ".":
                raise InputError("%s: instance %s has a connection by position" % (self.path, raw))
            pin = words[at + 1]
            depth = 0
            end = at + 2
            while True:
                depth += words[end] == "("
                depth -= words[end] == ")"
                end += 1
                if depth == 0:
                    break
            pins[pin] = self.bits(words[at + 3:end - 1])
            at = end
        self.instances.append({"cell": cell, "name": self.name(raw), "raw": raw, "pins": pins})


class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.by_name = {}
        for instance in netlist.instances:
            self.by_name[instance["name"]] = instance
            cell = library.get(instance["cell"])
            for pin, bits in instance["pins"].items():
                if len(bits) != 1:
                    continue
                direction = cell["pins"].get(pin) if cell else None
                if direction == "output":
                    self.driver[bits[0]] = (instance, pin)
                elif direction == "input" or cell is None:
                    self.loads[bits[0]].append((instance, pin))
        self.alias_loads = collections.defaultdict(list)
        self.alias_driver = {}
        for left, right in netlist.aliases:
            self.alias_loads[right].append(left)
            self.alias_driver[left] = right

    def cell(self, instance):
        return self.library.get(instance["cell"])

    def is_scan(self, instance):
        cell = self.cell(instance)
        return bool(cell) and "SCD" in cell["pins"] and cell["clocked_on"] is not None

    def reached(self, net):
        """(instance or port, parity) for every scan input and scan_out port behind a net,
        through buffers, inverters and assignments."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.match(r"scan_out\[\d+\]$", current):
                found.append((current, parity))
            for left in self.alias_loads.get(current, []):
                pending.append((left, parity))
            for instance, pin in self.loads.get(current, []):
                cell = self.cell(instance)
                if cell is None:
                    continue
                if pin == "SCD" and self.is_scan(instance):
                    found.append((instance, parity))
                    continue
                stage = stage_of(cell)
                if stage and pin == stage[0] and len(instance["pins"].get(stage[1], [])) == 1:
                    pending.append((instance["pins"][stage[1]][0], parity ^ stage[2]))
        return found

    def clock_of(self, instance):
        """(port, falling) of the edge that clocks a flip-flop, through buffers, inverters
        and clock gates."""
        cell = self.cell(instance)
        clocked_on = cell["clocked_on"].replace(" ", "").strip("()")
        inverted = clocked_on.startswith("!")
        pin = clocked_on.lstrip("!")
        bits = instance["pins"].get(pin)
        if not bits or len(bits) != 1:
            return None, inverted
        net = bits[0]
        for _ in range(64):
            net = self.alias_driver.get(net, net)
            port = re.match(r"([\w$]+)(\[\d+\])?$", net)
            if port and self.netlist.ports.get(port.group(1)) == "input":
                return net, inverted
            source = self.driver.get(net)
            if source is None:
                return None, inverted
            driver, _ = source
            driver_cell = self.cell(driver)
            if driver_cell is None:
                return "%s of %s" % (driver["cell"], driver["name"]), inverted
            stage = stage_of(driver_cell)
            if stage:
                inverted ^= stage[2]
                net = driver["pins"][stage[0]][0]
            elif driver_cell["gate_clock"] and driver_cell["gate_out"]:
                net = driver["pins"][driver_cell["gate_clock"]][0]
            else:
                return "%s of %s" % (driver["cell"], driver["name"]), inverted
        return None, inverted

    def output_nets(self, instance):
        """(net, parity) of each flip-flop output."""
        cell = self.cell(instance)
        outputs = []
        for pin, direction in cell["pins"].items():
            if direction != "output" or len(instance["pins"].get(pin, [])) != 1:
                continue
            function = cell["function"].get(pin, "").replace(" ", "").strip("()")
            if function.startswith("!") or function.endswith(("N", "_N")):
                outputs.append((instance["pins"][pin][0], True))
            else:
                outputs.append((instance["pins"][pin][0], False))
        return outputs


def trace(design):
    """Chains from scan_in[i] to scan_out[i], with their clocks and polarity."""
    faults = []
    chains = []
    chained = {}
    ports = design.netlist.ports
    if ports.get("scan_in") != "input" or ports.get("scan_out") != "output":
        return [], ["%s has no scan_in input or no scan_out output" % design.netlist.path]
    for chain in range(CHAINS):
        start = "scan_in[%d]" % chain
        members = []
        parities = []
        parity = False
        nets = [(start, False)]
        ended = False
        while True:
            reached = []
            for net, flip in nets:
                reached += [(item, flip ^ step) for item, step in design.reached(net)]
            if len(reached) != 1:
                where = members[-1]["name"] if members else start
                if not reached:
                    faults.append("chain %d is cut after %s (flip-flop %d): it reaches no scan input "
                                  "and no scan_out" % (chain, where, len(members)))
                else:
                    names = [item if isinstance(item, str) else item["name"] for item, _ in reached]
                    faults.append("chain %d forks after %s into %s" % (chain, where, ", ".join(names[:3])))
                break
            item, step = reached[0]
            parity ^= step
            if isinstance(item, str):
                if item != "scan_out[%d]" % chain:
                    faults.append("chain %d ends at %s" % (chain, item))
                else:
                    ended = True
                break
            if item["name"] in chained:
                faults.append("chain %d: %s is in chain %d already" % (chain, item["name"], chained[item["name"]]))
                break
            chained[item["name"]] = chain
            members.append(item)
            parities.append(parity)
            nets = design.output_nets(item)
        if not ended:
            continue

        clocks = collections.Counter()
        edges = []
        for member in members:
            clock, falling = design.clock_of(member)
            clocks[clock] += 1
            edges.append(falling)
        wanted = CHAIN_CLOCKS[chain]
        if set(clocks) != {wanted}:
            others = ", ".join("%s (%d)" % (clock, count) for clock, count in clocks.items() if clock != wanted)
            faults.append("chain %d must run on %s alone, and has flip-flops on %s" % (chain, wanted, others))
            continue
        chains.append({"chain": chain, "clock": wanted, "length": len(members), "inverted": parity,
                       "falling": sum(edges), "latency": latency(edges),
                       "first": members[0]["name"], "last": members[-1]["name"],
                       "middle": members[len(members) // 2]["name"],
                       "members": [member["name"] for member in members],
                       "cells": [member["cell"] for member in members], "parities": parities})

    # Spare flip-flops of a base revision for metal-only changes stand in no
    # chain until a change uses them.
    scan_flops = [i["name"] for i in design.netlist.instances if design.is_scan(i)]
    loose = [name for name in scan_flops if name not in chained
             and not (SPARES and fnmatch.fnmatchcase(name, SPARES))]
    if loose:
        faults.append("%d scan flip-flops lie in no chain, among them %s" % (len(loose), loose[0]))
    if USED_SPARES:
        absent = sorted(USED_SPARES - set(scan_flops))
        if absent:
            faults.append("%d used spare flip-flops are no scan flip-flop of the netlist, among them %s"
                          % (len(absent), absent[0]))
        unchained = sorted(name for name in USED_SPARES & set(scan_flops) if name not in chained)
        if unchained:
            faults.append("%d used spare flip-flops lie in no chain: %s" % (len(unchained), ", ".join(unchained)))
        unused = sorted(name for name in chained if SPARES and fnmatch.fnmatchcase(name, SPARES)
                        and name not in USED_SPARES)
        if unused:
            faults.append("%d unused spare flip-flops stand in a chain, among them %s in chain %d"
                          % (len(unused), unused[0], chained[unused[0]]))
    return chains, faults


def read_used_spares(path):
    """Spare flip-flops that a metal-only change chains, from the flops of the
    metal_only section of its netlist report."""
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    section = report.get("metal_only") if isinstance(report, dict) else None
    flops = section.get("flops") if isinstance(section, dict) else None
    if not isinstance(flops, list):
        raise InputError("%s has no metal_only flops list" % path)
    names = set()
    for flop in flops:
        name = flop.get("spare") if isinstance(flop, dict) else None
        if not isinstance(name, str) or not name:
            raise InputError("%s lists a flop without its spare" % path)
        if flop.get("scan") != "chain":
            raise InputError("%s keeps %s out of the chains (scan %s), which these checks do not judge"
                             % (path, name, flop.get("scan")))
        if name in names:
            raise InputError("%s uses %s twice" % (path, name))
        names.add(name)
    return names


def latency(edges):
    """Cycles from driving scan_in after a rising edge to sampling scan_out before the
    next one, for flip-flops in chain order that take the rising (False) or falling edge."""
    time = DRIVE_NS
    for falling in edges:
        phase = PERIOD_NS / 2 if falling else 0.0
        cycles = int((time - phase) // PERIOD_NS) + 1
        time = cycles * PERIOD_NS + phase
    return int((time - SAMPLE_NS) // PERIOD_NS) + 1


# stimulus and check

def stimulus(chains):
    """A walking one and its complement for each chain, each longer than every chain,
    then a 0011 filler until the last chain has returned everything."""
    longest = max(c["length"] for c in chains)
    width = longest + MARGIN
    cycles = 2 * width + max(c["latency"] for c in chains) + MARGIN
    streams = []
    for chain in range(CHAINS):
        position = 3 + 5 * chain
        walk = [1 if index == position else 0 for index in range(width)]
        stream = walk + [1 - bit for bit in walk]
        stream += [(index // 2) % 2 for index in range(cycles - len(stream))]
        streams.append(stream)
    return streams, cycles, width


def model_files(args):
    """Cell models first, then SRAM models."""
    models = [os.path.join(args.cell_models, "primitives.v"), os.path.join(args.cell_models, "sky130_fd_sc_hd.v")] \
        + [os.path.join(args.sram_models, model + ".v") for model in SRAM_MODELS]
    for path in models:
        if not os.path.isfile(path):
            raise InputError("%s is missing" % path)
    return models


def write_files(out, netlist, models):
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write(os.path.abspath(netlist) + "\n")
        handle.write("".join(path + "\n" for path in models[2:]))
        handle.write("".join("-v %s\n" % path for path in models[:2]))


def prepare(args, library):
    models = model_files(args)
    os.makedirs(args.out, exist_ok=True)
    for stale in ("samples.txt", "sim.log"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))

    # the simulation reads a copy, because the flow may rewrite its netlist meanwhile
    netlist = Netlist(args.netlist)
    copy = os.path.join(args.out, "netlist.v")
    with open(copy, "w") as handle:
        handle.write(netlist.text)
    expected_from = Netlist(args.expect) if args.expect else netlist
    chains, faults = trace(Design(expected_from, library))
    report_trace(expected_from.path, chains, faults)
    if faults:
        return 1

    streams, cycles, width = stimulus(chains)
    if cycles > BENCH_CYCLES:
        print("FAULT %d cycles are more than the testbench holds (%d)" % (cycles, BENCH_CYCLES))
        return 1
    with open(os.path.join(args.out, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    with open(os.path.join(args.out, "expected.json"), "w") as handle:
        json.dump({"netlist": os.path.abspath(args.netlist), "traced": os.path.abspath(expected_from.path),
                   "cycles": cycles, "pattern": width,
                   "chains": [{key: value for key, value in chain.items()
                               if key not in ("members", "cells", "parities")} for chain in chains],
                   "streams": ["".join(map(str, s)) for s in streams]}, handle, indent=1)
    write_files(args.out, copy, models)
    with open(os.path.join(args.out, "plusargs"), "w") as handle:
        handle.write("+stimulus=%s +samples=%s +cycles=%d\n" % (
            os.path.join(args.out, "stimulus.mem"), os.path.join(args.out, "samples.txt"), cycles))
    print("scan_shift: %d cycles of %g ns, pattern of %d bits and its complement" % (cycles, PERIOD_NS, width))
    return 0


def report_trace(path, chains, faults):
    print("scan_shift: chains of %s" % path)
    print("%-6s %-9s %7s %8s %9s  %s" % ("chain", "clock", "length", "latency", "polarity", "last flip-flop"))
    for chain in chains:
        print("%-6d %-9s %7d %8d %9s  %s" % (chain["chain"], chain["clock"], chain["length"], chain["latency"],
                                            "inverted" if chain["inverted"] else "true", chain["last"]))
    for fault in faults:
        print("FAULT %s" % fault)


def describe(samples, start):
    values = collections.Counter(samples[start:])
    return ", ".join("%s %d times" % (value, count) for value, count in values.most_common())


def check(args):
    expected = json.loads(read_text(os.path.join(args.out, "expected.json")))
    log = read_text(args.log)
    cycles = expected["cycles"]
    if len(expected["chains"]) != CHAINS:
        print("FAULT %d chains were traced, wanted %d" % (len(expected["chains"]), CHAINS))
        return 1
    if not re.search(r"^SCAN SAMPLES %d$" % cycles, log, re.M):
        print("FAULT the simulation did not write all %d cycles (see %s)" % (cycles, args.log))
        return 1
    lines = read_text(os.path.join(args.out, "samples.txt")).split()
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        print("FAULT samples.txt holds %d lines, wanted %d of %d characters" % (len(lines), cycles, CHAINS))
        return 1

    faults = []
    print("%-6s %-9s %7s %8s %9s  %s" % ("chain", "clock", "length", "latency", "polarity", "result"))
    for chain in expected["chains"]:
        index = chain["chain"]
        samples = [line[CHAINS - 1 - index].lower() for line in lines]
        stream = expected["streams"][index]
        delay = chain["latency"]
        wanted = [str(int(bit) ^ int(chain["inverted"])) for bit in stream]
        unknown = [cycle for cycle in range(delay, cycles) if samples[cycle] not in "01"]
        wrong = [cycle for cycle in range(delay, cycles) if samples[cycle] != wanted[cycle - delay]]
        if not wrong:
            result = "pass, %d bits returned" % (cycles - delay)
        elif unknown:
            result = "FAIL: scan_out[%d] is %s at cycle %d, and the chain is full from cycle %d on" % (
                index, samples[unknown[0]], unknown[0], delay)
        else:
            result = "FAIL: " + mismatch(samples, stream, expected["pattern"], chain)
        print("%-6d %-9s %7d %8d %9s  %s" % (index, chain["clock"], chain["length"], delay,
                                            "inverted" if chain["inverted"] else "true", result))
        if wrong:
            faults.append("chain %d: %s" % (index, result[6:]))
    for fault in faults:
        print("FAULT %s" % fault)
    print("scan_shift: %d of %d chains pass" % (len(expected["chains"]) - len(faults), len(expected["chains"])))
    return 1 if faults else 0


def mismatch(samples, stream, width, chain):
    """Why a chain's output differs: another latency or polarity, or no pattern at all."""
    seen = "".join(samples)
    for flip in (0, 1):
        pattern = "".join(str(int(bit) ^ flip) for bit in stream[:2 * width])
        shift = seen.find(pattern)
        if shift >= 0:
            return ("the pattern returns after %d cycles with %s polarity, expected %d cycles with %s polarity"
                    % (shift, "inverted" if flip else "true", chain["latency"],
                       "inverted" if chain["inverted"] else "true"))
    return "the pattern never returns on scan_out[%d], which reads %s from cycle %d on" % (
        chain["chain"], describe(samples, chain["latency"]), chain["latency"])


def connection(text, instance, pin):
    """Start, end and text of one pin's connection in an instance statement."""
    header = re.compile(r"%s\s+%s\s*\(" % (re.escape(instance["cell"]), re.escape(instance["raw"])))
    match = header.search(text)
    if not match:
        raise InputError("instance %s not found in the netlist text" % instance["name"])
    end = text.index(";", match.end())
    pins = list(re.finditer(r"\.%s\s*\(([^()]*)\)" % pin, text[match.end():end]))
    if len(pins) != 1:
        raise InputError("%s has %d %s connections" % (instance["name"], len(pins), pin))
    return match.end() + pins[0].start(1), match.end() + pins[0].end(1), pins[0].group(1)


def reconnect(text, instance, pin, net):
    start, end, _ = connection(text, instance, pin)
    return text[:start] + net + text[end:]


def edit(args, library):
    """Writes a copy of the netlist with faults or an inverter put into chains, each at
    the chain's middle flip-flop."""
    netlist = Netlist(args.netlist)
    design = Design(netlist, library)
    chains, faults = trace(design)
    if faults:
        report_trace(args.netlist, chains, faults)
        return 1
    text = netlist.text
    by_chain = {chain["chain"]: chain for chain in chains}
    for chain in args.cut:
        target = design.by_name[by_chain[chain]["middle"]]
        text = reconnect(text, target, "SCD", "1'b0")
        print("scan_shift: chain %d cut at %s, whose scan input is tied to 0" % (chain, target["name"]))
    for chain in args.unknown:
        target = design.by_name[by_chain[chain]["middle"]]
        text = reconnect(text, target, "SCD", "1'bx")
        print("scan_shift: chain %d gets an unknown scan input at %s" % (chain, target["name"]))
    for chain in args.skip:
        members = by_chain[chain]["members"]
        middle = len(members) // 2
        skipped, following = design.by_name[members[middle]], design.by_name[members[middle + 1]]
        text = reconnect(text, following, "SCD", connection(text, skipped, "SCD")[2])
        print("scan_shift: chain %d bypasses %s" % (chain, skipped["name"]))
    for name in args.unlink:
        text = unlink(text, design, name)
    for chain in args.invert:
        target = design.by_name[by_chain[chain]["middle"]]
        net = "scan_test_inverted_%d" % chain
        source = connection(text, target, "SCD")[2]
        text = reconnect(text, target, "SCD", net)
        header = re.search(r"\bmodule\s+egret_cet\b[^;]*;", text)
        text = text[:header.end()] + "\n wire %s;" % net + text[header.end():]
        closing = text.rindex("endmodule")
        text = text[:closing] + " sky130_fd_sc_hd__inv_1 %s_cell (.A(%s), .Y(%s));\n" % (net, source, net) \
            + text[closing:]
        print("scan_shift: chain %d gets an inverter ahead of %s" % (chain, target["name"]))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


def unlink(text, design, name):
    """Undoes a metal-only change's link of a spare flip-flop: its scan input goes back
    to its group's low tie, and the flip-flop after it takes the scan input it had."""
    flop = design.by_name.get(name)
    if flop is None or not design.is_scan(flop):
        raise InputError("%s is no scan flip-flop of the netlist" % name)
    group = re.match(r"(spare_g\d+)_", name)
    ties = sorted(net for net in design.driver if group and re.fullmatch(group.group(1) + r"_lo_\d+", net))
    if not ties:
        raise InputError("%s has no low tie of a spare group" % name)
    followers = [instance for net, _ in design.output_nets(flop) for instance, pin in design.loads.get(net, [])
                 if pin == "SCD" and design.is_scan(instance)]
    if len(followers) != 1:
        raise InputError("%s has %d scan flip-flops right after it" % (name, len(followers)))
    scan_input = connection(text, flop, "SCD")[2]
    text = reconnect(text, followers[0], "SCD", scan_input)
    text = reconnect(text, flop, "SCD", ties[0])
    print("scan_shift: %s unlinked, its scan input tied to %s and %s on %s" % (
        name, ties[0], followers[0]["name"], scan_input.strip()))
    return text


# chain description

def polarity(inverted):
    return "inverted" if inverted else "true"


def write_description(args, library):
    netlist = Netlist(args.netlist)
    chains, faults = trace(Design(netlist, library))
    edges = {}
    for chain in chains:
        if chain["falling"] == 0:
            edges[chain["chain"]] = "rising"
        elif chain["falling"] == chain["length"]:
            edges[chain["chain"]] = "falling"
        else:
            faults.append("chain %d has %d of %d flip-flops on the falling edge, and a description "
                          "gives one edge a chain" % (chain["chain"], chain["falling"], chain["length"]))
    if faults:
        report_trace(args.netlist, chains, faults)
        return 1

    with open(args.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    lines = ["# generated by scripts/scan_shift.py describe from the netlist and the cells' Liberty",
             "design egret_cet",
             "netlist sha256 %s" % digest,
             "chains %d" % len(chains),
             "flops %d" % sum(chain["length"] for chain in chains)]
    for chain in chains:
        index = chain["chain"]
        lines.append("chain %d scan_in[%d] scan_out[%d] %s %s %d %s" % (
            index, index, index, chain["clock"], edges[index], chain["length"], polarity(chain["inverted"])))
        for position, (name, cell, inverted) in enumerate(zip(chain["members"], chain["cells"], chain["parities"])):
            lines.append("flop %d %d %s %s %s" % (index, position, polarity(inverted), cell, name))
    lines.append("end")

    # a failed run must not leave a description that looks whole
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    partial = args.out + ".partial"
    with open(partial, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, args.out)
    print("scan_shift: %d chains of %d flip-flops in all described in %s" % (
        len(chains), sum(chain["length"] for chain in chains), args.out))
    return 0


def read_description(path):
    """Chains of a description, each with its header fields and its flip-flops as
    (polarity, cell, instance) in chain order."""
    header = {}
    chains = []
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = "%s line %d" % (path, number)
        try:
            if ended:
                raise ValueError("text after end")
            if words[0] in ("design", "netlist", "chains", "flops") and not chains:
                header[words[0]] = words[1:]
            elif words[0] == "chain" and len(words) == 8:
                index = int(words[1])
                if index != len(chains) or words[2] != "scan_in[%d]" % index or words[3] != "scan_out[%d]" % index:
                    raise ValueError("chain %d out of order or with other ports" % index)
                if words[5] not in ("rising", "falling") or words[7] not in ("true", "inverted"):
                    raise ValueError("unknown edge or polarity")
                chains.append({"chain": index, "scan_in": words[2], "scan_out": words[3], "clock": words[4],
                               "edge": words[5], "length": int(words[6]), "polarity": words[7], "flops": []})
            elif words[0] == "flop" and len(words) == 6 and chains:
                chain = chains[-1]
                if int(words[1]) != chain["chain"] or int(words[2]) != len(chain["flops"]):
                    raise ValueError("flip-flop out of order")
                if words[3] not in ("true", "inverted"):
                    raise ValueError("unknown polarity")
                chain["flops"].append((words[3], words[4], words[5]))
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise InputError("%s: %s: %s" % (where, error, line.strip()))
    if not ended:
        raise InputError("%s has no end line" % path)
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise InputError("%s: chain %d lists %d flip-flops and gives its length as %d" % (
                path, chain["chain"], len(chain["flops"]), chain["length"]))
    total = sum(chain["length"] for chain in chains)
    if header.get("chains") != [str(len(chains))] or header.get("flops") != [str(total)] or len(chains) != CHAINS:
        raise InputError("%s holds %d chains of %d flip-flops, which its header or the block's %d chains "
                         "contradict" % (path, len(chains), total, CHAINS))
    names = [name for chain in chains for _, _, name in chain["flops"]]
    if len(set(names)) != len(names):
        repeated = collections.Counter(names).most_common(1)[0][0]
        raise InputError("%s lists %s more than once" % (path, repeated))
    return header, chains


def state_pin(library, cell_name):
    """The output pin that gives a flip-flop's state uninverted."""
    cell = library.get(cell_name)
    if cell is None or cell["state"] is None:
        raise InputError("%s is no flip-flop of the Liberty" % cell_name)
    pins = [pin for pin, function in cell["function"].items()
            if cell["pins"].get(pin) == "output" and function.replace(" ", "").strip("()") == cell["state"]]
    if len(pins) != 1:
        raise InputError("%s has %d outputs of its state %s" % (cell_name, len(pins), cell["state"]))
    return pins[0]


def references(args, library):
    """Writes the testbench's include of hierarchical references to every flip-flop of a
    description, in name order, so that it is the same for any order of the same flip-flops."""
    header, chains = read_description(args.chains)
    models = model_files(args)
    with open(args.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    flops = sorted((name, cell) for chain in chains for _, cell, name in chain["flops"])
    for name, _ in flops:
        if re.search(r'["\\\s]', name):
            raise InputError("instance name %s cannot be written as a string" % name)

    lines = ["// generated by scripts/scan_shift.py references from a scan chain description",
             "localparam int FLOPS = %d;" % len(flops),
             "wire [FLOPS-1:0] flop_state;"]
    lines += ["assign flop_state[%d] = dut.\\%s .%s;" % (index, name, state_pin(library, cell))
              for index, (name, cell) in enumerate(flops)]
    lines.append("function automatic void map_flops(ref int index [string]);")
    lines += ['  index["%s"] = %d;' % (name, index) for index, (name, _) in enumerate(flops)]
    lines.append("endfunction")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "egret_cet_chain_flops.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    write_files(args.out, args.netlist, models)
    with open(os.path.join(args.out, "plusargs"), "w") as handle:
        handle.write("+chains=%s\n" % os.path.abspath(args.chains))
    print("scan_shift: references to %d flip-flops of %s, described from %s netlist" % (
        len(flops), args.chains, "this" if header.get("netlist") == ["sha256", digest] else "another"))
    return 0


def swap(args):
    """Writes a copy of a description with two neighbouring flip-flops of one chain
    exchanged, polarity staying with the position."""
    _, chains = read_description(args.chains)
    flops = chains[args.chain]["flops"]
    if not 0 <= args.position < len(flops) - 1:
        raise InputError("chain %d has no positions %d and %d" % (args.chain, args.position, args.position + 1))
    first, second = "flop %d %d " % (args.chain, args.position), "flop %d %d " % (args.chain, args.position + 1)
    lines = read_text(args.chains).splitlines()
    at = [index for index, line in enumerate(lines) if line.startswith((first, second))]
    words = [lines[index].split() for index in at]
    words[0][4:], words[1][4:] = words[1][4:], words[0][4:]
    for index, swapped in zip(at, words):
        lines[index] = " ".join(swapped)
    with open(args.out, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")
    print("scan_shift: chain %d positions %d and %d swapped (%s and %s)" % (
        args.chain, args.position, args.position + 1, flops[args.position][2], flops[args.position + 1][2]))
    return 0


SPARES = ""
USED_SPARES = set()


def main():
    global SPARES, USED_SPARES
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spares", default="", help="pattern of spare flip-flops, which stand in no chain")
    parser.add_argument("--used-spares", help="netlist report of a metal-only change, whose spare flip-flops "
                        "must stand in a chain while the other spares stand in none")
    commands = parser.add_subparsers(dest="command", required=True)

    for name in ("trace", "prepare", "edit"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True, help="placed or routed netlist of egret_cet")
        command.add_argument("--liberty", required=True, help="Liberty of sky130_fd_sc_hd")
    prepare_command = commands.choices["prepare"]
    prepare_command.add_argument("--expect", help="netlist whose chains the simulation must show "
                                 "(default: the simulated one)")
    prepare_command.add_argument("--cell-models", required=True, help="folder of the cells' Verilog models")
    prepare_command.add_argument("--sram-models", required=True, help="folder of the SRAMs' Verilog models")
    prepare_command.add_argument("--out", required=True, help="run folder")
    edit_command = commands.choices["edit"]
    for fault, text in (("cut", "tie a scan input to 0"), ("unknown", "tie a scan input to x"),
                        ("skip", "bypass a flip-flop"), ("invert", "add an inverter")):
        edit_command.add_argument("--" + fault, type=int, action="append", default=[], metavar="CHAIN",
                                  choices=range(CHAINS), help=text + " in the middle of CHAIN")
    edit_command.add_argument("--unlink", action="append", default=[], metavar="FLOP",
                              help="take a spare flip-flop out of its chain")
    edit_command.add_argument("--out", required=True, help="netlist to write")
    describe_command = commands.add_parser("describe")
    describe_command.add_argument("--netlist", required=True, help="placed or routed netlist of egret_cet")
    describe_command.add_argument("--liberty", required=True, help="Liberty of sky130_fd_sc_hd")
    describe_command.add_argument("--out", required=True, help="chain description to write")
    references_command = commands.add_parser("references")
    references_command.add_argument("--chains", required=True, help="chain description")
    references_command.add_argument("--netlist", required=True, help="netlist to simulate")
    references_command.add_argument("--liberty", required=True, help="Liberty of sky130_fd_sc_hd")
    references_command.add_argument("--cell-models", required=True, help="folder of the cells' Verilog models")
    references_command.add_argument("--sram-models", required=True, help="folder of the SRAMs' Verilog models")
    references_command.add_argument("--out", required=True, help="run folder")
    swap_command = commands.add_parser("swap")
    swap_command.add_argument("--chains", required=True, help="chain description")
    swap_command.add_argument("--chain", type=int, required=True, choices=range(CHAINS))
    swap_command.add_argument("--position", type=int, required=True, help="first of the two positions")
    swap_command.add_argument("--out", required=True, help="description to write")
    check_command = commands.add_parser("check")
    check_command.add_argument("--out", required=True, help="run folder")
    check_command.add_argument("--log", required=True, help="simulation log")
    commands.add_parser("used-spares", help="list the spare flip-flops of --used-spares")
    args = parser.parse_args()
    SPARES = args.spares

    try:
        if args.used_spares:
            USED_SPARES = read_used_spares(args.used_spares)
        if args.command == "used-spares":
            if not args.used_spares:
                raise InputError("used-spares needs --used-spares")
            print("\n".join(sorted(USED_SPARES)))
            return 0
        if args.command == "check":
            return check(args)
        if args.command == "swap":
            return swap(args)
        library = read_liberty(args.liberty)
        if args.command == "trace":
            chains, faults = trace(Design(Netlist(args.netlist), library))
            report_trace(args.netlist, chains, faults)
            return 1 if faults else 0
        if args.command == "prepare":
            return prepare(args, library)
        if args.command == "describe":
            return write_description(args, library)
        if args.command == "references":
            return references(args, library)
        return edit(args, library)
    except InputError as error:
        print("scan_shift: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
