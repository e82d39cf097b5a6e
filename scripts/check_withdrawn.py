#!/usr/bin/env python3
"""Lists every instance of a withdrawn cell in gate netlists (Verilog) or layouts (DEF).

Exits 1 when any is found, and 2 when a netlist or the cell list is missing,
unreadable or holds no instance at all.
"""

import argparse
import os
import re
import sys

import cell_list

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0",
                 "supply1", "tri", "parameter", "localparam"}
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class NetlistError(Exception):
    pass


def withdrawn_cells(list_path):
    if list_path:
        cells = {}
        try:
            with open(list_path) as handle:
                for line in handle:
                    if line.startswith("#") or not line.strip():
                        continue
                    fields = line.rstrip("\n").split("\t")
                    cells[fields[0]] = fields[1] if len(fields) > 1 else ""
        except OSError as error:
            raise NetlistError("cannot read the cell list %s: %s" % (list_path, error))
        if not cells:
            raise NetlistError("the cell list %s is empty" % list_path)
        return cells
    pdk_root = os.environ.get("PDK_ROOT", "")
    if not pdk_root:
        raise NetlistError("no --list given and PDK_ROOT is not set")
    try:
        withdrawn, _ = cell_list.build(pdk_root)
    except cell_list.LibraryError as error:
        raise NetlistError(str(error))
    return {name: family for name, family, _ in withdrawn}


def read_instances(path):
    """[(cell, instance)] of a Verilog netlist or of a DEF's COMPONENTS."""
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise NetlistError("cannot read %s: %s" % (path, error))
    found = []
    if any(line.startswith("COMPONENTS") for line in lines):
        inside = False
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    found.append((match.group(2), match.group(1)))
    elif any(re.match(r"\s*module\s", line) for line in lines):
        for line in lines:
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                found.append((match.group(1), match.group(2).lstrip("\\")))
    else:
        raise NetlistError("%s is neither a Verilog netlist nor a DEF" % path)
    if not found:
        raise NetlistError("no instance found in %s" % path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--list", help="withdrawn.txt of cell_list.py; else the list is built from Liberty")
    args = parser.parse_args()
    try:
        cells = withdrawn_cells(args.list)
    except NetlistError as error:
        print("check_withdrawn: %s" % error, file=sys.stderr)
        return 2
    status = 0
    for netlist in args.netlists:
        try:
            instances = read_instances(netlist)
        except NetlistError as error:
            print("check_withdrawn: %s" % error, file=sys.stderr)
            status = 2
            continue
        hits = [(cell, name) for cell, name in instances if cell in cells]
        for cell, name in hits:
            print("%s\t%s\t%s" % (name, cell, cells[cell]))
        print("check_withdrawn: %s: %d instances, %d withdrawn" % (netlist, len(instances), len(hits)))
        if hits and status == 0:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
