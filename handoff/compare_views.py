#!/usr/bin/env python3
"""Compares a timing model of the block with flat timing of the routed block,
port by port, on tables that handoff/compare_views.tcl writes."""

import argparse
import os
import re
import sys

# commands of a views SDC, as the timer writes it
KEPT = ("create_clock", "set_clock_uncertainty", "set_propagated_clock",
        "set_max_delay", "set_false_path", "set_load", "set_case_analysis", "set_max_transition")
PORT_DELAYS = ("set_input_delay", "set_output_delay")
DERATE = "set_timing_derate"


def fail(message):
    sys.exit("compare_views: %s" % message)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


def commands(text):
    joined = re.sub(r"\\\n", " ", text)
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def block_ports(netlist, top):
    text = read_text(netlist)
    module = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(top), text, re.M | re.S)
    if not module:
        fail("no module %s in %s" % (top, netlist))
    names = [name.strip() for name in module.group(1).split(",")]
    declared = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;",
                                             module.group(2), re.M):
        declared[name] = (direction, (width or "").strip())
    missing = [name for name in names if name not in declared]
    if missing:
        fail("ports without a declaration in %s: %s" % (netlist, " ".join(missing)))
    return [(name,) + declared[name] for name in names]


def write_wrapper(ports, top, path):
    lines = ["module %s_wrapper (%s);" % (top, ", ".join(name for name, _, _ in ports))]
    for name, direction, width in ports:
        lines.append("  %s %s%s;" % (direction, width + " " if width else "", name))
    connections = ",\n".join("    .%s(%s)" % (name, name) for name, _, _ in ports)
    lines += ["  %s u_block (\n%s\n  );" % (top, connections), "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def model_exclusion(top):
    """Commands by which the chip's timer leaves the model out of its own
    derates, since every arc of the model carries the block's."""
    return ["set_timing_derate -%s -%s 1.0 [get_lib_cells */%s]" % (kind, edge, top)
            for kind in ("cell_delay", "cell_check") for edge in ("early", "late")]


def session_constraints(sdc):
    """Splits the views SDC into the conditions both sessions share, the
    derates of the SRAM cells, which only the flat session has, and the port
    delays, which lose their reference pins and so count from the clock ports.

    The design's derate goes to both sessions. In the model session it stands
    for the chip's own derate, from which the model is then excluded as the
    integration notes say."""
    shared, derates, delays = [], [], []
    for line in commands(read_text(sdc)):
        command = line.split()[0]
        if command == "current_design":
            continue
        if command in KEPT:
            shared.append(line)
        elif command == DERATE and "[get_lib_cells" in line:
            derates.append(line)
        elif command == DERATE and "[" not in line:
            shared.append(line)
        elif command in PORT_DELAYS:
            own = re.sub(r"\s-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", line)
            if own == line and "-reference_pin" in line:
                fail("unread reference pin: %s" % line[:100])
            delays.append(own)
        else:
            fail("unread command in %s: %s" % (sdc, line[:100]))
    if not delays or not any(line.startswith("create_clock") for line in shared):
        fail("%s has no clocks or no port delays" % sdc)
    if not any(line.startswith(DERATE) for line in shared):
        fail("%s has no derate of the design" % sdc)
    return shared, derates, delays


def write_sessions(args):
    os.makedirs(args.out, exist_ok=True)
    ports = block_ports(args.netlist, args.top)
    write_wrapper(ports, args.top, os.path.join(args.out, "wrapper.v"))
    shared, derates, delays = session_constraints(args.sdc)
    exclusion = model_exclusion(args.top)
    sessions = {
        "model.sdc": shared + exclusion + delays,
        "flat.sdc": shared + derates + delays,
        # the bad case of a chip that derates the model again
        "derated_twice.sdc": shared + delays,
    }
    for name, lines in sessions.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("compare_views: %d ports, %d shared commands, %d SRAM derates, %d model exclusions, %d port delays"
          % (len(ports), len(shared), len(derates), len(exclusion), len(delays)))


# figures of a port table: name, direction, then the four times in ns or "-"
FIGURES = ("setup", "hold", "late", "early")


def read_table(path):
    table = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] != "port" or len(fields) != 7:
            fail("unread line in %s: %s" % (path, line))
        values = {}
        for figure, value in zip(FIGURES, fields[3:]):
            values[figure] = None if value == "-" else float(value)
        table[fields[1]] = (fields[2], values)
    if not table:
        fail("no port in %s" % path)
    return table


