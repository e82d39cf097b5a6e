#!/usr/bin/env python3
"""Copy of a flat gate netlist whose named output ports become plain wires, for
an equivalence job whose reference lacks them."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit("strip_ports: %s" % error)

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("strip_ports: no module header in %s" % args.netlist)
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit("strip_ports: %s is no port of %s" % (port, args.netlist))
        declaration = re.compile(r"^(\s*)output(\s+(\[\d+:\d+\]\s+)?%s\s*;)" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit("strip_ports: %s is no output of %s" % (port, args.netlist))
        ports.remove(port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
