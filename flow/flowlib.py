"""Shared readers for the flow's Python steps: settings, gate netlists, Liberty areas, LEF sizes."""

import json
import math
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))


class FlowError(Exception):
    pass


def settings(path=os.path.join(HERE, "settings.tcl")):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                name, value = match.groups()
                try:
                    values[name] = float(value) if re.fullmatch(r"-?[\d.]+", value) else value
                except ValueError:
                    values[name] = value
    if not values:
        raise FlowError("no setting read from %s" % path)
    return values


def instances(netlist):
    """[(cell, instance)] of the top module of a flat gate netlist."""
    if not os.path.isfile(netlist):
        raise FlowError("netlist %s is missing" % netlist)
    found = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                found.append((match.group(1), name))
    if not found:
        raise FlowError("no instance found in %s" % netlist)
    return found


NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")


def connections(netlist):
    """[(cell, instance, {pin: net})] of a flat gate netlist, bus pins split into bits."""
    if not os.path.isfile(netlist):
        raise FlowError("netlist %s is missing" % netlist)
    with open(netlist) as handle:
        text = handle.read()
    found = []
    header = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
    for match in header.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", body, re.S):
            nets = [token.lstrip("\\") for token in NET_TOKEN.findall(pin.group(2))]
            if pin.group(2).strip().startswith("{"):
                for bit, net in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin.group(1), bit)] = net
            elif nets:
                pins[pin.group(1)] = nets[0]
        found.append((cell, name.lstrip("\\"), pins))
    if not found:
        raise FlowError("no instance found in %s" % netlist)
    return found


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    if not areas:
        raise FlowError("no cell area in %s" % " ".join(paths))
    return areas


def lef_macros(paths):
    """{macro: {"size": (w, h), "pins": {pin: [(layer, x0, y0, x1, y1)]}}} of the LEF files."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                shapes = []
                layer = None
                for line in pin.group(2).splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if found and layer:
                        shapes.append((layer,) + tuple(float(v) for v in found.groups()))
                pins[pin.group(1)] = shapes
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
                            "pins": pins}
    return macros


def read_json(path):
    if not os.path.isfile(path):
        raise FlowError("%s is missing" % path)
    with open(path) as handle:
        return json.load(handle)


def write_json(path, value):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        json.dump(value, handle, indent=1, sort_keys=True)
        handle.write("\n")


def snap(value, pitch, offset=0.0, mode="nearest"):
    steps = (value - offset) / pitch
    if mode == "down":
        steps = math.floor(steps + 1e-9)
    elif mode == "up":
        steps = math.ceil(steps - 1e-9)
    else:
        steps = round(steps)
    return round(offset + steps * pitch, 4)


def scan_twin(cell, available):
    """The scan flip-flop or clock gate that takes the place of a cell, or None."""
    match = re.match(r"(sky130_fd_sc_hd__)(df\w+|edf\w+|dlclkp)(_\d+)$", cell)
    if not match:
        return None
    twin = match.group(1) + "s" + match.group(2) + match.group(3)
    return twin if twin in available else None