def allowed(figure, flat_value, args):
    """Band a difference may take, in ns: negative where the model is
    optimistic, positive where it is pessimistic."""
    pessimism = args.pessimism
    if figure != "setup":
        pessimism = max(pessimism, args.pessimism_share * abs(flat_value))
    return -args.optimism, pessimism


def compare(args):
    label = "%s %s" % (args.corner, args.mode)
    model = read_table(args.model)
    flat = read_table(args.flat)
    faults = []
    if set(model) != set(flat):
        faults.append("ports differ: model only %s, flat only %s"
                      % (sorted(set(model) - set(flat)), sorted(set(flat) - set(model))))
    extremes = {figure: [] for figure in FIGURES}
    rows = []
    for name in sorted(set(model) & set(flat)):
        direction, model_values = model[name]
        _, flat_values = flat[name]
        row = [name, direction]
        for figure in FIGURES:
            first, second = model_values[figure], flat_values[figure]
            if first is None and second is None:
                row.append("")
                continue
            if first is None or second is None:
                faults.append("%s %s is timed in one session only (model %s, flat %s)" % (name, figure, first, second))
                row.append("one side")
                continue
            # positive where the model asks more of the chip than the block needs
            difference = first - second if figure in ("hold", "late") else second - first
            row.append("%+.1f" % (difference * 1000.0))
            extremes[figure].append((difference, name))
            low, high = allowed(figure, second, args)
            if not low <= difference <= high:
                faults.append("%s %s differs by %+.1f ps, allowed %+.1f to %+.1f (model %.4f, flat %.4f ns)"
                              % (name, figure, difference * 1000.0, low * 1000.0, high * 1000.0, first, second))
        rows.append(row)

    print("%s: model against flat in ps, positive where the model is pessimistic" % label)
    print("%-14s %-6s %12s %12s %12s %12s" % (("port", "dir") + FIGURES))
    for row in rows:
        print("%-14s %-6s %12s %12s %12s %12s" % tuple(row))
    for figure in FIGURES:
        if not extremes[figure]:
            faults.append("no port has a %s figure" % figure)
            continue
        low, high = min(extremes[figure]), max(extremes[figure])
        print("%s %s: %d ports, from %+.1f ps (%s) to %+.1f ps (%s)" % (label, figure, len(extremes[figure]),
              low[0] * 1000.0, low[1], high[0] * 1000.0, high[1]))
    for fault in faults:
        print("%s: %s" % (label, fault))
    if faults:
        print("%s: FAIL, %d figures outside the tolerance" % (label, len(faults)))
        sys.exit(1)
    print("%s: PASS, no figure optimistic by more than %.0f ps or pessimistic by more than %.0f ps (hold and"
          " clock-to-output: or %.0f%% of the figure)" % (label, args.optimism * 1000.0, args.pessimism * 1000.0,
                                                          args.pessimism_share * 100.0))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    sessions = steps.add_parser("sessions", help="wrapper netlist and constraints of both sessions")
    sessions.add_argument("--sdc", required=True)
    sessions.add_argument("--netlist", required=True)
    sessions.add_argument("--top", required=True)
    sessions.add_argument("--out", required=True)
    tables = steps.add_parser("compare", help="port tables of the model and the flat block")
    tables.add_argument("--model", required=True)
    tables.add_argument("--flat", required=True)
    tables.add_argument("--corner", required=True)
    tables.add_argument("--mode", required=True)
    tables.add_argument("--optimism", type=float, required=True, help="ns")
    tables.add_argument("--pessimism", type=float, required=True, help="ns")
    tables.add_argument("--pessimism-share", type=float, required=True,
                        help="of the hold or clock-to-output figure")
    args = parser.parse_args()
    if args.step == "sessions":
        write_sessions(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
