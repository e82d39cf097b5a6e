"""Puts the wiring of listed nets, routed in a separate session, into a DEF."""

import argparse
import re
import sys


def entries(path, section):
    """{net: [lines]} of one nets section of a DEF."""
    found = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return found
            if current is None:
                match = re.match(r"\s*-\s+(\S+)", line)
                if not match:
                    continue
                current = match.group(1).replace("\\", "")
                found[current] = []
            found[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    raise SystemExit("splice_routes: %s has no complete %s section" % (path, section))


def pins(lines):
    text = "".join(lines).split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF, listed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the listed nets")
    parser.add_argument("--nets", required=True, help="file of listed net names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        listed = [line.strip().replace("\\", "") for line in handle if line.strip()]
    if not listed:
        print("splice_routes: no listed net in %s" % args.nets, file=sys.stderr)
        return 1
    routed = entries(args.routed, "NETS")
    placed = entries(args.def_path, "NETS")
    faults = []
    for name in listed:
        if name not in routed or name not in placed:
            faults.append("%s is missing from %s" % (name, args.routed if name not in routed else args.def_path))
        elif "ROUTED" not in "".join(routed[name]):
            faults.append("%s has no wiring in %s" % (name, args.routed))
        elif pins(routed[name]) != pins(placed[name]):
            faults.append("%s has other pins in %s" % (name, args.routed))
    if faults:
        print("splice_routes: %d faults, first: %s" % (len(faults), faults[0]), file=sys.stderr)
        return 1

    wanted = set(listed)
    spliced = 0
    with open(args.def_path) as source, open(args.out, "w") as out:
        inside = False
        skipping = False
        for line in source:
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match and match.group(1).replace("\\", "") in wanted:
                    out.writelines(routed[match.group(1).replace("\\", "")])
                    spliced += 1
                    skipping = not line.rstrip().endswith(";")
                    continue
            out.write(line)
    if spliced != len(wanted):
        print("splice_routes: %d of %d listed nets spliced" % (spliced, len(wanted)), file=sys.stderr)
        return 1
    print("splice_routes: wiring of %d nets put into %s" % (spliced, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
