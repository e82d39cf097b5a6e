#!/usr/bin/env python3

import argparse
import json
import sys


class ReportError(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError("cannot read %s (%s)" % (path, error))


def metal_only(report, path):
    found = report.get("metal_only") if isinstance(report, dict) else None
    if not isinstance(found, dict):
        raise ReportError("%s has no metal_only section" % path)
    return found


def compare(args):
    report = load(args.report)
    expected = load(args.expected)
    wanted = metal_only(expected, args.expected)
    found = report.get("metal_only", {}) if isinstance(report, dict) else {}
    differ = [key for key, value in expected.items() if key != "metal_only" and report.get(key) != value]
    differ += ["metal_only " + key for key, value in wanted.items() if found.get(key) != value]
    if differ:
        print("\n".join(differ))
    return 1 if differ else 0


def non_scan(args):
    flops = metal_only(load(args.report), args.report).get("non_scan_flops")
    if not isinstance(flops, list):
        raise ReportError("%s has no non_scan_flops list" % args.report)
    given_up = [flop.get("stuck_at_faults_given_up") for flop in flops]
    if len(flops) != args.count:
        print("%s lists %d non-scan flops, wanted %d" % (args.report, len(flops), args.count))
        return 1
    if not all(isinstance(faults, int) and faults > 0 for faults in given_up):
        print("%s gives a non-scan flop no faults given up" % args.report)
        return 1
    return 0


def spares_used(args):
    used = metal_only(load(args.report), args.report).get("spares_used")
    if not isinstance(used, int):
        raise ReportError("%s has no spares_used count" % args.report)
    print(used)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checks on the report.json of eco_netlist.py --metal-only.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("compare", help="list the keys in which a report differs from the expected one")
    command.add_argument("report")
    command.add_argument("expected")
    command.set_defaults(run=compare)

    command = commands.add_parser("non-scan", help="check the non-scan flops of a --non-scan-flops report")
    command.add_argument("report")
    command.add_argument("--count", type=int, required=True, help="number of non-scan flops wanted")
    command.set_defaults(run=non_scan)

    command = commands.add_parser("spares-used", help="print the number of spares used")
    command.add_argument("report")
    command.set_defaults(run=spares_used)

    args = parser.parse_args()
    try:
        return args.run(args)
    except ReportError as error:
        print("check_metal_report: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
