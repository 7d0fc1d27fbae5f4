#!/usr/bin/env python3
"""Damaged DEF

deliberate test bug: each fault rewrites a routed DEF in place, for a check that
must then fail.

  slvt-lanes    every LVT and RVT cell of the lanes becomes its SLVT twin
  unplace       the first placed cell of lane 2 loses its placement
  turn-macro    the fakeram7_256x32 bank placed FN (MY) is turned to N (R0)
  drop-cluster  every spare cluster within 20 um of the middle of the die is
                removed with every connection of its cells
"""

import re
import sys

# DEF escapes the brackets of instance names
LANE_LVT_RVT = re.compile(r"^(\s*- g_lane\\\[\d+\\\]\S* \w+_ASAP7_75t_)[LR] ")
LANE_2_PLACED = re.compile(r"^(\s*- g_lane\\\[2\\\]\S* \w+_ASAP7_75t_\w+ .*)\+ PLACED \( -?\d+ -?\d+ \) \w+ ;")
TURNED_BANK = re.compile(r"^(\s*- \S+ fakeram7_256x32 \+ FIXED \( -?\d+ -?\d+ \)) FN ;")
DIE_AREA = re.compile(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
SPARE_PLACED = re.compile(r"^\s*- (spare_(\d+)_[a-z0-9]+_\d+) \S+ .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
SECTION = re.compile(r"^\s*(COMPONENTS|NETS|GROUPS) (\d+) ;")
FAULTS = ("slvt-lanes", "unplace", "turn-macro", "drop-cluster")


def drop_cluster(lines):
    """Remove the spare clusters whose centres lie within 20 um of the middle of the die."""
    middle = None
    units = None
    clusters = {}
    for line in lines:
        scale = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)", line)
        if scale:
            units = int(scale.group(1))
        die = DIE_AREA.match(line)
        if die:
            x0, y0, x1, y1 = map(int, die.groups())
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        spare = SPARE_PLACED.match(line) if "spare_" in line else None
        if spare:
            clusters.setdefault(spare.group(2), []).append((int(spare.group(3)), int(spare.group(4))))
    if middle is None or units is None or not clusters:
        return None, []

    # pick the clusters by the mean of their cells' origins
    def distance(cluster):
        origins = clusters[cluster]
        x = sum(origin[0] for origin in origins) / len(origins)
        y = sum(origin[1] for origin in origins) / len(origins)
        return abs(x - middle[0]) + abs(y - middle[1])
    dropped = [cluster for cluster in clusters if distance(cluster) <= 20 * units]
    name = re.compile(rf"spare_(?:{'|'.join(dropped)})_[a-z0-9]+_\d+")
    connection = re.compile(rf"\(\s*{name.pattern}\s+\S+\s*\)\s?")
    member = re.compile(rf"\s{name.pattern}(?=\s|$)")

    # drop the cells, their pins on every net and their places in the fence groups
    kept = []
    removed = []
    section = None
    for line in lines:
        header = SECTION.match(line)
        if header:
            section = header.group(1)
        elif re.match(r"^\s*END ", line):
            section = None
        if section is None or not any(f"spare_{cluster}_" in line for cluster in dropped):
            kept.append(line)
            continue
        spare = SPARE_PLACED.match(line)
        if section == "COMPONENTS" and spare and spare.group(2) in dropped:
            removed.append(spare.group(1))
            continue
        if section == "NETS":
            line = connection.sub("", line)
        elif section == "GROUPS":
            line = member.sub("", line)
        kept.append(line)
    for index, line in enumerate(kept):
        header = SECTION.match(line)
        if header and header.group(1) == "COMPONENTS":
            kept[index] = line.replace(f"COMPONENTS {header.group(2)} ;",
                                       f"COMPONENTS {int(header.group(2)) - len(removed)} ;")
    return kept, removed


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        print(f"usage: damage_def.py {'|'.join(FAULTS)} LAYOUT.def", file=sys.stderr)
        return 2
    fault, path = sys.argv[1:]
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().split("\n")

    # drop whole spare clusters
    if fault == "drop-cluster":
        kept, removed = drop_cluster(lines)
        if not removed:
            print(f"damage_def: {fault} found no spare cluster in {path}")
            return 1
        with open(path, "w", encoding="utf-8") as handle:
            handle.write("\n".join(kept))
        clusters = sorted({cell.split("_")[1] for cell in removed})
        print(f"damage_def: {fault} removed {len(removed)} components of {path}, "
              f"clusters {' '.join(clusters)}, the first {removed[0]}")
        return 0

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
