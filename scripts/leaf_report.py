#!/usr/bin/env python3
"""Clock leaves of the reused spare flip-flops, before and after a metal-only change, as a run record.

Reads the reports of flow/leaf_report.tcl, one for each layout and corner, and exits 1 when a
report is missing, cannot be read, or does not agree with the list of flip-flops.
"""

import argparse
import hashlib
import json
import os
import re
import sys

LAYOUTS = (("base", "release 1.4"), ("change", "release 1.5"))
CORNERS = (("tt_025C_1v80", "tt"), ("ss_100C_1v60", "ss"))
SHOWN = 3

TREE = re.compile(r"tree (\S+) (\S+) leaves (\d+) sinks (\d+) mean (\S+) min (\S+) max (\S+) slew (\S+) (\S+)$")
LEAF = re.compile(r"leaf (\S+) driver (\S+) (\S+) at (\S+) (\S+) gate (\S+) sinks (\d+) slew (\S+) mean (\S+) max (\S+)$")
FLOP = re.compile(r"flop (\S+) at (\S+) (\S+) clock (\S+) leaf (\S+) distance (\S+)$")
NEAR = re.compile(r"near (\S+) (\S+) (leaf .*)$")


class ReportError(Exception):
    pass


def leaf_fields(match):
    return {"net": match.group(1), "driver": match.group(2), "cell": match.group(3).replace("sky130_fd_sc_hd__", ""),
            "gate": match.group(6), "sinks": int(match.group(7)), "slew": float(match.group(8)) * 1000.0,
            "mean": float(match.group(9)), "max": float(match.group(10))}


