#!/usr/bin/env python3
"""Damaged DEF

deliberate test bug: each fault rewrites a routed DEF in place, for a check that
must then fail.

  slvt-lanes  every LVT and RVT cell of the lanes becomes its SLVT twin
  unplace     the first placed cell of lane 2 loses its placement
  turn-macro  the fakeram7_256x32 bank placed FN (MY) is turned to N (R0)
"""

import re
import sys

# DEF escapes the brackets of instance names
LANE_LVT_RVT = re.compile(r"^(\s*- g_lane\\\[\d+\\\]\S* \w+_ASAP7_75t_)[LR] ")
LANE_2_PLACED = re.compile(r"^(\s*- g_lane\\\[2\\\]\S* \w+_ASAP7_75t_\w+ .*)\+ PLACED \( -?\d+ -?\d+ \) \w+ ;")
TURNED_BANK = re.compile(r"^(\s*- \S+ fakeram7_256x32 \+ FIXED \( -?\d+ -?\d+ \)) FN ;")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("slvt-lanes", "unplace", "turn-macro"):
        print("usage: damage_def.py slvt-lanes|unplace|turn-macro LAYOUT.def", file=sys.stderr)
        return 2
    fault, path = sys.argv[1:]
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().split("\n")

    # change the components that the fault names
    changed = []
    for index, line in enumerate(lines):
        if fault == "slvt-lanes":
            new = LANE_LVT_RVT.sub(r"\1SL ", line)
        elif fault == "unplace":
            new = LANE_2_PLACED.sub(r"\1+ UNPLACED ;", line)
        else:
            new = TURNED_BANK.sub(r"\1 N ;", line)
        if new != line:
            lines[index] = new
            changed.append(new.split()[1])
            if fault != "slvt-lanes":
                break
    if not changed:
        print(f"damage_def: {fault} found nothing to change in {path}")
        return 1

    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    print(f"damage_def: {fault} changed {len(changed)} components of {path}, the first {changed[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
