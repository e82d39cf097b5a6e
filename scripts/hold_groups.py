import argparse
import collections
import re
import statistics

FIELDS = ("pin master start launch_gate launch_leaf launch_early launch_late capture_gate capture_leaf "
          "capture_early capture_late common_early common_late common_net").split()


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    kept = [part for part in parts[:-1] if not part.startswith(("gen_", "u_gate", "u_word_gate"))]
    return ".".join(kept[:2]) if kept else "top"


def number(text):
    return None if text in ("-", "") else float(text)


def relation_of(sink):
    if sink["launch_gate"] == "port":
        return "from port"
    if sink["capture_gate"] in ("none", "other"):
        return "into logic"
    if sink["launch_leaf"] == sink["capture_leaf"]:
        return "same leaf"
    if sink["launch_gate"] == sink["capture_gate"]:
        return "same gate" if sink["launch_gate"] != "free" else "free to free"
    if sink["launch_gate"] == "free":
        return "free to gated"
    if sink["capture_gate"] == "free":
        return "gated to free"
    return "gated to gated"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    registers = {}
    chains = []
    with open(args.trace) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "register":
                registers[fields[1]] = fields[2:]
            elif fields[0] == "chain":
                chains.append({"head": fields[1], "buffers": int(fields[2]), "sinks": []})
            elif fields[0] == "sink" and len(fields) == len(FIELDS) + 1:
                chains[-1]["sinks"].append(dict(zip(FIELDS, fields[1:])))
            elif fields[0] == "sink":
                chains[-1]["sinks"].append({"pin": fields[1], "relation": "no path"})
    if not registers:
        raise SystemExit("hold: the trace holds no clock pin")

    buffers = sum(chain["buffers"] for chain in chains)
    print(f"{len(chains)} chains, {buffers} hold buffers, {len(registers)} clock pins")

    # branch latency, gated against free, midway between early and late
    by_kind = collections.defaultdict(list)
    for name, (master, gate, leaf, early, late) in registers.items():
        if "sram" in master or gate in ("none", "other"):
            continue
        by_kind["free" if gate == "free" else "gated"].append((float(early) + float(late)) / 2)
    for kind, values in sorted(by_kind.items()):
        print(f"{kind:6s} registers {len(values):6d} mean {statistics.mean(values):.3f} "
              f"min {min(values):.3f} max {max(values):.3f}")

    groups = collections.Counter()
    buffers_by = collections.Counter()
    skews = collections.defaultdict(list)
    apart = collections.defaultdict(list)
    for chain in chains:
        if not chain["sinks"]:
            continue
        sink = chain["sinks"][0]
        if "relation" in sink:
            key = (sink["pin"].rsplit("/", 1)[-1], "no path", "-", "-")
        else:
            relation = relation_of(sink)
            key = (sink["pin"].rsplit("/", 1)[-1], relation, unit_of(sink["start"]), unit_of(sink["pin"]))
            values = [number(sink[name]) for name in ("launch_early", "launch_late", "capture_early", "capture_late",
                                                        "common_early", "common_late")]
            if None not in values:
                launch = (values[0] + values[1]) / 2
                capture = (values[2] + values[3]) / 2
                common = (values[4] + values[5]) / 2
                skews[key].append(capture - launch)
                apart[key].append(launch + capture - 2 * common)
        groups[key] += 1
        buffers_by[key] += chain["buffers"]

    by_relation = collections.Counter()
    for key, count in groups.items():
        by_relation[(key[0] if key[0] in ("D", "SCD") else "other", key[1])] += count
    print("\nchains by sink pin and branch relation")
    for key, count in by_relation.most_common():
        print(f"  {count:5d}  {' '.join(key)}")

    print("\nlargest groups: chains, buffers, mean capture minus launch, mean clock path apart (sum of both)")
    for key, count in groups.most_common(args.top):
        skew = f"{statistics.mean(skews[key]):.3f}" if skews[key] else "-"
        path = f"{statistics.mean(apart[key]):.3f}" if apart[key] else "-"
        print(f"  {count:5d} {buffers_by[key]:5d} {skew:>7s} {path:>7s}  {' '.join(key)}")

    every_skew = [value for values in skews.values() for value in values]
    if not chains:
        return
    every_apart = [value for values in apart.values() for value in values]
    if every_skew:
        print(f"\nall register pairs: mean capture minus launch {statistics.mean(every_skew):.3f}, "
              f"mean clock path apart {statistics.mean(every_apart):.3f}")


if __name__ == "__main__":
    main()
