#!/usr/bin/env python3
"""Heavy clock leaf

deliberate test bug: the clock leaf net with the most sinks gets ten times its
extracted capacitance and resistance in a SPEF file, which is rewritten in place,
so that its registers are clocked late.
"""

import re
import sys

FACTOR = 10.0


def main():
    if len(sys.argv) != 2:
        print("usage: heavy_clock_leaf.py PARASITICS.spef", file=sys.stderr)
        return 2
    path = sys.argv[1]
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().split("\n")

    # find the leaf nets by their mapped names
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        found = re.match(r"^(\*\d+) (clknet_leaf_\S+)$", line)
        if found:
            names[found.group(1)] = found.group(2)

    # pick the leaf with the most sinks
    best = None
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[0] == "*D_NET" and words[1] in names:
            sinks = 0
            for entry in lines[index + 1:]:
                if entry.startswith("*CAP") or entry.startswith("*END"):
                    break
                sinks += entry.startswith("*I ") and " I " in entry
            if best is None or sinks > best[1]:
                best = (index, sinks)
    if best is None:
        print(f"heavy_clock_leaf: no clock leaf net in {path}")
        return 1

    # scale the net's capacitances and resistances
    start, sinks = best
    words = lines[start].split()
    net = words[1]
    lines[start] = f"*D_NET {net} {float(words[2]) * FACTOR:.6g}"
    section = None
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.startswith("*END"):
            break
        if line.startswith("*"):
            section = line.strip()
            continue
        words = line.split()
        if section in ("*CAP", "*RES") and words:
            words[-1] = f"{float(words[-1]) * FACTOR:.6g}"
            lines[index] = " ".join(words)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    print(f"heavy_clock_leaf: {names[net]} ({sinks} sinks) now has {FACTOR:g} times its capacitance and resistance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
