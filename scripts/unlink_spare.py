#!/usr/bin/env python3
"""Takes a chained spare flip-flop out of its scan chain in a copy of a DEF.

The spare's scan input goes back to its group's low tie and the flip-flop
after it takes the scan input that the spare had, which undoes the edit
stage's link. Exits 2 when the DEF cannot be read or the spare is not chained.
"""

import argparse
import os
import re
import sys


class InputError(Exception):
    pass


def nets_section(text):
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise InputError("no NETS section")
    return start.end(), end.start()


def connection(name, pin):
    return "( %s %s )" % (name, pin)


def statement_of(text, position, bounds):
    """Start, end and net name of the net statement around a position."""
    start = text.rfind(";", bounds[0], position) + 1
    start = max(start, bounds[0])
    end = text.index(";", position)
    header = re.match(r"\s*-\s+(\S+)", text[start:end])
    if not header:
        raise InputError("cannot read the net statement at offset %d" % start)
    return start, end, header.group(1)


def find_connection(text, name, pin, bounds):
    token = connection(name, pin)
    position = text.find(token, bounds[0], bounds[1])
    if position < 0:
        raise InputError("%s %s is on no net" % (name, pin))
    if text.find(token, position + 1, bounds[1]) >= 0:
        raise InputError("%s %s is on two nets" % (name, pin))
    return position


def remove(text, name, pin, bounds):
    position = find_connection(text, name, pin, bounds)
    end = position + len(connection(name, pin))
    if text[end:end + 1] == " ":
        end += 1
    return text[:position] + text[end:]


def add(text, name, pin, net, bounds):
    header = re.compile(r"^\s*-\s+%s\s" % re.escape(net), re.M)
    match = header.search(text, bounds[0], bounds[1])
    if not match:
        raise InputError("no net %s" % net)
    at = match.end() - 1
    return text[:at] + " " + connection(name, pin) + text[at:]


def unlink(text, spare, scan_enable):
    bounds = nets_section(text)
    _, _, scan_net = statement_of(text, find_connection(text, spare, "SCD", bounds), bounds)
    start, end, output_net = statement_of(text, find_connection(text, spare, "Q", bounds), bounds)
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[start:end].split("+")[0])
    followers = [name for name, pin in pins if pin == "SCD" and name != spare]
    if len(followers) != 1:
        raise InputError("%s drives %d scan inputs" % (spare, len(followers)))
    group = re.match(r"(spare_g\d+)_", spare)
    if not group:
        raise InputError("%s is no spare" % spare)
    ties = sorted(re.findall(r"^\s*-\s+(%s_lo_\d+)\s" % group.group(1), text[bounds[0]:bounds[1]], re.M))
    if not ties:
        raise InputError("%s has no low tie net" % group.group(1))

    moves = [(followers[0], "SCD", scan_net), (spare, "SCD", ties[0])]
    if scan_enable:
        moves.append((spare, "SCE", ties[0]))
    for name, pin, net in moves:
        text = remove(text, name, pin, bounds)
        bounds = nets_section(text)
        text = add(text, name, pin, net, bounds)
        bounds = nets_section(text)
        print("unlink_spare: %s %s on %s" % (name, pin, net))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="DEF of a metal-only change")
    parser.add_argument("--spare", required=True, help="chained spare flip-flop")
    parser.add_argument("--scan-enable", action="store_true", help="tie its scan enable back too")
    parser.add_argument("--out", required=True, help="DEF to write")
    args = parser.parse_args()
    try:
        if not os.path.isfile(args.layout):
            raise InputError("%s is missing" % args.layout)
        with open(args.layout) as handle:
            text = handle.read()
        text = unlink(text, args.spare, args.scan_enable)
    except InputError as error:
        print("unlink_spare: %s" % error, file=sys.stderr)
        return 2
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
