#!/usr/bin/env python3
"""List the worst setup and hold paths of each mode on sign-off's extracted layout."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
PDK_LIB = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__%s.lib"
SRAM_LIBS = ["sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
             "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"]
CELL_LINE = re.compile(r"\s[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def parse(path):
    with open(path) as handle:
        text = handle.read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        match = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = None
        for line in block.splitlines():
            found = SLACK_LINE.match(line)
            if found:
                slack = float(found.group(1))
        arrival = block.split("data arrival time")[0]
        if not match or slack is None or arrival == block:
            raise SystemExit("worst paths: unreadable path in %s" % path)
        end = match.group(1)
        levels = 0
        for line in arrival.splitlines():
            cell = CELL_LINE.search(line)
            if cell and cell.group(1) not in (start, end):
                levels += 1
        paths.append((slack, start, end, levels))
    if not paths:
        raise SystemExit("worst paths: no path in %s" % path)
    return sorted(paths)


def run(job, args):
    mode, corner, setup, hold = job
    work = os.path.join(args.out, "%s_%s" % (mode, corner))
    os.makedirs(work, exist_ok=True)
    libs = [os.path.join(args.pdk, PDK_LIB % corner)] + [os.path.join(args.pdk, lib) for lib in SRAM_LIBS]
    spef = os.path.join(args.signoff, "parasitics", corner + ".spef")
    odb = os.path.join(args.signoff, "layout", "final.odb")
    for needed in [odb, spef, args.sdc] + libs:
        if not os.path.isfile(needed):
            raise SystemExit("worst paths: %s is missing" % needed)
    environment = dict(os.environ, PATHS_LIBS=" ".join(libs), PATHS_ODB=odb, PATHS_SPEF=spef,
                       PATHS_SDC=os.path.abspath(args.sdc), PATHS_OUT=os.path.join(work, "paths"),
                       SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, PATHS_SETUP=str(setup), PATHS_HOLD=str(hold))
    log = os.path.join(work, "sta.log")
    with open(log, "w") as handle:
        status = subprocess.call([args.timer, "-no_splash", "-no_init", "-threads", "1", "-exit",
                                  os.path.join(HERE, "worst_paths.tcl")], env=environment, stdout=handle,
                                 stderr=subprocess.STDOUT)
    if status != 0:
        raise SystemExit("worst paths: the timer failed for %s %s, see %s" % (mode, corner, log))
    found = {}
    if setup:
        found["setup"] = parse(os.path.join(work, "paths.setup"))[:setup]
    if hold:
        found["hold"] = parse(os.path.join(work, "paths.hold"))[:hold]
    return mode, corner, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="out folder of a sign-off slack run")
    parser.add_argument("--sdc", default="constraints/egret_cet.sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--modes", default="func,shift")
    args = parser.parse_args()

    jobs = []
    for mode in args.modes.split(","):
        jobs.append((mode, "ss_100C_1v60", 10, 5))
        jobs.append((mode, "ff_n40C_1v95", 0, 5))
    with ThreadPoolExecutor(len(jobs)) as pool:
        results = list(pool.map(lambda job: run(job, args), jobs))

    lines = []
    for mode, corner, found in results:
        for side, paths in found.items():
            lines.append("%s mode, %s, %s" % (mode, corner, side))
            lines.append("  %8s  %6s  %-60s  %s" % ("slack", "levels", "start", "end"))
            for slack, start, end, levels in paths:
                lines.append("  %8.3f  %6d  %-60s  %s" % (slack, levels, start, end))
            lines.append("")
    text = "\n".join(lines)
    with open(os.path.join(args.out, "worst_paths.txt"), "w") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    sys.exit(main())
