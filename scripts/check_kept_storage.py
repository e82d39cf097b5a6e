#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys
import time

from check_dft import counted, read_library, unread_statements
from scan_shift import InputError, Design, Netlist, read_text, stage_of

SHOWN = 5


# cell library

def read_test_pins(path, cells):
    """Adds the scan pins of each flip-flop's test_cell and the enable pins of each clock gate."""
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
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if attribute and len(stack) >= 3 and kinds[1] == "cell" and stack[1][1] in cells:
            cell = cells[stack[1][1]]
            key, value = attribute.group(1), attribute.group(2).strip()
            if kinds[2:] == ("pin",) and key == "clock_gate_enable_pin" and value == "true":
                cell["enable_pins"].add(stack[2][1])
            elif kinds[2:] == ("test_cell", "pin") and key == "signal_type" and value.startswith("test_scan") \
                    and value != "test_scan_out" and value != "test_scan_out_inverted":
                cell["scan_pins"].add(stack[3][1])
        for _ in range(text.count("}")):
            if stack:
                stack.pop()
    return cells


def load_library(liberty, macro_liberties):
    library, macros = read_library(liberty, macro_liberties)
    for cell in library.values():
        cell.update({"scan_pins": set(), "enable_pins": set()})
    for path in [liberty] + macro_liberties:
        read_test_pins(path, library)
    for name, cell in library.items():
        if cell["gating"] and (cell["gate_clock"] is None or len(cell["enable_pins"]) != 1):
            raise InputError("clock gate %s has no clock pin or not exactly one enable pin" % name)
    return library, macros


# only * and ? are wildcards, so that bit and generate indices stay literal

def compile_pattern(pattern):
    text = pattern.lstrip("\\")
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in text) + r"\Z")


# cones

class Cones:
    def __init__(self, netlist, library, macros):
        self.netlist = netlist
        self.library = library
        self.macros = macros
        self.design = Design(netlist, library)
        for instance in netlist.instances:
            cell = library[instance["cell"]]
            for pin, bits in instance["pins"].items():
                if cell["buses"].get(pin) == "output":
                    for index, bit in enumerate(reversed(bits)):
                        self.design.driver.setdefault(bit, (instance, "%s[%d]" % (pin, index)))
        self.cache = {}

    def kind(self, instance):
        cell = self.library[instance["cell"]]
        if instance["cell"] in self.macros:
            return "macro"
        if cell["gating"]:
            return "gate"
        if cell["groups"]:
            return "register"
        return "logic"

    def resolve(self, net):
        seen = set()
        while net in self.design.alias_driver and net not in seen:
            seen.add(net)
            net = self.design.alias_driver[net]
        return net

    def input_port(self, net):
        name = re.sub(r"\[\d+\]$", "", net)
        return self.netlist.ports.get(name) == "input"

    def traced_pins(self, instance):
        """Input pins whose cone counts: all but the asynchronous and scan pins, and of a
        clock gate only its clock and enable."""
        cell = self.library[instance["cell"]]
        if cell["gating"]:
            return [cell["gate_clock"]] + sorted(cell["enable_pins"])
        skipped = set(cell["asynchronous"]) | cell["scan_pins"]
        pins = [pin for pin, direction in sorted(cell["pins"].items()) if direction == "input" and pin not in skipped]
        pins += [bus for bus, direction in sorted(cell["buses"].items()) if direction == "input"]
        return pins

    def nets(self, instance, pin):
        return instance["pins"].get(pin, [])

    def cone(self, net):
        """(registers, macros, undriven nets) behind a net, through logic and clock gates."""
        net = self.resolve(net)
        if net in self.cache:
            return self.cache[net]
        registers = set()
        macros = set()
        undriven = set()
        pending = [net]
        seen = set()
        while pending:
            current = self.resolve(pending.pop())
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("'"):
                continue
            source = self.design.driver.get(current)
            if source is None:
                if not self.input_port(current):
                    undriven.add(current)
                continue
            instance, _ = source
            kind = self.kind(instance)
            if kind == "register":
                registers.add(instance["name"])
                continue
            if kind == "macro":
                macros.add(instance["name"])
                continue
            for pin in self.traced_pins(instance):
                pending += self.nets(instance, pin)
        result = (frozenset(registers), frozenset(macros), frozenset(undriven))
        self.cache[net] = result
        return result

    def constant(self, net):
        """0 or 1 where a net is a literal or a tie cell's output, through buffers and inverters."""
        parity = 0
        for _ in range(64):
            net = self.resolve(net)
            if net.startswith("'"):
                return int(net[1]) ^ parity if net[1] in "01" else None
            source = self.design.driver.get(net)
            if source is None:
                return None
            instance, pin = source
            cell = self.library[instance["cell"]]
            function = cell["function"].get(pin, "").strip().strip("()")
            if function in ("0", "1") and not cell["groups"]:
                return int(function) ^ parity
            stage = stage_of(cell)
            bits = self.nets(instance, stage[0]) if stage else []
            if len(bits) != 1:
                return None
            parity ^= stage[2]
            net = bits[0]
        return None

    def live_asynchronous(self, instance):
        """(pin, origin) of each asynchronous set or reset pin that is not on a constant."""
        cell = self.library[instance["cell"]]
        live = []
        for pin in sorted(cell["asynchronous"]):
            bits = self.nets(instance, pin)
            if len(bits) != 1:
                live.append((pin, "an unconnected pin"))
            elif self.constant(bits[0]) is None:
                live.append((pin, self.origin(bits[0])))
        return live

    def origin(self, net):
        """The port or the instance behind a net, past buffers and inverters."""
        for _ in range(64):
            net = self.resolve(net)
            source = self.design.driver.get(net)
            if source is None:
                return net
            instance, _ = source
            stage = stage_of(self.library[instance["cell"]])
            bits = self.nets(instance, stage[0]) if stage else []
            if len(bits) != 1:
                return instance["name"]
            net = bits[0]
        return net


