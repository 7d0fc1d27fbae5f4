#!/usr/bin/env python3
"""Placed cell count of a DEF against the planned size"""

import re
import sys

from spare_map import SPARE_PREFIX, spare_area

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")


def count(text):
    """Standard cells, physical-only cells, other masters and spare cells of the COMPONENTS section."""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    declared = int(section.group(1))
    cells = physical = other = spares = 0
    spare_um2 = 0.0
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"component entry not understood: {entry.strip()[:60]}")
        if "+ PLACED" not in entry and "+ FIXED" not in entry:
            raise ValueError(f"{words[1]} is not placed")
        master = words[2]
        if PHYSICAL_ONLY.match(master):
            physical += 1
        elif KIT_CELL.match(master):
            cells += 1
            if words[1].startswith(SPARE_PREFIX):
                area = spare_area(master)
                if area is None:
                    raise ValueError(f"spare cell {words[1]} has master {master}, which is no spare master")
                spares += 1
                spare_um2 += area
        else:
            other += 1
    if cells + physical + other != declared:
        raise ValueError(f"COMPONENTS declares {declared} but lists {cells + physical + other}")
    return cells, physical, other, spares, spare_um2


def main():
    if len(sys.argv) != 3:
        print("usage: cell_count.py DEF PLANNED_CELLS", file=sys.stderr)
        return 2
    path, planned = sys.argv[1], int(sys.argv[2])
    print(f"cell_count: reading {path}")
    try:
        with open(path) as stream:
            cells, physical, other, spares, spare_um2 = count(stream.read())
    except (OSError, ValueError) as error:
        print(f"cell_count: FAIL {error}")
        return 1
    share = 100.0 * cells / planned
    print(f"placed_cells {cells}")
    print(f"spare_cells {spares}")
    print(f"spare_area_um2 {spare_um2:.1f}")
    print(f"physical_only_cells {physical}")
    print(f"macros {other}")
    print(f"planned_cells {planned}")
    print(f"share_of_plan_pct {share:.1f}")
    if cells > planned:
        print(f"cell_count: FAIL {cells} placed cells, over the planned {planned}")
        return 1
    print(f"cell_count: PASS {cells} placed cells, {share:.1f}% of the planned {planned}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
