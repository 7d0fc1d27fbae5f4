#!/usr/bin/env python3
"""Moved pin

deliberate test bug: op_valid moves 10 um south along the west edge of a LEF
abstract, which is rewritten in place, so that its rectangle and its place in
the edge's order both change.
"""

import re
import sys

PIN = "op_valid"
SHIFT_UM = 10.0
RECT = re.compile(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$")


def main():
    if len(sys.argv) != 2:
        print("usage: move_pin.py ABSTRACT.lef", file=sys.stderr)
        return 2
    path = sys.argv[1]
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines(keepends=True)

    # Shift the one rectangle of the pin
    inside = False
    moved = None
    for index, line in enumerate(lines):
        if line.strip() == f"PIN {PIN}":
            inside = True
        elif inside and line.strip() == f"END {PIN}":
            break
        elif inside:
            rect = RECT.match(line.rstrip("\n"))
            if rect:
                x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
                corners = (x0, y0 - SHIFT_UM, x1, y1 - SHIFT_UM)
                lines[index] = rect.group(1) + " ".join(f"{value:g}" for value in corners) + rect.group(6) + "\n"
                moved = (y0, corners[1])
                break
    if moved is None:
        print(f"move_pin: {path} has no rectangle of pin {PIN}", file=sys.stderr)
        return 1

    with open(path, "w", encoding="utf-8") as handle:
        handle.writelines(lines)
    print(f"move_pin: {PIN} moved from y {moved[0]:g} to {moved[1]:g} um in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