# kept elements

def kept_registers(netlist, cones, patterns):
    """[(pattern, [register instances])] with each pattern's flip-flops and latches."""
    selected = []
    for pattern in patterns:
        matcher = compile_pattern(pattern)
        matched = [instance for instance in netlist.instances if matcher.match(instance["name"])]
        registers = [instance for instance in matched if cones.kind(instance) == "register"]
        if not matched:
            raise InputError("kept pattern %s matches nothing" % pattern)
        if not registers:
            raise InputError("kept pattern %s matches %s and no register" % (pattern, counted(len(matched), "cell")))
        selected.append((pattern, registers))
    return selected


def kept_macro_pins(netlist, cones, library, specifications):
    """[(pattern, [(macro instance, [pins])])] of each INSTANCE:PIN,PIN specification."""
    selected = []
    for specification in specifications:
        if ":" not in specification:
            raise InputError("macro pins %s are not INSTANCE:PIN,PIN" % specification)
        pattern, pin_list = specification.rsplit(":", 1)
        pins = [pin for pin in pin_list.split(",") if pin]
        matcher = compile_pattern(pattern)
        matched = [instance for instance in netlist.instances if matcher.match(instance["name"])]
        if not matched:
            raise InputError("kept macro pattern %s matches nothing" % pattern)
        members = []
        for instance in matched:
            if cones.kind(instance) != "macro":
                raise InputError("kept macro pattern %s matches %s, a %s" % (pattern, instance["name"], instance["cell"]))
            cell = library[instance["cell"]]
            for pin in pins:
                direction = cell["pins"].get(pin) or cell["buses"].get(pin)
                if direction != "input":
                    raise InputError("%s has no input pin %s" % (instance["cell"], pin))
                if not instance["pins"].get(pin):
                    raise InputError("pin %s of %s is not connected" % (pin, instance["name"]))
            members.append((instance, pins))
        selected.append((pattern, members))
    return selected


def pin_bits(instance, pin, cell):
    """(label, net) of each bit on a pin, buses by index."""
    bits = instance["pins"].get(pin, [])
    if pin in cell["buses"]:
        return [("%s[%d]" % (pin, index), bit) for index, bit in enumerate(reversed(bits))]
    return [(pin, bit) for bit in bits]


# check

