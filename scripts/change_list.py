"""Change list of a metal-only change: each spare it uses, what the spare
stands for, how far it lies from the cells it meets, the buffers on long links,
and the nets that the change makes."""

import argparse
import collections
import json
import re
import sys

CELL = re.compile(r"\n\s*(sky130_fd_sc_hd__\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO"}
LAYOUT_PINS = {"CLK", "SCD", "SCE"}


def plain(name):
    return name.replace("\\", "")


def read_places(path):
    places = {}
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = PLACED.match(line)
            if match:
                places[plain(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise SystemExit("change_list: %s places no component" % path)
    return places


def read_netlist(path):
    masters = {}
    drivers = {}
    loads = collections.defaultdict(list)
    with open(path) as handle:
        text = handle.read()
    for master, name, body in CELL.findall(text):
        name = plain(name)
        masters[name] = master
        for pin, net in PIN.findall(body):
            net = plain(net)
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not masters:
        raise SystemExit("change_list: %s holds no cell" % path)
    return masters, drivers, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of scripts/eco_netlist.py --metal-only")
    parser.add_argument("--edited", required=True, help="edited netlist on spares that the same run wrote")
    parser.add_argument("--def", dest="def_path", required=True, help="base revision's final DEF")
    parser.add_argument("--nets", required=True, help="nets the edit stage routes (metal_nets.txt)")
    parser.add_argument("--unloaded", required=True, help="nets left with one pin (metal_unloaded_nets.txt)")
    parser.add_argument("--flops", required=True, help="clock leaves and chain places (metal_flops.txt)")
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    metal = report.get("metal_only")
    if not metal or "gates" not in metal or "flops" not in metal:
        raise SystemExit("change_list: %s has no metal-only mapping" % args.report)
    if metal.get("checks") != "passed":
        raise SystemExit("change_list: the mapping in %s did not pass its checks" % args.report)
    places = read_places(args.def_path)
    masters, drivers, loads = read_netlist(args.edited)
    with open(args.nets) as handle:
        routed = sorted(plain(line.strip()) for line in handle if line.strip())
    with open(args.unloaded) as handle:
        unloaded = sorted(plain(line.strip()) for line in handle if line.strip())
    leaves = {}
    with open(args.flops) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            flop, sibling, net, after, _ = line.split()
            leaves[flop] = (plain(sibling), net, plain(after))

    # what each spare stands for
    role = {}
    for gate, entry in metal["gates"].items():
        for spare in entry["spares"]:
            function = entry["master"].replace("sky130_fd_sc_hd__", "")
            role[spare] = "%s (%s%s)" % (plain(gate), function, ", " + entry["composition"] if entry["composition"] else "")
    for flop in metal["flops"]:
        role[flop["spare"]] = "%s (%s)" % (plain(flop["register"]), flop["master"].replace("sky130_fd_sc_hd__", ""))
    for buffer in metal.get("long_link_buffers", []):
        role[buffer["spare"]] = "buffer of %s from %s, %d loads, %.1f um" % (
            buffer["net"], buffer["driver"], buffer["loads"], buffer["length_um"])
    for buffer in metal.get("buffers_added", []):
        for spare in buffer["spares"]:
            role[spare] = "buffer of %s, %.1f um" % (buffer["net"], buffer["length_um"])

    used = sorted(role)
    missing = [spare for spare in used if spare not in masters or spare not in places]
    if missing:
        raise SystemExit("change_list: %s not in the edited netlist or the DEF" % ", ".join(missing[:5]))

    def farthest(spare, standing):
        """Longest distance from a spare to the standing or spare cells it meets."""
        here = places[spare]
        longest = 0.0
        for net in [net for net, (name, _) in drivers.items() if name == spare]:
            for name, pin in loads.get(net, []):
                if pin in LAYOUT_PINS or (name in role) == standing or name not in places:
                    continue
                longest = max(longest, abs(places[name][0] - here[0]) + abs(places[name][1] - here[1]))
        for net, members in loads.items():
            if not any(name == spare and pin not in LAYOUT_PINS for name, pin in members):
                continue
            source = drivers.get(net)
            if source is None or (source[0] in role) == standing or source[0] not in places:
                continue
            if net.startswith("spare_g") and ("_lo_" in net or "_hi_" in net):
                continue
            longest = max(longest, abs(places[source[0]][0] - here[0]) + abs(places[source[0]][1] - here[1]))
        return longest

    lines = ["# %s metal-only change list, generated by scripts/change_list.py from the mapping's report, its" % args.release,
             "# edited netlist, the base revision's DEF and the edit stage's net and flip-flop lists",
             "# spares used %d in %d groups, nets routed %d, longest link between spares %.1f um" % (
                 len(used), len(metal["spares_used_by_group"]), len(routed), metal["largest_distance_um"]),
             "# spare master standing_um change_um stands_for"]
    for spare in used:
        lines.append("%s %s %.1f %.1f %s" % (spare, masters[spare].replace("sky130_fd_sc_hd__", ""),
                                             farthest(spare, True), farthest(spare, False), role[spare]))
    lines.append("# flip-flop clock_from clock_net chain_after")
    for flop, (sibling, net, after) in sorted(leaves.items()):
        lines.append("%s %s %s %s" % (flop, sibling, net, after))
    lines.append("# nets routed")
    lines += routed
    lines.append("# nets left with their driver alone, without wires")
    lines += unloaded
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    over = [spare for spare in used if farthest(spare, True) > metal["distance_um"]]
    if over:
        print("change_list: %s lie farther than %g um from a standing cell" % (", ".join(over), metal["distance_um"]),
              file=sys.stderr)
        return 1
    print("change_list: %d spares, %d nets routed, written to %s" % (len(used), len(routed), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
