#!/usr/bin/env python3
"""Holds the final layout to the targets that sign-off does not measure.

hold_buffers counts the hold repair's buffers in the final netlist, and
clock_arrival reads core_clk's mean register arrival from the clock report of
the slow corner. A figure over its target fails, unless signoff/pending lists
its key, and a listed key whose figure meets the target fails as well, since
its row must then be removed. Exit 1 on a failure, 2 on an input that can't be
read.
"""

import argparse
import re
import sys

HOLD_BUFFER = re.compile(r"^\s*sky130_fd_sc_hd__\w+\s+hold\d+\s*\(")
CLOCK_LINE = re.compile(r"^(\S+) (\S+) cells (\d+) gates (\d+) register (\d+) levels (\d+) (\d+) "
                        r"mean (-?[\d.]+) min (-?[\d.]+) max (-?[\d.]+) skew (-?[\d.]+)")


class InputError(Exception):
    pass


def hold_buffers(netlist):
    count = 0
    modules = 0
    try:
        with open(netlist) as handle:
            for line in handle:
                if line.startswith("module "):
                    modules += 1
                if HOLD_BUFFER.match(line):
                    count += 1
    except OSError as error:
        raise InputError("cannot read %s: %s" % (netlist, error))
    if modules != 1:
        raise InputError("%s holds %d modules, not one flat netlist" % (netlist, modules))
    return count


def clock_arrival(report, clock):
    try:
        with open(report) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise InputError("cannot read %s: %s" % (report, error))
    for line in lines:
        match = CLOCK_LINE.match(line)
        if not match:
            raise InputError("unparsed line in %s: %s" % (report, line))
        if match.group(1) == clock:
            return float(match.group(8)), int(match.group(6)), int(match.group(7)), int(match.group(3))
    raise InputError("%s has no line for %s" % (report, clock))


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    keys.add(fields[0])
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock-report", required=True, help="the clock report of the slow corner")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--hold-buffers", type=int, required=True, help="most hold buffers allowed")
    parser.add_argument("--arrival", type=float, required=True, help="latest mean arrival of core_clk, ns")
    args = parser.parse_args()

    try:
        buffers = hold_buffers(args.netlist)
        arrival, least, most, cells = clock_arrival(args.clock_report, "core_clk")
        listed = pending_keys(args.pending)
    except InputError as error:
        print("check_targets: %s" % error)
        return 2

    results = [
        ("hold_buffers", buffers <= args.hold_buffers,
         "%d hold buffers in the final netlist (at most %d)" % (buffers, args.hold_buffers)),
        ("clock_arrival", arrival <= args.arrival,
         "core_clk mean arrival %.3f ns at the slow corner (at most %.3f), %d to %d levels, %d tree cells"
         % (arrival, args.arrival, least, most, cells)),
    ]
    failed = 0
    for key, met, text in results:
        if met and key in listed:
            verdict = "FAIL"
            text += ", but signoff/pending still lists it"
        elif met:
            verdict = "pass"
        elif key in listed:
            verdict = "open"
        else:
            verdict = "FAIL"
        failed += verdict == "FAIL"
        print("%-5s %s: %s" % (verdict, key, text))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
