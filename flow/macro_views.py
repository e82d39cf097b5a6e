#!/usr/bin/env python3
"""Run-time copies of the SRAM views that the flow and sign-off read.

The LEF copy gives every input pin a gate area, so that antenna repair sees the
macro's inputs. The Liberty copy drops the 40 ps slew limit of the address and
mask pins, which no cell meets at the slow corner; the constraints set the
limit that these pins are held to instead.
"""

import argparse
import os
import re
import sys

GATE_AREA = "ANTENNAGATEAREA 0.06 ;"
LIMITED_BUSES = ("addr0", "addr1", "wmask0")


def lef_copy(text):
    out = []
    pins = 0
    for line in text.splitlines():
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(indent + GATE_AREA)
            pins += 1
    return "\n".join(out) + "\n", pins


def liberty_copy(text):
    out = []
    bus = None
    depth = 0
    bus_depth = 0
    removed = 0
    for line in text.splitlines():
        match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and bus is None:
            bus = match.group(1)
            bus_depth = depth
        if bus in LIMITED_BUSES and re.match(r"\s*max_transition\s*:", line):
            removed += 1
        else:
            out.append(line)
        depth += line.count("{") - line.count("}")
        if bus is not None and depth <= bus_depth:
            bus = None
    return "\n".join(out) + "\n", removed


def main():
    parser = argparse.ArgumentParser(description="run-time copies of the SRAM views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for path in args.lef:
        with open(path) as handle:
            text, pins = lef_copy(handle.read())
        if pins == 0:
            sys.exit("macro_views: no input pin in %s" % path)
        with open(os.path.join(args.out, os.path.basename(path)), "w") as handle:
            handle.write(text)
        print("%s: gate area on %d input pins" % (os.path.basename(path), pins))

    for path in args.lib:
        with open(path) as handle:
            text, removed = liberty_copy(handle.read())
        if removed == 0:
            sys.exit("macro_views: no slew limit on %s in %s" % (", ".join(LIMITED_BUSES), path))
        with open(os.path.join(args.out, os.path.basename(path)), "w") as handle:
            handle.write(text)
        print("%s: %d slew limits removed" % (os.path.basename(path), removed))


if __name__ == "__main__":
    main()
