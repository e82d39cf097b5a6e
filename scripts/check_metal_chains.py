#!/usr/bin/env python3
"""Compares the chain description of a metal-only change with its base revision's.

Exits 1 when the chains differ otherwise than by the spare flip-flops that the
change uses, and 2 when an input is missing or cannot be read.
"""

import argparse
import sys

from scan_shift import InputError, read_description, read_text, read_used_spares


def read_placements(path):
    """{spare flip-flop: register it follows} from the edit stage's list."""
    placements = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            raise InputError("%s line %d: wanted flop, sibling, clock net, chain_after and distance: %s"
                             % (path, number, line.strip()))
        flop, after = words[0].replace("\\", ""), words[3].replace("\\", "")
        if flop in placements:
            raise InputError("%s line %d: %s is placed twice" % (path, number, flop))
        placements[flop] = after
    return placements


def compare(base_chains, chains, used, placements):
    faults = []
    rows = []
    if set(placements) != used:
        for name in sorted(used - set(placements)):
            faults.append("%s is used by the change and has no place in the edit stage's list" % name)
        for name in sorted(set(placements) - used):
            faults.append("%s is placed by the edit stage and not used by the change" % name)
    seen = set()
    for base, chain in zip(base_chains, chains):
        index = chain["chain"]
        for field in ("clock", "edge", "polarity"):
            if chain[field] != base[field]:
                faults.append("chain %d: %s %s, the base's %s" % (index, field, chain[field], base[field]))
        names = [name for _, _, name in chain["flops"]]
        added = [name for name in names if name in used]
        seen.update(added)
        kept = [flop for flop in chain["flops"] if flop[2] not in used]
        if kept != base["flops"]:
            position = next((p for p, (a, b) in enumerate(zip(kept, base["flops"])) if a != b),
                            min(len(kept), len(base["flops"])))
            found = kept[position][2] if position < len(kept) else "the chain's end"
            wanted = base["flops"][position][2] if position < len(base["flops"]) else "the chain's end"
            faults.append("chain %d: without the used spares it differs from the base at position %d (%s, base %s)"
                          % (index, position, found, wanted))
        if chain["length"] != base["length"] + len(added):
            faults.append("chain %d: %d flip-flops, wanted the base's %d and %d used spares"
                          % (index, chain["length"], base["length"], len(added)))
        for position, name in enumerate(names):
            if name not in used:
                continue
            # spares that follow one register may stand in any order behind it
            before = position - 1
            while before >= 0 and names[before] in used:
                before -= 1
            register = names[before] if before >= 0 else "scan_in[%d]" % index
            if placements.get(name) != register:
                faults.append("chain %d: %s follows %s, and the edit stage put it after %s"
                              % (index, name, register, placements.get(name)))
        rows.append((index, chain["clock"], base["length"], chain["length"], sorted(added)))
    for name in sorted(used - seen):
        faults.append("%s stands in no chain of the description" % name)
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="chain description of the change's netlist")
    parser.add_argument("--base", required=True, help="chain description of the base revision")
    parser.add_argument("--used-spares", required=True, help="netlist report of the metal-only change")
    parser.add_argument("--placements", required=True, help="the edit stage's list of reused flip-flops "
                        "and the register each follows")
    args = parser.parse_args()
    try:
        _, base_chains = read_description(args.base)
        _, chains = read_description(args.chains)
        used = read_used_spares(args.used_spares)
        placements = read_placements(args.placements)
    except InputError as error:
        print("check_metal_chains: %s" % error)
        return 2

    rows, faults = compare(base_chains, chains, used, placements)
    print("%-6s %-9s %6s %6s  %s" % ("chain", "clock", "base", "change", "used spares"))
    for index, clock, before, after, added in rows:
        print("%-6d %-9s %6d %6d  %s" % (index, clock, before, after, " ".join(added) or "-"))
    print("%-6s %-9s %6d %6d  %d" % ("all", "", sum(row[2] for row in rows), sum(row[3] for row in rows),
                                     sum(len(row[4]) for row in rows)))
    for fault in faults:
        print("FAULT %s" % fault)
    print("check_metal_chains: %s, %s against %s, %d used spares" % (
        "FAIL" if faults else "PASS", args.chains, args.base, len(used)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
