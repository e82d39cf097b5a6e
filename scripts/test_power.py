#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

MODES = {
    "shift": "shift, 20 MHz, scan_en 1",
    "atspeed": "atspeed, 80 MHz and 73.14 MHz, scan_en 0",
}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Total")
CORNER = "tt_025C_1v80"
SUPPLY_V = 1.8


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        return handle.read()


def read_power(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    power = {}
    for group in GROUPS:
        value = report.get(group, {}).get("total")
        if not isinstance(value, (int, float)):
            fail(f"{path}: no total for {group}")
        power[group] = value
    if power["Total"] <= 0:
        fail(f"{path}: total power is {power['Total']}")
    return power


def read_macros(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0] != "instance\tcell\tliberty_w\tstated_w\tgrid_w":
        fail(f"{path}:1: not the macro table")
    stated = 0.0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: {len(fields)} fields, 5 expected")
        try:
            stated += float(fields[3])
        except ValueError:
            fail(f"{path}:{number}: stated power is not a number")
    if len(lines) != 10:
        fail(f"{path}: {len(lines) - 1} macros, 9 expected")
    return stated


def read_log(path, mode):
    text = read_text(path)
    if f"test_power: {mode} finished" not in text:
        fail(f"{path}: the run of {mode} did not finish")
    flops = sum(int(count) for count in re.findall(rf"test_power: {mode} (\d+) flip-flops on", text))
    if flops == 0:
        fail(f"{path}: no flip-flop activity set")
    rails = {}
    for block in text.split("test_power: grid ")[1:]:
        match = re.match(rf"{mode} (\S+)\n", block)
        if not match:
            fail(f"{path}: unreadable grid line")
        rail = match.group(1)
        figures = {}
        for key, label, unit in (("net", "Net", ""), ("power", "Total power", " W"),
                                 ("supply", "Supply voltage", " V"), ("worst", "Worstcase IR drop", " V")):
            found = re.search(rf"^{label}\s*:\s*(\S+){unit}$", block, re.M)
            if not found:
                fail(f"{path}: no '{label}' line in the grid report of {rail}")
            figures[key] = found.group(1)
        if figures["net"] != rail:
            fail(f"{path}: the grid report of {rail} is of {figures['net']}")
        try:
            rails[rail] = {key: float(figures[key]) for key in ("power", "supply", "worst")}
        except ValueError:
            fail(f"{path}: a figure of the grid report of {rail} is not a number")
    if len(rails) != 2:
        fail(f"{path}: {len(rails)} grid reports, one for each rail expected")
    supplies = sorted(figures["supply"] for figures in rails.values())
    if supplies != [0.0, SUPPLY_V]:
        fail(f"{path}: the rails were solved at {supplies} V, not at 0 V and the {SUPPLY_V} V of {CORNER}")
    return flops, rails


def mw(watts):
    return f"{watts * 1e3:.1f}"


def table(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(text):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--layout", required=True, help="DEF that the runs read")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if CORNER not in os.path.basename(arguments.spef):
        fail(f"{arguments.spef}: not the parasitics of {CORNER}")
    try:
        limits = tomllib.loads(read_text(arguments.limits))
    except tomllib.TOMLDecodeError as error:
        fail(f"{arguments.limits}: {error}")
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)):
        fail(f"{arguments.limits}: no ir_drop_pct")

    power_rows = []
    drop_rows = []
    over = []
    seconds = []
    for mode, label in MODES.items():
        power = read_power(os.path.join(arguments.build, f"{mode}.power.json"))
        stated = read_macros(os.path.join(arguments.build, f"{mode}.macros.tsv"))
        flops, rails = read_log(os.path.join(arguments.build, f"{mode}.log"), mode)
        grid = power["Total"] + stated
        power_rows.append([label, mw(power["Sequential"]), mw(power["Combinational"]), mw(power["Clock"]),
                           mw(power["Macro"]), mw(power["Total"]), mw(stated), mw(grid)])
        for rail, figures in sorted(rails.items()):
            if abs(figures["power"] - grid) > 0.01 * grid:
                fail(f"{mode} {rail}: the grid carries {mw(figures['power'])} mW, the power report {mw(grid)} mW")
            percent = 100 * figures["worst"] / SUPPLY_V
            within = percent <= limit
            if not within:
                over.append(f"{mode} {rail}")
            drop_rows.append([mode, rail, f"{figures['worst'] * 1e3:.3f}", f"{percent:.3f}",
                              f"{limit:g}% ({limit * SUPPLY_V * 10:g} mV)", "yes" if within else "no"])
        timing = os.path.join(arguments.build, f"{mode}.seconds")
        if os.path.isfile(timing):
            seconds.append(f"{mode} {read_text(timing).strip()} s")

    lines = [
        "Test-mode power and static drop",
        "===============================",
        "",
        "Generated by scripts/test_power.py from the runs of scripts/test_power.tcl on",
        f"the layout {arguments.layout}, at the typical corner ({CORNER})",
        "of the cells and SRAMs, with the parasitics in",
        f"{arguments.spef}.",
        "",
        f"Every flip-flop output ({flops} flip-flops) toggles with probability 0.5 in",
        "each cycle of its own clock, a random pattern, and so does every data input.",
        "The inputs that the mode holds and the tie cells are still. Every clock gate",
        "passes every edge: in shift it is open through scan_en, and in atspeed every",
        "functional enable is taken as asserted, the worst case. In atspeed both clocks",
        "are counted, although a pattern pulses one domain only.",
        "",
        "The SRAMs draw what their clock edges give them. Their typical views charge",
        "the same energy on every edge of clk0 and clk1, selected or not, so the",
        "figure does not depend on the selects that the scan state holds in shift. The",
        "timer leaves their read data still, since the views give those outputs no",
        "function. The grid carries each macro's Liberty power and the stated power of",
        "the specification (5 mW a grid macro, 2 mW the coefficient macro). Each rail",
        "(vccd1 on the cells' VPWR pins, vssd1 on their VGND pins) is fed over the met5",
        "supply pins of the block, the sources of sign-off's drop check.",
        "",
        "Power in mW:",
        "",
    ]
    lines += table(["mode", "sequential", "combinational", "clock tree", "SRAM Liberty", "total",
                    "SRAM stated", "grid load"], power_rows)
    lines += ["", f"Worst static drop, solved at {CORNER} with its {SUPPLY_V:.2f} V supply. The limit of",
              f"{limit:g}% is taken against that supply, as sign-off's drop check takes it at the",
              "same corner:", ""]
    lines += table(["mode", "rail", "drop mV", f"% of {SUPPLY_V:.2f} V", "limit", "within"], drop_rows)
    lines += [
        "",
        "These figures are estimates: the SRAMs have typical views only, the activity",
        "is stated rather than simulated and is propagated without glitches, and only",
        "the typical corner was read.",
    ]
    if seconds:
        lines += ["", "Run times: " + ", ".join(seconds) + "."]
    report = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(report)
    print(report, end="")
    if over:
        fail(f"static drop over {limit:g}% in {', '.join(over)}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"test_power: {error}", file=sys.stderr)
        sys.exit(1)
