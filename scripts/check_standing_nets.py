"""Counts the nets of a base layout whose pins or wiring differ in a layout built on it."""

import argparse
import re
import sys


def net_entries(path):
    """{net: text} of the NETS section of a DEF, each entry joined into one line."""
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit("check_standing_nets: can't read %s: %s" % (path, error.strerror))
    found = {}
    inside = False
    complete = False
    current = None
    with handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                complete = True
                break
            if current is None:
                match = re.match(r"\s*-\s+(\S+)", line)
                if not match:
                    continue
                current = match.group(1)
                found[current] = []
            found[current].append(" ".join(line.split()))
            if line.rstrip().endswith(";"):
                found[current] = " ".join(found[current])
                current = None
    if not complete or not found:
        raise SystemExit("check_standing_nets: %s has no complete NETS section" % path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--layout", required=True, help="DEF of the layout built on it")
    parser.add_argument("--limit", type=int, default=0, help="standing nets that may differ")
    parser.add_argument("--change-list", help="change list whose section of routed nets names the nets that a "
                                              "metal-only change may rewire")
    args = parser.parse_args()
    allowed = set()
    if args.change_list:
        try:
            with open(args.change_list) as handle:
                lines = [line.strip() for line in handle]
        except OSError as error:
            raise SystemExit("check_standing_nets: can't read %s: %s" % (args.change_list, error.strerror))
        if "# nets routed" not in lines:
            raise SystemExit("check_standing_nets: %s has no section of routed nets" % args.change_list)
        allowed = {line.replace("\\", "") for line in lines[lines.index("# nets routed") + 1:]
                   if line and not line.startswith("#")}
        if not allowed:
            raise SystemExit("check_standing_nets: %s routes no net" % args.change_list)
    # supply nets are the grid's, which sign-off's frozen layers and grid check judge
    supplies = ("+ USE POWER", "+ USE GROUND")
    base = {name: text for name, text in net_entries(args.base).items() if not any(word in text for word in supplies)}
    layout = net_entries(args.layout)
    missing = sorted(name for name in base if name not in layout)
    changed = sorted(name for name in base if name in layout and layout[name] != base[name]
                     and name.replace("\\", "") not in allowed)
    if allowed:
        print("check_standing_nets: %d nets of the change list left out" % len(
            [name for name in base if name.replace("\\", "") in allowed]))
    added = len([name for name in layout if name not in base])
    print("check_standing_nets: %d standing nets, %d with other pins or wiring, %d missing, %d new nets" % (
        len(base), len(changed), len(missing), added))
    for name in (missing + changed)[:10]:
        print("  %s %s" % ("missing" if name in missing else "changed", name))
    if missing or len(changed) > args.limit:
        print("check_standing_nets: FAIL, over the limit of %d" % args.limit)
        return 1
    print("check_standing_nets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