def read_report(path):
    if not os.path.isfile(path):
        raise ReportError("%s is missing" % path)
    report = {"tree": None, "leaves": {}, "flops": {}, "near": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            tree = TREE.match(line)
            leaf = LEAF.match(line)
            flop = FLOP.match(line)
            near = NEAR.match(line)
            if tree:
                report["tree"] = {"clock": tree.group(1), "corner": tree.group(2), "sinks": int(tree.group(4)),
                                  "mean": float(tree.group(5)), "min": float(tree.group(6)),
                                  "max": float(tree.group(7)), "slew": float(tree.group(8)) * 1000.0,
                                  "pin": tree.group(9)}
            elif leaf:
                report["leaves"][leaf.group(1)] = leaf_fields(leaf)
            elif flop:
                report["flops"][flop.group(1)] = {"clock": flop.group(4), "leaf": flop.group(5),
                                                  "distance": float(flop.group(6))}
                report["near"][flop.group(1)] = []
            elif near and LEAF.match(near.group(3)) and near.group(1) in report["near"]:
                entry = leaf_fields(LEAF.match(near.group(3)))
                entry["distance"] = float(near.group(2))
                report["near"][near.group(1)].append(entry)
            else:
                raise ReportError("%s:%d was not understood: %s" % (path, number, line))
    if report["tree"] is None or not report["flops"]:
        raise ReportError("%s has no tree or no flip-flop" % path)
    return report


def read_flops(path):
    flops = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                raise ReportError("%s has a line that was not understood: %s" % (path, line.strip()))
            flops[words[0]] = {"sibling": words[1], "leaf": words[2]}
    return flops


digests = {}


def digest(path):
    if path not in digests:
        value = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                value.update(block)
        digests[path] = value.hexdigest()
    return digests[path]


def spef_date(path):
    with open(path) as handle:
        for number, line in zip(range(20), handle):
            if line.startswith("*DATE"):
                return line.split(None, 1)[1].strip().strip('"')
    raise ReportError("%s has no *DATE line" % path)


def source(layout, corner, spef, design):
    """The sign-off run that extracted the parasitics, shown to have read the same DEF."""
    run = os.path.dirname(os.path.dirname(os.path.normpath(spef)))
    copy = os.path.join(run, "layout", "final.def")
    if not os.path.isfile(copy):
        raise ReportError("%s has no layout/final.def, so its DEF cannot be compared with %s" % (run, design))
    if digest(copy) != digest(design):
        raise ReportError("the parasitics %s belong to another layout than %s" % (spef, design))
    verdict = "not finished when this report was written"
    slew = None
    record = os.path.join(run, "report.json")
    if os.path.isfile(record):
        with open(record) as handle:
            content = json.load(handle)
        kind = "release run" if content.get("release") else "run"
        verdict = "%s, verdict %s" % (kind, content.get("verdict"))
        slew = content.get("figures", {}).get("clock_slew_ps")
    return {"layout": layout, "corner": corner, "spef": spef, "def": design, "run": run, "name": os.path.basename(run),
            "date": spef_date(spef), "verdict": verdict, "digest": digest(design), "slew": slew}


def listed(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def table(header, rows, numeric):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if right else str(cell).ljust(width)
                               for cell, width, right in zip(row, widths, numeric)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", nargs=5, action="append", required=True,
                        metavar=("LAYOUT", "CORNER", "REPORT", "SPEF", "DEF"))
    parser.add_argument("--flops", required=True)
    parser.add_argument("--typical-limit", type=float, required=True)
    parser.add_argument("--slow-limit", type=float, required=True)
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--search", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = read_flops(args.flops)
    reports = {}
    sources = []
    for layout, corner, path, spef, design in args.report:
        reports[layout, corner] = read_report(path)
        sources.append(source(layout, corner, spef, design))
    for layout, _ in LAYOUTS:
        for corner, _ in CORNERS:
            if (layout, corner) not in reports:
                raise ReportError("no report of the %s layout at %s" % (layout, corner))
            report = reports[layout, corner]
            if set(report["flops"]) != set(flops):
                raise ReportError("the %s report at %s lists other flip-flops than %s" % (layout, corner, args.flops))
            for name, flop in report["flops"].items():
                joined = flop["clock"] == flops[name]["leaf"]
                if joined != (layout == "change"):
                    raise ReportError("%s is %s %s in the %s layout" % (
                        name, "on" if joined else "not on", flops[name]["leaf"], layout))

    taken = []
    for name, flop in flops.items():
        if flop["leaf"] not in taken:
            taken.append(flop["leaf"])
    joined = {net: [name for name, flop in flops.items() if flop["leaf"] == net] for net in taken}
    typical = CORNERS[0][0]
    base = reports["base", typical]
    change = reports["change", typical]

    lines = ["Clock leaves of the release 1.5 flip-flops", "=" * 42, ""]
    lines.append(
        "Generated by scripts/leaf_report.py from the reports of flow/leaf_report.tcl (make metal-leaf-report). "
        "The release 1.5 change reuses %d spare flip-flops (sdfrtp_1), which joined %d core_clk leaves. "
        "Each leaf is timed in func with the SDC and the propagated tree, on the release 1.4 layout and on the "
        "release 1.5 layout, with the parasitics that sign-off extracted from each. A sink is a register clock pin, "
        "its slew is the larger of the rise and fall slews, and its arrival is midway between the early and late "
        "rise arrivals, as the clock report counts it." % (len(flops), len(taken)))
    lines.append("")
    rows = []
    for entry in sources:
        rows.append([dict(LAYOUTS)[entry["layout"]], dict(CORNERS)[entry["corner"]], entry["def"],
                     entry["digest"][:12], entry["spef"]])
    lines.append(table(["Layout", "Corner", "DEF", "sha256", "Parasitics"], rows, [False] * 5))
    lines.append("")
    runs = {}
    for entry in sources:
        runs.setdefault(entry["run"], entry)
    for run, entry in runs.items():
        lines.append("The parasitics in %s come from the sign-off run %s (%s), whose own copy of the DEF is the one "
                     "read here. Its SPEF files are dated %s." % (
                         run, entry["name"], entry["verdict"],
                         listed(sorted({item["date"] for item in sources if item["run"] == run}))))
        lines.append("")

    lines += ["Leaves", "------", ""]
    rows = []
    for net in taken:
        leaf = change["leaves"][net]
        rows.append([net, "%s (%s)" % (leaf["driver"], leaf["cell"]), "no" if leaf["gate"] == "-" else leaf["gate"],
                     base["leaves"][net]["sinks"], leaf["sinks"], ", ".join(joined[net])])
    lines.append(table(["Leaf", "Driver", "Clock gate", "Sinks 1.4", "Sinks 1.5", "Spares joined"], rows,
                       [False, False, False, True, True, False]))
    lines.append("")

    limits = {CORNERS[0][0]: args.typical_limit, CORNERS[1][0]: args.slow_limit}
    for corner, short in CORNERS:
        lines += ["At %s" % corner, "-" * (3 + len(corner)), ""]
        before = reports["base", corner]
        after = reports["change", corner]
        lines.append(
            "Slews are in ps against %.0f ps, and arrivals in ns. The offset is the leaf's mean arrival less the "
            "mean over every register clock pin of core_clk (%.3f ns in release 1.4, %.3f ns in release 1.5)." % (
                limits[corner], before["tree"]["mean"], after["tree"]["mean"]))
        lines.append("")
        rows = []
        for net in taken:
            old = before["leaves"][net]
            new = after["leaves"][net]
            rows.append([net, "%.1f" % old["slew"], "%.1f" % new["slew"], "%.3f" % old["mean"], "%.3f" % new["mean"],
                         "%.3f" % old["max"], "%.3f" % new["max"],
                         "%+.3f" % (old["mean"] - before["tree"]["mean"]),
                         "%+.3f" % (new["mean"] - after["tree"]["mean"])])
        lines.append(table(["Leaf", "Slew 1.4", "Slew 1.5", "Mean 1.4", "Mean 1.5", "Max 1.4", "Max 1.5",
                            "Offset 1.4", "Offset 1.5"], rows, [False] + [True] * 8))
        lines.append("")

    lines += ["Whole tree", "----------", ""]
    rows = []
    for corner, short in CORNERS:
        for layout, title in LAYOUTS:
            tree = reports[layout, corner]["tree"]
            rows.append([title, short, tree["sinks"], "%.3f" % tree["mean"], "%.3f" % tree["min"], "%.3f" % tree["max"],
                         "%.3f" % (tree["max"] - tree["min"]), "%.1f" % tree["slew"], tree["pin"]])
    lines.append(table(["Layout", "Corner", "Sinks", "Mean", "Min", "Max", "Skew", "Slew", "Worst pin"], rows,
                       [False, False, True, True, True, True, True, True, False]))
    lines.append("")

    lines += ["Other leaves near each flip-flop", "--------------------------------", ""]
    lines.append(
        "For each flip-flop, its own leaf comes first, then up to %d other core_clk leaves whose driver lies within "
        "%.0f um of it (Manhattan, between cell centres) and that are gated as its own, by the same clock gate or "
        "by none, most headroom first. Where no such leaf lies within %.0f um, the nearest are shown as beyond it. "
        "Headroom is what the leaf leaves of the %.0f ps limit at tt in release 1.5, so it counts the flip-flops "
        "that the change added." % (SHOWN, args.radius, args.radius, args.typical_limit))
    lines.append("")
    rows = []
    for name in flops:
        own = change["flops"][name]
        net = own["leaf"]
        rows.append([name, net, "own", "%.1f" % own["distance"], "%.1f" % base["leaves"][net]["slew"],
                     "%.1f" % change["leaves"][net]["slew"], "%.1f" % (args.typical_limit - change["leaves"][net]["slew"])])
        before = {entry["net"]: entry for entry in base["near"][name]}
        inside = [entry for entry in change["near"][name] if entry["distance"] <= args.radius]
        role = "other"
        shown = sorted(inside, key=lambda entry: entry["slew"])[:SHOWN]
        if not inside:
            role = "beyond"
            shown = sorted(change["near"][name], key=lambda entry: entry["distance"])[:SHOWN]
        for entry in shown:
            old = before.get(entry["net"])
            rows.append([name, entry["net"], role, "%.1f" % entry["distance"], "%.1f" % old["slew"] if old else "-",
                         "%.1f" % entry["slew"], "%.1f" % (args.typical_limit - entry["slew"])])
        if not shown:
            rows.append([name, "none within %.0f um" % args.search, "-", "-", "-", "-", "-"])
    lines.append(table(["Flip-flop", "Leaf", "Role", "Distance", "tt 1.4", "tt 1.5", "Headroom"], rows,
                       [False, False, False, True, True, True, True]))
    lines.append("")

    lines += ["Result", "------", ""]
    slow = reports["change", CORNERS[1][0]]
    worst = max(taken, key=lambda net: change["leaves"][net]["slew"])
    slow_worst = max(taken, key=lambda net: slow["leaves"][net]["slew"])
    over = [net for net in taken if change["leaves"][net]["slew"] > args.typical_limit]
    if over:
        text = "%d of the %d leaves are over %.0f ps at tt in release 1.5: %s. The worst, %s, reads %.1f ps there " \
               "and %.1f ps in release 1.4." % (
                   len(over), len(taken), args.typical_limit,
                   listed("%s (%.1f ps)" % (net, change["leaves"][net]["slew"]) for net in over), worst,
                   change["leaves"][worst]["slew"], base["leaves"][worst]["slew"])
    else:
        text = "None of the %d leaves is over %.0f ps at tt in release 1.5. The leaf nearest the limit is %s, at " \
               "%.1f ps (%.1f ps in release 1.4), which leaves %.1f ps." % (
                   len(taken), args.typical_limit, worst, change["leaves"][worst]["slew"],
                   base["leaves"][worst]["slew"], args.typical_limit - change["leaves"][worst]["slew"])
    text += " At ss the worst of them is %s at %.1f ps, against the SDC's %.0f ps." % (
        slow_worst, slow["leaves"][slow_worst]["slew"], args.slow_limit)
    lines.append(text)
    lines.append("")
    far = [name for name in flops if change["flops"][name]["distance"] > args.radius]
    if far:
        lines.append("These flip-flops lie farther than %.0f um from the driver of their own leaf: %s." % (
            args.radius, listed("%s (%.1f um)" % (name, change["flops"][name]["distance"]) for name in far)))
        lines.append("")
    text = "Over the whole tree, the worst register clock pin at tt reads %.1f ps in release 1.4 and %.1f ps in " \
           "release 1.5." % (base["tree"]["slew"], change["tree"]["slew"])
    for entry in sources:
        if entry["slew"] is not None and entry["corner"] == typical:
            text += " Sign-off's run %s reports %.1f ps as the clock slew of the %s layout. The figures here come " \
                    "from the router's timer, which reads slightly higher on the same parasitics." % (
                        entry["name"], entry["slew"], dict(LAYOUTS)[entry["layout"]])
    lines.append(text)
    lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("leaf_report: %d leaves, nearest the %.0f ps limit at tt %s at %.1f ps, written to %s" % (
        len(taken), args.typical_limit, worst, change["leaves"][worst]["slew"], args.out))


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError, ValueError) as error:
        print("leaf_report: %s" % error, file=sys.stderr)
        sys.exit(1)
