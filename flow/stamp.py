#!/usr/bin/env python3
"""Content stamp of a stage's inputs: stamp.py STAMP [NAME=VALUE ...] FILE ...

STAMP is rewritten only when a file or value changed, so that make reruns a
stage on a change of content, not of date.
"""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    stamp = sys.argv[1]
    lines = []
    for item in sys.argv[2:]:
        if "=" in item and not os.path.exists(item):
            lines.append("value %s" % item)
            continue
        if not os.path.isfile(item):
            sys.exit("stamp: input %s is missing" % item)
        digest = hashlib.sha256()
        with open(item, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append("%s %s" % (digest.hexdigest(), item))
    text = "\n".join(lines) + "\n"
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
