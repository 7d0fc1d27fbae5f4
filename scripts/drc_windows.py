#!/usr/bin/env python3
"""DRC windows covered by sign-off draws"""

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as kdb

BOUNDARY_LAYER = 235


def window_of(path, die, columns, rows):
    """Window of one clip: the grid cell holding most shape centres, else the middle of their spread.

    Shapes larger than a window (supply straps, long wires) are left out. A window that a macro
    covers holds few shapes of its own, so the clip's margins on either side can outnumber it;
    there the middle of the 2nd to 98th percentile of the centres, which the margins flank
    evenly, names the window.
    """
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    width = die[0] / columns
    height = die[1] / rows
    counts = {}
    xs = []
    ys = []
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer == BOUNDARY_LAYER:
            continue
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            shapes.next()
            if box.width() > width or box.height() > height:
                continue
            centre = box.center()
            xs.append(centre.x)
            ys.append(centre.y)
            cell = (int(centre.x / width), int(centre.y / height))
            counts[cell] = counts.get(cell, 0) + 1
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    if not ranked:
        raise ValueError(f"{path} holds no shapes")
    xs.sort()
    ys.sort()
    low = int(len(xs) * 0.02)
    high = max(low, int(len(xs) * 0.98) - 1)
    middle = (int((xs[low] + xs[high]) / 2 / width), int((ys[low] + ys[high]) / 2 / height))
    second = ranked[1][1] if len(ranked) > 1 else 0
    return ranked[0][0], ranked[0][1], second, middle


def cell_windows(path, die, columns, rows):
    """Standard cells with a function, fill and taps left out, by the window of their origin."""
    text = open(path, encoding="utf-8").read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^\s*COMPONENTS \d+ ;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path} has no units or no COMPONENTS section")
    scale = int(units.group(1))
    counts = {}
    for master, x, y in re.findall(r"^\s*- \S+ (\w+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                   section.group(1), re.M):
        if not master.endswith(("_R", "_L", "_SL")) or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        window = (int(int(x) / scale / (die[0] / columns)), int(int(y) / scale / (die[1] / rows)))
        counts[window] = counts.get(window, 0) + 1
    if not counts:
        raise ValueError(f"{path} places no standard cell")
    return counts


def net_wiring(path):
    """Each net's routing statements, special nets apart, with the DEF's distance unit."""
    text = open(path, encoding="utf-8").read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path} has no units")
    wiring = {}
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not body:
            raise ValueError(f"{path} has no {section} section")
        for net in re.split(r"^\s*- ", body.group(1), flags=re.M)[1:]:
            name = net.split(None, 1)[0]
            routes = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", net)[1:]
            wiring[(section, name)] = {" ".join(route.replace(";", " ").split()) for route in routes}
    return int(units.group(1)), wiring


def route_points(route):
    """The points of one routing statement, a * taking the coordinate before it."""
    points = []
    last = [0, 0]
    route = re.sub(r"RECT \( [^)]* \)", " ", route)
    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", route):
        last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
        points.append(tuple(last))
    return points


def changed_windows(base, eco, die, columns, rows):
    """Windows that a wire or via of the change crosses: routing that is new or gone."""
    scale, before = net_wiring(base)
    _, after = net_wiring(eco)
    windows = {}
    nets = 0
    for key in set(before) | set(after):
        differing = before.get(key, set()) ^ after.get(key, set())
        if differing:
            nets += 1
        for route in differing:
            points = route_points(route)
            for start, end in zip(points, points[1:] or points):
                for column in range(int(min(start[0], end[0]) / scale / (die[0] / columns)),
                                    int(max(start[0], end[0]) / scale / (die[0] / columns)) + 1):
                    for row in range(int(min(start[1], end[1]) / scale / (die[1] / rows)),
                                     int(max(start[1], end[1]) / scale / (die[1] / rows)) + 1):
                        windows.setdefault((column, row), set()).add(key[1])
    return nets, windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", nargs="+", help="sign-off output folders of DRC draws")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--json", help="write the windows of each draw here")
    parser.add_argument("--layout", help="routed DEF, to sort the windows not covered by whether they hold cells")
    parser.add_argument("--changed", nargs=2, metavar=("BASE", "ECO"),
                        help="DEFs before and after a change, to list the windows that its wiring crosses")
    options = parser.parse_args()

    # read each draw's clips
    columns, rows = options.grid
    covered = {}
    draws = {}
    for folder in options.draws:
        report = json.load(open(os.path.join(folder, "report.json")))
        drc = report["checks"]["drc"]
        if drc["status"] != "pass":
            print(f"drc_windows: FAIL {folder}: the draw did not pass ({drc['status']})")
            return 1
        note = " ".join(drc["notes"])
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if not match or int(match.group(2)) != columns * rows:
            print(f"drc_windows: FAIL {folder}: no window count of {columns * rows} in its notes")
            return 1
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if len(clips) != int(match.group(1)):
            print(f"drc_windows: FAIL {folder}: {len(clips)} clips for {match.group(1)} windows")
            return 1
        found = []
        for clip in clips:
            cell, count, second, middle = window_of(clip, options.die, columns, rows)
            if count >= 2 * second and middle != cell:
                print(f"drc_windows: FAIL {clip}: most shapes lie in {cell[0]},{cell[1]} "
                      f"but their middle in {middle[0]},{middle[1]}")
                return 1
            if count < 2 * second:
                print(f"drc_windows: {clip}: {count} against {second} shapes, "
                      f"the window at their middle, {middle[0]},{middle[1]}")
                cell = middle
            found.append(cell)
            covered[cell] = covered.get(cell, 0) + 1
        draws[folder] = found
        print(f"drc_windows: {folder}: {len(set(found))} windows, {len(covered)} so far")

    # map of the die, north at the top
    print(f"drc_windows: {len(options.draws)} draws covered {len(covered)} of {columns * rows} windows")
    for row in reversed(range(rows)):
        line = "".join(str(min(covered.get((column, row), 0), 9)) if (column, row) in covered else "."
                       for column in range(columns))
        print(f"{row:3d} {line}")
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
    print("drc_windows: not covered (column, row): " + " ".join(f"{c},{r}" for c, r in missing))
    if options.layout:
        try:
            cells = cell_windows(options.layout, options.die, columns, rows)
        except (OSError, ValueError) as error:
            print(f"drc_windows: FAIL, {error}")
            return 1
        with_cells = [window for window in missing if cells.get(window, 0) > 0]
        print(f"drc_windows: {len(with_cells)} windows not covered hold standard cells: "
              + " ".join(f"{c},{r}" for c, r in with_cells))
        print(f"drc_windows: {len(missing) - len(with_cells)} windows not covered hold none")
    if options.changed:
        try:
            nets, windows = changed_windows(*options.changed, options.die, columns, rows)
        except (OSError, ValueError) as error:
            print(f"drc_windows: FAIL, {error}")
            return 1
        reached = sorted(window for window in windows if window in covered)
        unreached = sorted(window for window in windows if window not in covered)
        print(f"drc_windows: the change rewires {nets} nets across {len(windows)} windows, "
              f"{len(reached)} of them covered")
        for window in unreached:
            print(f"drc_windows: not covered, changed: {window[0]},{window[1]} "
                  f"({', '.join(sorted(windows[window])[:4])})")
    if options.json:
        json.dump({folder: [list(cell) for cell in cells] for folder, cells in draws.items()},
                  open(options.json, "w"), indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