def check(args):
    started = time.time()
    library, macros = load_library(args.liberty, args.macro_liberty)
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
    if not args.kept and not args.macro_pins:
        raise InputError("no kept pattern given")

    cones = Cones(netlist, library, macros)
    by_name = cones.design.by_name
    groups = [(pattern, [(instance, None) for instance in registers])
              for pattern, registers in kept_registers(netlist, cones, args.kept)]
    groups += kept_macro_pins(netlist, cones, library, args.macro_pins)

    # every kept element, its own resets and the cones of its pins
    failures = []
    reached = set()
    reached_macros = set()
    undriven = set()
    elements = 0
    macro_bits = 0
    for pattern, members in groups:
        for instance, pins in members:
            elements += 1
            cell = library[instance["cell"]]
            if pins is None:
                pins = cones.traced_pins(instance)
                for pin, origin in cones.live_asynchronous(instance):
                    failures.append((pattern, instance["name"], pin, instance["name"], pin, origin, "own"))
            for pin in pins:
                for label, net in pin_bits(instance, pin, cell):
                    macro_bits += instance["cell"] in macros
                    registers, storage, loose = cones.cone(net)
                    reached |= registers
                    reached_macros |= storage
                    undriven |= {(instance["name"], label, item) for item in loose}
                    for register in sorted(registers):
                        for reset_pin, origin in cones.live_asynchronous(by_name[register]):
                            failures.append((pattern, instance["name"], label, register, reset_pin, origin, "cone"))
    if undriven:
        listed = sorted(undriven)
        raise InputError("%s in the cones of kept elements, first %s" % (
            counted(len(listed), "undriven net"), "; ".join("%s of %s.%s" % (net, name, pin)
                                                            for name, pin, net in listed[:SHOWN])))

    # one line for each pattern and register, naming the first kept element it reaches
    grouped = collections.OrderedDict()
    for pattern, element, pin, register, reset_pin, origin, how in failures:
        grouped.setdefault((pattern, register, reset_pin, origin, how), []).append((element, pin))
    sizes = {pattern: len(members) for pattern, members in groups}
    for (pattern, register, reset_pin, origin, how), hits in grouped.items():
        elements_hit = sorted({element for element, _ in hits})
        element, pin = hits[0]
        if how == "own":
            print("FAIL  %s: kept register %s has its own %s from %s" % (pattern, element, reset_pin, origin))
            continue
        print("FAIL  %s: %d of %d reach %s (%s from %s), first %s through %s" % (
            pattern, len(elements_hit), sizes[pattern], register, reset_pin, origin, element, pin))

    failing = {register for _, register, _, _, _ in grouped}
    tied = [name for name in reached if library[by_name[name]["cell"]]["asynchronous"] and name not in failing]
    print("kept-storage: %s (%s), %s and %s in their cones, %d of them with tied and %d with live "
          "asynchronous pins, %s" % (
              counted(elements, "kept element"),
              ", ".join("%s %d" % (pattern, size) for pattern, size in sizes.items()),
              counted(len(reached), "register"), counted(len(reached_macros), "macro"), len(tied),
              len(failing & reached), counted(len(grouped), "failure")))
    print("kept-storage: %s, %d cells, %d macro pin bits, %d failing pairs of kept element and register, %.0f s" % (
        args.netlist, len(netlist.instances), macro_bits, len(failures), time.time() - started))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("# generated by scripts/check_kept_storage.py from %s\n" % args.netlist)
            for pattern, element, pin, register, reset_pin, origin, _ in failures:
                handle.write("%s %s %s %s.%s %s\n" % (pattern, element, pin, register, reset_pin, origin))
    print("kept-storage: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="storage kept through a reset, checked on a gate netlist")
    parser.add_argument("--netlist", required=True, help="gate netlist of egret_cet")
    parser.add_argument("--liberty", required=True, help="Liberty of sky130_fd_sc_hd")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of an SRAM macro")
    parser.add_argument("--kept", action="append", default=[],
                        help="instance pattern of kept registers; * and ? are wildcards, brackets are literal")
    parser.add_argument("--macro-pins", action="append", default=[],
                        help="INSTANCE:PIN,PIN of kept macros, with the instance as a pattern")
    parser.add_argument("--report", help="file for every kept element and register that fail")
    args = parser.parse_args()
    try:
        return check(args)
    except InputError as error:
        print("FAIL  inputs: %s" % error)
        print("kept-storage: FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
