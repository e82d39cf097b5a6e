#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import math
import os
import re
import sys
import tomllib

UNITS = [
    "u_core.u_equalizer",
    "u_core.u_former",
    "u_core.u_interpolator",
    "u_core.u_predictor",
    "u_core.u_estimator",
    "u_fifo",
    "u_front",
    "u_config",
    "u_output",
    "u_core",
]
GRID_MACROS = "u_core.u_predictor grid macros"
CLOCK_TREE = "clock tree"
REST = "the rest"
UNIT_ROWS = UNITS[:3] + ["u_core.u_predictor", GRID_MACROS] + UNITS[4:] + [CLOCK_TREE, REST]
CLOCK_PORTS = ("core_clk", "in_clk")
ENABLE_TYPES = ("_DFFE_",)
CONE_DEPTH = 3
CONE_LEAVES = 14


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def table(title, header, rows, note=None):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), ""]
    if note:
        lines += [note, ""]
    lines.append(rule)
    for index, row in enumerate(text):
        cells = [cell.ljust(width) if column == 0 else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines += [rule, ""]
    print("\n".join(lines))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


# run figures

def read_report(path):
    with open(need_file(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path}: not JSON ({error})")
    power = report.get("checks", {}).get("power")
    if power is None:
        fail(f"{path}: no power check")
    if power.get("status") != "pass":
        fail(f"{path}: the power check did not pass ({power.get('status')})")
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: figure {key} missing")
    corner = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    return figures, corner[0] if corner else ""


def read_instances(path):
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    instances = {}
    with open(need_file(path)) as handle:
        first = handle.readline().rstrip("\n")
        if first != header:
            fail(f"{path}:1: header is not '{header}'")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: line cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power value is not a number")
            # internal power may be negative, as the kit's tables are
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: power is not finite")
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_component_count(path):
    with open(need_file(path)) as handle:
        for line in handle:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    fail(f"{path}: no COMPONENTS section")


def read_groups(path):
    groups = {}
    clocks = {}
    finished = False
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("GROUP "):
                fields = line.split(" ", 2)
                if len(fields) != 3 or fields[1] not in ("clock", "sequential"):
                    fail(f"{path}:{number}: unreadable group line")
                groups.setdefault(fields[2].rstrip("\n"), set()).add(fields[1])
            elif line.startswith("CLOCK "):
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}:{number}: unreadable clock line")
                try:
                    clocks[fields[1]] = (float(fields[2]), int(fields[3]))
                except ValueError:
                    fail(f"{path}:{number}: unreadable clock line")
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
    if not finished:
        fail(f"{path}: the clock script did not finish")
    for port in CLOCK_PORTS:
        if port not in clocks:
            fail(f"{path}: no CLOCK line for {port}")
    return groups, clocks


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applied = False
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("set "):
                match = pattern.match(line)
                if not match:
                    fail(f"{path}:{number}: unreadable activity line")
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    fail(f"{path}:{number}: activity is not a number")
                activity[match.group(1).replace("\\", "")] = (density, duty)
            elif line.startswith("foreach ") and "set_power_pin_activity" in line:
                applied = True
    if not applied:
        fail(f"{path}: no line that applies the activity (file cut short?)")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_clock_pins(path):
    header = "instance\tcell\tclock_pin_internal_w"
    values = {}
    with open(need_file(path)) as handle:
        if handle.readline().rstrip("\n") != header:
            fail(f"{path}:1: header is not '{header}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not line.endswith("\n"):
                fail(f"{path}:{number}: unreadable line")
            try:
                values[fields[0]] = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: power is not a number")
    return values


# cells and netlist

def read_cell_library(path):
    cells = {}
    cell = pin = None
    depth = 0
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([\w]+)"?\s*\)')
    with open(need_file(path)) as handle:
        for line in handle:
            match = cell_pattern.match(line)
            if match and depth == 1:
                cell = cells.setdefault(match.group(1), {"pins": {}, "sequential": False})
            match = pin_pattern.match(line)
            if match and cell is not None and depth == 2:
                pin = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None})
            if cell is not None and depth == 2 and re.match(r"^\s*(ff|latch|clock_gating_integrated_cell)\b", line):
                cell["sequential"] = True
            if pin is not None and depth == 3:
                match = re.match(r'^\s*direction\s*:\s*"?(\w+)"?', line)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                if match:
                    pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if depth < 3:
                pin = None
            if depth < 2:
                cell = None
    if not cells:
        fail(f"{path}: no cells")
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\)\s+\(", ")&(", expression)
    try:
        return compile(expression, text, "eval")
    except SyntaxError:
        return None


def read_netlist(path):
    with open(need_file(path)) as handle:
        text = handle.read()
    instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    module = re.search(r"^module\s+\w+\s*\(", text, re.M)
    if not module:
        fail(f"{path}: no module")
    body = text[module.end():]
    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if bus:
                high, low = (int(value) for value in bus[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for match in instance_pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.lstrip("\\").strip() for pin, net in pin_pattern.findall(connections)}
        instances[name.lstrip("\\")] = (cell, pins)
    declared = len([cell for cell in re.findall(r"^\s*(\w+)\s+\S+\s*\(", body, re.M)
                    if cell not in ("module", "input", "output", "wire", "assign")])
    if declared != len(instances):
        fail(f"{path}: read {len(instances)} instances of {declared}")
    if "endmodule" not in body:
        fail(f"{path}: no endmodule (file cut short?)")
    return ports, instances


class Network:
    def __init__(self, ports, instances, library, macros):
        self.ports = ports
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            outputs = self.outputs(cell, macros)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def outputs(self, cell, macros):
        if cell in macros:
            return macros[cell]["outputs"]
        if cell not in self.library:
            fail(f"cell {cell} is in no Liberty file read")
        return {pin for pin, data in self.library[cell]["pins"].items() if data["direction"] == "output"}

    def cell(self, name):
        return self.instances[name][0]

    def is_gate(self, name):
        return "dlclkp" in self.cell(name)

    def buffer_sense(self, name):
        # a one-input cell whose output is its input or its complement
        cell = self.library.get(self.cell(name))
        if cell is None or cell["sequential"]:
            return None
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [data["function"] for data in cell["pins"].values() if data["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0] is None:
            return None
        function = outputs[0].replace(" ", "").strip("()")
        if function == inputs[0]:
            return (inputs[0], False)
        if function in ("!" + inputs[0], f"!({inputs[0]})"):
            return (inputs[0], True)
        return None

    def root(self, net):
        inverted = False
        while net in self.driver:
            name, _ = self.driver[net]
            sense = self.buffer_sense(name)
            if sense is None:
                break
            net = self.instances[name][1][sense[0]]
            inverted ^= sense[1]
        return net, inverted


# clock tracing

def trace_clock(network, net):
    levels = 0
    while True:
        if net in CLOCK_PORTS:
            return ("port", net, levels)
        if net not in network.driver:
            return ("undriven", net, levels)
        name, _ = network.driver[net]
        levels += 1
        if network.is_gate(name):
            return ("gate", name, levels)
        sense = network.buffer_sense(name)
        if sense is None:
            return ("other", network.cell(name), levels)
        net = network.instances[name][1][sense[0]]


def clock_tree(network, port):
    # every buffer, inverter and gate fed from the port, with its level
    level = {}
    frontier = [(port, 0)]
    sinks = collections.Counter()
    while frontier:
        following = []
        for net, depth in frontier:
            for name, pin in network.loads.get(net, []):
                if network.is_gate(name) and pin == "CLK" or network.buffer_sense(name):
                    if name in level:
                        continue
                    level[name] = depth + 1
                    cell, pins = network.instances[name]
                    output = [net for pin, net in pins.items() if pin in ("X", "Y", "GCLK")]
                    following += [(net, depth + 1) for net in output]
                elif pin in ("CLK", "CLK_N", "clk0", "clk1"):
                    sinks[depth] += 1
        frontier = following
    return level, sinks


# enables built as logic

def enable_of(network, flop):
    cell, pins = network.instances[flop]
    state, _ = network.root(pins["Q"])
    start, start_inverted = network.root(pins["D"])
    nodes = {}
    queue = collections.deque([(start, 0)])
    pending = {start}
    while queue:
        net, depth = queue.popleft()
        pending.discard(net)
        if net in nodes:
            continue
        node = None
        if net != state and net in network.driver and depth < CONE_DEPTH:
            name, pin = network.driver[net]
            library_cell = network.library.get(network.cell(name))
            if library_cell and not library_cell["sequential"]:
                function = library_cell["pins"][pin]["function"] or ""
                inputs = {input_pin: network.root(input_net)
                          for input_pin, input_net in network.instances[name][1].items()
                          if library_cell["pins"][input_pin]["direction"] == "input"}
                if function.strip() in ("0", "1"):
                    node = ("constant", int(function.strip()), depth)
                elif inputs and compile_function(function) is not None:
                    fresh = {root for root, _ in inputs.values() if root not in nodes and root not in pending}
                    leaves = sum(1 for value in nodes.values() if value[0] == "leaf")
                    if leaves + len(pending) + len(fresh) <= CONE_LEAVES:
                        node = ("cell", compile_function(function), inputs, depth)
                        for root, _ in inputs.values():
                            if root not in nodes and root not in pending:
                                pending.add(root)
                                queue.append((root, depth + 1))
        nodes[net] = node or ("leaf", depth)
    leaves = [net for net, node in nodes.items() if node[0] == "leaf"]
    if state not in leaves:
        return []
    width = 1 << len(leaves)
    mask = (1 << width) - 1
    patterns = {}
    for position, leaf in enumerate(leaves):
        block = 1 << position
        word = 0
        for start_bit in range(block, width, 2 * block):
            word |= ((1 << block) - 1) << start_bit
        patterns[leaf] = word

    def evaluate(forced):
        values = {}

        def value(net):
            if net in forced:
                return forced[net]
            if net in values:
                return values[net]
            node = nodes[net]
            if node[0] == "leaf":
                result = patterns[net]
            elif node[0] == "constant":
                result = mask if node[1] else 0
            else:
                scope = {pin: value(root) ^ (mask if inverted else 0)
                         for pin, (root, inverted) in node[2].items()}
                result = eval(node[1], {}, scope) & mask
            values[net] = result
            return result
        result = value(start)
        return result ^ mask if start_inverted else result

    target = patterns[state]
    found = []
    for net, node in nodes.items():
        if net == state or node[0] == "constant":
            continue
        for hold in (0, 1):
            if evaluate({net: mask if hold else 0}) == target and \
                    evaluate({net: 0 if hold else mask}) != target:
                found.append((node[-1], net, hold))
    return found


def duty_of(network, activity, net):
    if net in network.ports:
        key = net
    elif net in network.driver:
        name, pin = network.driver[net]
        key = f"{name}.{pin}"
    else:
        fail(f"net {net} has no driver")
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key][1]


# macros

def braced(text, position, path):
    depth, end = 1, position
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    if depth:
        fail(f"{path}: a group is not closed (file cut short?)")
    return text[position:end - 1]


def liberty_cell(path):
    with open(need_file(path)) as handle:
        for line in handle:
            match = re.match(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                return match.group(1)
    fail(f"{path}: no cell")


def read_macro_liberty(path):
    with open(need_file(path)) as handle:
        text = handle.read()
    name = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not name:
        fail(f"{path}: no cell")
    units = {}
    for key in ("voltage_unit", "capacitive_load_unit", "leakage_power_unit"):
        match = re.search(rf"{key}\s*[:(]\s*\"?([^;\")]+)", text)
        if not match:
            fail(f"{path}: no {key}")
        units[key] = match.group(1).replace(" ", "").replace(",", "")
    clocks = {}
    for pin in ("clk0", "clk1"):
        start = re.search(rf"\bpin\s*\(\s*{pin}\s*\)\s*\{{", text)
        if not start:
            fail(f"{path}: no pin {pin}")
        block = braced(text, start.end(), path)
        groups = []
        for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", block):
            body = braced(block, group.end(), path)
            when = re.search(r'when\s*:\s*"([^"]*)"', body)
            rise = re.search(r'rise_power\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"', body)
            fall = re.search(r'fall_power\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"', body)
            if not (when and rise and fall):
                fail(f"{path}: pin {pin} has an internal_power group that can't be read")
            try:
                groups.append((when.group(1), float(rise.group(1)), float(fall.group(1))))
            except ValueError:
                fail(f"{path}: pin {pin} has an internal_power value that is not a number")
        if not groups:
            fail(f"{path}: pin {pin} has no internal_power group")
        clocks[pin] = groups
    outputs = set()
    for bus in re.finditer(r"\bbus\s*\(\s*(\w+)\s*\)\s*\{[^}]*?direction\s*:\s*output", text, re.S):
        outputs.add(bus.group(1))
    pins_out = set()
    for bus in outputs:
        width = re.search(rf"pin\s*\(\s*{bus}\[(\d+):(\d+)\]", text)
        if not width:
            fail(f"{path}: bus {bus} has no bit range")
        high, low = int(width.group(1)), int(width.group(2))
        pins_out |= {f"{bus}[{bit}]" for bit in range(low, high + 1)}
    return name.group(1), {"units": units, "clocks": clocks, "outputs": pins_out}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of the sign-off power run")
    parser.add_argument("--clock-pins", required=True, help="table from power_report.tcl")
    parser.add_argument("--limits", default="signoff/egret_cet.limits.toml")
    parser.add_argument("--std-liberty", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--groups", type=int, default=30, help="least number of enable groups listed")
    arguments = parser.parse_args()

    run = arguments.run
    figures, corner = read_report(os.path.join(run, "report.json"))
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    components = read_component_count(os.path.join(run, "layout", "final.def"))
    if len(instances) != components:
        fail(f"instances.tsv holds {len(instances)} instances, the layout's DEF {components}")
    groups, clock_figures = read_groups(os.path.join(run, "power", "clocks.log"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    clock_pins = read_clock_pins(arguments.clock_pins)
    with open(need_file(arguments.limits), "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{arguments.limits}: no power.macro_mw")
    library = read_cell_library(arguments.std_liberty)
    ports, netlist = read_netlist(os.path.join(run, "layout", "final.v"))
    used_cells = {cell for cell, _ in netlist.values()}
    macros = {}
    for path in arguments.macro_liberty:
        if liberty_cell(path) in used_cells:
            macros.update([read_macro_liberty(path)])
    run_views = dict(read_macro_liberty(path) for path in sorted(glob.glob(os.path.join(run, "power", "macro*.lib"))))
    if not run_views:
        fail(f"{run}/power holds no macro Liberty")
    for cell, view in run_views.items():
        if cell not in macros:
            fail(f"no typical view given for {cell}")
        if view["clocks"] != macros[cell]["clocks"]:
            fail(f"the run's Liberty for {cell} has other clock pin power than the typical view")
    network = Network(ports, netlist, library, macros)

    for name, (cell, _) in netlist.items():
        if name not in instances:
            fail(f"netlist instance {name} is not in instances.tsv")
        if instances[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {instances[name][0]} in instances.tsv")

    # groups as the power check forms them
    def group_of(name, cell):
        if cell in macros:
            return "macro"
        kinds = groups.get(name, ())
        if "clock" in kinds:
            return "clock"
        if "sequential" in kinds:
            return "sequential"
        return "combinational"

    group_power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        entry = group_power[group_of(name, cell)]
        for position, value in enumerate((internal, switching, leakage, total)):
            entry[position] += value
        entry[4] += 1
    stated = {cell: 0 for cell in macros}
    for name, (cell, _) in netlist.items():
        if cell in macros:
            if cell not in macro_mw:
                fail(f"{arguments.limits}: no macro_mw for {cell}")
            stated[cell] += 1
    stated_w = sum(count * macro_mw[cell] * 1e-3 for cell, count in stated.items())
    total_w = sum(entry[3] for entry in group_power.values()) + stated_w
    if abs(total_w * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"instances.tsv and the stated macro power add up to {total_w * 1e3:.3f} mW, "
             f"the run reports {figures['power_mw']:.3f} mW")

    print(f"Power of {run} ({corner}), workload of {figures['workload_ns'] / 1e3:.1f} us.\n")
    rows = []
    for group in ("clock", "sequential", "combinational", "macro"):
        internal, switching, leakage, total, count = group_power[group]
        run_figure = f"{figures[group + '_power_mw']:.3f}" if group != "macro" else ""
        rows.append([group, count, mw(internal), mw(switching), mw(leakage), mw(total), run_figure])
    rows.append(["stated macro power", sum(stated.values()), "", "", "", mw(stated_w), ""])
    rows.append(["macro with stated", sum(stated.values()), "", "", "",
                 mw(group_power["macro"][3] + stated_w), f"{figures['macro_power_mw']:.3f}"])
    sums = [sum(group_power[group][position] for group in group_power) for position in range(3)]
    rows.append(["total", sum(entry[4] for entry in group_power.values()),
                 mw(sums[0]), mw(sums[1]), mw(sums[2]), mw(total_w), f"{figures['power_mw']:.3f}"])
    rows.append(["run figures", "", f"{figures['internal_power_mw']:.3f}", f"{figures['switching_power_mw']:.3f}",
                 f"{figures['leakage_power_mw']:.3f}", f"{figures['power_mw']:.3f}", ""])
    table("Power by group", ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW",
                             "run figure mW"], rows,
          "Groups are those of the run's clock script. The stated macro power is the limits' "
          "power.macro_mw, which the run adds to each macro's Liberty power.")

    # clock networks
    trees = {port: clock_tree(network, port) for port in CLOCK_PORTS}
    tree_cells = {}
    for port, (level, _) in trees.items():
        for name in level:
            if name in tree_cells:
                fail(f"{name} is in both clock trees")
            tree_cells[name] = port

    # units: named cells by prefix, unnamed ones by the nearest cell they feed
    unit = {}
    for name, (cell, _) in netlist.items():
        named = unit_of(name)
        if cell in macros and named == "u_core.u_predictor":
            named = GRID_MACROS
        if named is None and name in tree_cells:
            named = CLOCK_TREE
        if named is not None:
            unit[name] = named
    frontier = sorted(name for name in unit if name not in tree_cells)
    while frontier:
        following = []
        for name in frontier:
            cell, pins = netlist[name]
            outputs = network.outputs(cell, macros)
            for pin, net in sorted(pins.items()):
                driver = network.driver.get(net)
                if pin in outputs or driver is None:
                    continue
                if driver[0] not in unit and driver[0] not in tree_cells:
                    unit[driver[0]] = "u_core.u_predictor" if unit[name] == GRID_MACROS else unit[name]
                    following.append(driver[0])
        frontier = following
    rows = []
    unit_power = collections.defaultdict(collections.Counter)
    for name, (cell, internal, switching, leakage, total) in instances.items():
        row = unit.get(name, REST)
        entry = unit_power[row]
        entry[group_of(name, cell)] += total
        if name in netlist:
            named = unit_of(name) is not None or row != REST and name in tree_cells or cell in macros
            entry["named" if named or row == REST else "attributed"] += 1
    sums = collections.Counter()
    for row in UNIT_ROWS:
        entry = unit_power[row]
        total = sum(entry[group] for group in ("clock", "sequential", "combinational", "macro"))
        sums.update(entry)
        sums["total"] += total
        rows.append([row, entry["named"], entry["attributed"], mw(entry["clock"]), mw(entry["sequential"]),
                     mw(entry["combinational"]), mw(entry["macro"]), mw(total)])
    rows.append(["total", sums["named"], sums["attributed"], mw(sums["clock"]), mw(sums["sequential"]),
                 mw(sums["combinational"]), mw(sums["macro"]), mw(sums["total"])])
    table("Power by unit", ["unit", "named cells", "attributed cells", "clock", "sequential",
                            "combinational", "macro", "total mW"], rows,
          "Cells are taken by the hierarchy prefix of their names. Cells that synthesis and repair left "
          "without a hierarchical name are attributed to the unit of the nearest named cell that they "
          "feed. u_core holds the core's own cells outside its units, the clock tree row holds the "
          "unnamed buffers and inverters of both trees, and the rest holds the port buffers, diodes, "
          "and the power of fill and tap cells. Macros are at their Liberty power only.")

    # registers behind a clock gate
    flops = [name for name, (cell, _) in netlist.items()
             if cell in library and library[cell]["sequential"] and "dlclkp" not in cell]
    traced = {}
    for name in flops:
        pins = netlist[name][1]
        clock_pin = "CLK" if "CLK" in pins else "CLK_N"
        traced[name] = trace_clock(network, pins[clock_pin])
        if name not in clock_pins:
            fail(f"{arguments.clock_pins}: no line for {name}")
    kinds = collections.Counter(kind for kind, _, _ in traced.values())
    odd = [name for name, (kind, _, _) in traced.items() if kind not in ("port", "gate")]
    if odd:
        fail(f"{len(odd)} clock pins reach neither a port nor a gate, the first {odd[0]} "
             f"({traced[odd[0]]})")
    enable_cells = [name for name in flops if netlist[name][0].split("__")[-1].startswith(("edf", "sedf"))]

    def is_enable(name):
        return "DE" in netlist[name][1] or any(kind in name for kind in ENABLE_TYPES)

    rows = []
    summary = collections.defaultdict(lambda: collections.Counter())
    for name in flops:
        row = unit_of(name) or REST
        kind = "gated" if traced[name][0] == "gate" else "enable" if is_enable(name) else "plain"
        summary[row][kind] += 1
        summary[row][kind + "_w"] += instances[name][4]
        summary[row][kind + "_clock_w"] += clock_pins[name]
        summary["all"][kind] += 1
        summary["all"][kind + "_w"] += instances[name][4]
        summary["all"][kind + "_clock_w"] += clock_pins[name]

    def mean(entry, kind, key="_w"):
        return uw(entry[kind + key] / entry[kind]) if entry[kind] else "-"

    for row in [unit_row for unit_row in UNIT_ROWS if unit_row not in (GRID_MACROS, CLOCK_TREE)] + ["all"]:
        entry = summary[row]
        if not entry:
            continue
        rows.append([row, entry["gated"], mw(entry["gated_w"]), entry["plain"], mw(entry["plain_w"]),
                     entry["enable"], mw(entry["enable_w"]),
                     mean(entry, "gated"), mean(entry, "plain"), mean(entry, "enable"),
                     mean(entry, "enable", "_clock_w")])
    table("Registers behind a clock gate",
          ["unit", "gated", "mW", "plain", "mW", "enable", "mW", "gated uW", "plain uW", "enable uW",
           "enable clock uW"], rows,
          f"Each flip-flop's clock pin is traced back through buffers and inverters to the clock port "
          f"or to a clock gate ({kinds['port']} reach a port, {kinds['gate']} a gate, {len(odd)} "
          f"neither). An enable flip-flop is an edfxtp or sedfxtp ({len(enable_cells)} here) or one that "
          f"synthesis named as a register with enable ($_DFFE_), a scan flip-flop with its hold logic "
          f"in front of D. Enable flip-flops behind a gate count as gated. "
          f"Means are per flip-flop without its hold logic, and the last column is the clock pin's own "
          f"internal power.")

    # enable groups
    enable_groups = collections.defaultdict(list)
    enable_duty = {}
    missing = []
    for name in flops:
        if not is_enable(name):
            continue
        found = []
        if "DE" in netlist[name][1]:
            net, inverted = network.root(netlist[name][1]["DE"])
            candidates = [(0, net, 1 if inverted else 0)]
        else:
            candidates = enable_of(network, name)
        for depth, net, hold in candidates:
            held = duty_of(network, activity, net)
            found.append((1 - held if hold else held, depth, net, hold))
        if not found:
            missing.append(name)
            continue
        duty, _, net, hold = min(found)
        enable_groups[(net, hold)].append(name)
        enable_duty[(net, hold)] = duty
    gates = [name for name, (cell, _) in netlist.items() if "dlclkp" in cell]
    if not gates:
        fail("the netlist holds no clock gate")
    gate_w = sum(instances[name][4] for name in gates) / len(gates)

    def register_of(name):
        return re.sub(r"(\[\d+\])?\$_\w+$", "", name)

    listed = sorted(enable_groups.items(), key=lambda item: (-len(item[1]), item[0]))
    listed = [item for index, item in enumerate(listed) if index < arguments.groups or len(item[1]) >= 8]
    rows = []
    saving_total = 0.0
    saving_all = 0.0
    for (net, hold), members in sorted(enable_groups.items()):
        duty = enable_duty[(net, hold)]
        saving_all += max(sum(clock_pins[name] for name in members) * (1 - duty) - gate_w, 0)
    for (net, hold), members in listed:
        duty = enable_duty[(net, hold)]
        clock_w = sum(clock_pins[name] for name in members)
        saving = clock_w * (1 - duty) - gate_w
        saving_total += max(saving, 0)
        units = collections.Counter(unit_of(name) or REST for name in members)
        label = units.most_common(1)[0][0]
        if len(units) > 1:
            label += f" and {len(units) - 1} more"
        registers = collections.Counter(register_of(name) for name in members)
        register = registers.most_common(1)[0][0]
        if register.startswith(units.most_common(1)[0][0] + "."):
            register = register[len(units.most_common(1)[0][0]) + 1:]
        if len(registers) > 1:
            register += f" and {len(registers) - 1} more"
        gated = sum(1 for name in members if traced[name][0] == "gate")
        enable = ("!" if hold else "") + net
        rows.append([label, register, enable, len(members), gated, f"{duty:.4f}", uw(clock_w), uw(saving)])
    grouped = sum(len(members) for members in enable_groups.values())
    table("Enable groups",
          ["unit", "main register", "enable", "flops", "gated", "enable duty", "clock pins uW", "saving uW"],
          rows,
          f"{grouped} enable flip-flops fall into {len(enable_groups)} groups. The enable of an edfxtp or "
          f"sedfxtp is the net on DE. For the others it is a net within {CONE_DEPTH} cells of D, taken back through buffers and inverters, that alone makes "
          f"D equal Q at one value. Where several nets do, the one with the lowest duty is taken, which "
          f"bounds the register's own enable from above and so its saving from below. The duty is the "
          f"fraction of the workload in which that net allows a load. The saving is the group's "
          f"clock-pin internal power times one minus the duty, less {uw(gate_w)} uW, the mean power of "
          f"the block's {len(gates)} clock gates. The {len(rows)} groups listed save {mw(saving_total)} "
          f"mW, all {len(enable_groups)} groups {mw(saving_all)} mW.")
    unresolved = collections.defaultdict(list)
    for name in missing:
        unresolved[register_of(name)].append(name)
    rows = []
    for register, members in sorted(unresolved.items(), key=lambda item: (-len(item[1]), item[0])):
        rows.append([register, len(members), uw(sum(clock_pins[name] for name in members))])
    if rows:
        table("Enable flip-flops without one enable net", ["register", "flops", "clock pins uW"], rows,
              "No single net within reach holds these registers, usually because their load condition "
              "is an OR of several selects that synthesis spread over the data multiplexer.")

    # existing gates
    behind = collections.Counter(traced_name for kind, traced_name, _ in traced.values() if kind == "gate")
    behind_w = collections.Counter()
    for name, (kind, gate, _) in traced.items():
        if kind == "gate":
            behind_w[gate] += instances[name][4]
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for gate in gates:
        key = f"{gate}.GATE"
        if key not in activity:
            fail(f"no activity for {key}")
        row = by_unit[unit_of(gate) or REST]
        row[0] += 1
        row[1] += behind[gate]
        row[2] += activity[key][1] * behind[gate]
        row[3] += instances[gate][4]
        row[4] += behind_w[gate]
    rows = []
    for row_name, (count, flops_behind, weighted, power, flops_w) in sorted(by_unit.items()):
        rows.append([row_name, count, flops_behind, f"{weighted / flops_behind:.4f}" if flops_behind else "-",
                     uw(power), mw(flops_w)])
    table("Clock gates by unit", ["unit", "gates", "flops behind", "mean duty", "gates uW", "flops mW"], rows,
          "The duty is that of each gate's GATE pin over the workload, weighted by the flip-flops "
          "behind the gate.")
    rows = []
    for gate in sorted(gates, key=lambda name: (-behind[name], name)):
        rows.append([gate, netlist[gate][0].split("__")[-1], behind[gate],
                     f"{activity[gate + '.GATE'][1]:.5f}", uw(instances[gate][4]), uw(behind_w[gate])])
    table("Clock gates", ["gate", "cell", "flops", "enable duty", "gate uW", "flops uW"], rows)

    # trees by level
    for port, (level, sinks) in trees.items():
        per_level = collections.defaultdict(lambda: [0, 0, 0.0, collections.Counter()])
        for name, depth in level.items():
            entry = per_level[depth]
            entry[0] += 1
            entry[1] += 1 if network.is_gate(name) else 0
            entry[2] += instances[name][4]
            entry[3][netlist[name][0].split("__")[-1]] += 1
        rows = []
        for depth in sorted(per_level):
            count, gate_count, power, cells = per_level[depth]
            mix = ", ".join(f"{count} {cell}" for cell, count in cells.most_common(3))
            rows.append([depth, count, gate_count, sinks.get(depth, 0), mw(power), mix])
        total = sum(entry[2] for entry in per_level.values())
        period, registers = clock_figures[port]
        table(f"{port} tree by level", ["level", "cells", "gates", "sinks", "mW", "main cells"], rows,
              f"Level counts the buffers, inverters and gates from the port, the cell itself included. "
              f"Sinks are the clock pins of flip-flops and macros fed from that level. "
              f"{len(level)} cells, {mw(total)} mW, {registers} registers at {period * 1e9:.3f} ns.")

    # macros
    rows = []
    for name, (cell, _) in sorted(netlist.items()):
        if cell not in macros:
            continue
        internal, switching, leakage, total = instances[name][1:]
        pins = {pin: activity.get(f"{name}.{pin}") for pin in ("clk0", "clk1", "csb0", "csb1", "web0")}
        for pin, value in pins.items():
            if value is None:
                fail(f"no activity for {name}.{pin}")
        energy = {pin: sum(rise + fall for _, rise, fall in entries) / (2 * len(entries))
                  for pin, entries in macros[cell]["clocks"].items()}
        if macros[cell]["units"]["voltage_unit"] != "1V" or macros[cell]["units"]["capacitive_load_unit"] != "1pF":
            fail(f"{cell}: Liberty energy is not in pJ")
        clock_w = {pin: energy[pin] * 1e-12 * pins[pin][0] for pin in ("clk0", "clk1")}
        rows.append([name, cell.replace("sky130_sram_", ""), mw(internal), mw(clock_w["clk0"]), mw(clock_w["clk1"]),
                     mw(switching), mw(leakage), mw(total), f"{macro_mw[cell]:.1f}",
                     f"{1 - pins['csb0'][1]:.4f}", f"{1 - pins['web0'][1]:.4f}", f"{1 - pins['csb1'][1]:.4f}",
                     f"{pins['clk0'][0] / 2e6:.1f}", f"{pins['clk1'][0] / 2e6:.1f}"])
    table("Macros", ["instance", "cell", "internal", "clk0", "clk1", "switching", "leakage", "Liberty mW",
                     "stated mW",
                     "csb0 low", "web0 low", "csb1 low", "clk0 MHz", "clk1 MHz"], rows,
          "Liberty figures are the run's, from the typical-only SRAM views, and are estimates. The "
          "clk0 and clk1 columns split the internal power by pin, as each pin's mean energy per edge "
          "times its edges in the workload. "
          "The stated power is added to each macro by the run. The select columns give the fraction "
          "of the workload in which each pin is low (selected, writing).")
    rows = []
    for cell, data in sorted(macros.items()):
        for pin, entries in data["clocks"].items():
            for when, rise, fall in entries:
                rows.append([cell.replace("sky130_sram_", ""), pin, when, f"{rise:g}", f"{fall:g}"])
    units = next(iter(macros.values()))["units"]
    table("Macro clock pin internal power", ["cell", "pin", "when", "rise", "fall"], rows,
          f"Energy per edge in the Liberty's units ({units['voltage_unit']} times "
          f"{units['capacitive_load_unit']}), typical view.")
    for cell, data in sorted(macros.items()):
        for pin, entries in data["clocks"].items():
            values = {(rise, fall) for _, rise, fall in entries}
            verdict = "the same under every condition, so it follows the clock edges alone" \
                if len(values) == 1 else "different by condition, so it follows the selects"
            print(f"{cell} {pin}: {len(entries)} conditions, energy {verdict}.")
    print()


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"power_report: {error}", file=sys.stderr)
        sys.exit(1)
