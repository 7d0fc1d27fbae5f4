#!/usr/bin/env python3
"""Logic power of a layout by unit and by kind.

Reads the table of scripts/power_breakdown.tcl (one line a cell) and the
instance table of the same sign-off run (power/instances.tsv), checks that the
two agree cell by cell, and prints the logic power, macros apart, by unit and
by kind, in mW. Each cell's figures are sign-off's; the breakdown script adds
only the clock-pin share of each register's internal power and the units that
a repeater reaches. Its own figures may differ a little from sign-off's where
slews differ (its session reads the kit's Liberty files, sign-off its copies);
the run fails if they differ by more than 1% of the logic power.

Kinds:
  flop clock pins    internal power of the registers with all other pins quiet
  flop data          the rest of the registers' power
  clock gates        the clock-gate cells
  clock tree         buffers of the clock tree and the macros' clock buffers;
                     their switching power holds the clock pins' load
  hold buffers       buffers that hold repair added
  port buffers       buffers that stand on the ports
  repair broadcast   repair buffers and inverters whose output reaches two lanes
                     or more, or a lane and another unit
  repair other       the other repair buffers and inverters
  logic repeaters    buffers and inverters of synthesis
  logic              every other cell with a function
  ties               tie cells
  spare cells        every cell of the spare clusters (spare_*), used or free,
                     their flops whole; they also make up the unit "spares"

Usage: power_breakdown.py CELLS.tsv INSTANCES.tsv [--json FILE]
"""

import argparse
import csv
import json
import re
import sys

MACROS = ("fakeram7_", "fakeregfile_")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
KINDS = ["flop clock pins", "flop data", "clock gates", "clock tree", "hold buffers", "port buffers",
         "repair broadcast", "repair other", "logic repeaters", "logic", "ties", "spare cells"]
SPARE_PREFIX = "spare_"
AGREEMENT = 0.01


def unit_of(name):
    """Unit of a cell by its name, or the kind of cell that the layout added."""
    if name.startswith(SPARE_PREFIX):
        return "spares"
    match = re.match(r"^g_lane\[([0-9]+)\]\.u_lane\.", name)
    if match:
        return "lane " + match.group(1)
    match = re.match(r"^(u_[a-z0-9]+(?:_[a-z0-9]+)*?)(?:\.|_clock_buffer$)", name)
    if match:
        return match.group(1)
    return "added by layout"


def kind_of(row):
    name, cell = row["instance"], row["cell"]
    if name.startswith(SPARE_PREFIX):
        return "spare cells"
    if row["register"] == "1":
        return None  # split below
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf") or name.startswith("clkinv") or name.endswith("_clock_buffer"):
        return "clock tree"
    if cell.startswith("TIE"):
        return "ties"
    if REPEATER.match(cell):
        if re.match(r"^hold[0-9]+$", name):
            return "hold buffers"
        if re.match(r"^(input|output)[0-9]+$", name):
            return "port buffers"
        reached = [unit for unit in row["reaches"].split(",") if unit]
        lanes = [unit for unit in reached if unit.startswith("lane")]
        broadcast = len(lanes) >= 2 or (lanes and len(reached) > len(lanes))
        if unit_of(name) == "added by layout":
            return "repair broadcast" if broadcast else "repair other"
        return "logic repeaters"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cells")
    parser.add_argument("instances")
    parser.add_argument("--json")
    args = parser.parse_args()

    signoff = {}
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            signoff[row["instance"]] = row
    if not signoff:
        sys.exit(f"power_breakdown: FAIL, {args.instances} holds no cells")

    by_unit, by_kind, by_kind_parts = {}, {k: 0.0 for k in KINDS}, {k: [0.0, 0.0, 0.0] for k in KINDS}
    counts = {k: 0 for k in KINDS}
    total, macros, seen, differing, difference = 0.0, 0.0, 0, 0, 0.0
    with open(args.cells) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            seen += 1
            name = row["instance"]
            ours = [float(row[k]) for k in ("internal_w", "switching_w", "leakage_w", "total_w")]
            theirs = signoff.get(name)
            if theirs is None:
                sys.exit(f"power_breakdown: FAIL, {name} is not in {args.instances}")
            parts = [float(theirs[k]) for k in ("internal_w", "switching_w", "leakage_w", "total_w")]
            if abs(parts[3] - ours[3]) > 1e-6 * parts[3] + 1e-15:
                differing += 1
                if not row["cell"].startswith(MACROS):
                    difference += ours[3] - parts[3]
            if row["cell"].startswith(MACROS):
                macros += parts[3]
                continue
            if PHYSICAL.match(row["cell"]):
                if parts[3] != 0.0:
                    sys.exit(f"power_breakdown: FAIL, physical cell {name} draws power")
                continue
            total += parts[3]
            unit = unit_of(name)
            kind = kind_of(row)
            by_unit.setdefault(unit, {k: 0.0 for k in KINDS})
            counts[kind or "flop clock pins"] += 1
            if kind is None:
                clock = float(row["clock_pin_internal_w"])
                if ours[0] > 0:
                    clock *= parts[0] / ours[0]
                shares = {"flop clock pins": [clock, 0.0, 0.0],
                          "flop data": [parts[0] - clock, parts[1], parts[2]]}
            else:
                shares = {kind: parts[:3]}
            for kind, (internal, switching, leakage) in shares.items():
                power = internal + switching + leakage
                by_unit[unit][kind] += power
                by_kind[kind] += power
                for i, value in enumerate((internal, switching, leakage)):
                    by_kind_parts[kind][i] += value
    if seen != len(signoff):
        sys.exit(f"power_breakdown: FAIL, {args.cells} has {seen} cells and {args.instances} {len(signoff)}")
    if abs(difference) > AGREEMENT * total:
        sys.exit(f"power_breakdown: FAIL, the session's logic power differs from sign-off's by "
                 f"{difference * 1e3:+.3f} mW, over {AGREEMENT:.0%}")

    mw = 1e3
    print(f"power_breakdown: logic {total * mw:.2f} mW, macros by Liberty {macros * mw:.2f} mW "
          f"(sign-off adds the specification's estimates to the macros)")
    print(f"power_breakdown: {differing} cells of the session differ from sign-off's figures, "
          f"{difference * 1e3:+.3f} mW in all; the table holds sign-off's")
    print()
    print(f"{'kind':<18} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
    for kind in KINDS:
        internal, switching, leakage = (value * mw for value in by_kind_parts[kind])
        cells = "" if kind == "flop data" else counts[kind]
        print(f"{kind:<18} {cells:>6} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {by_kind[kind] * mw:9.3f}")
    print()
    order = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    print(f"{'unit':<16} {'total mW':>9}  largest kinds")
    for unit in order:
        kinds = sorted(by_unit[unit].items(), key=lambda item: -item[1])
        largest = ", ".join(f"{kind} {value * mw:.2f}" for kind, value in kinds[:3] if value > 0)
        print(f"{unit:<16} {sum(by_unit[unit].values()) * mw:9.3f}  {largest}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"logic_mw": total * mw, "cells": counts, "macro_liberty_mw": macros * mw,
                       "kinds_mw": {k: v * mw for k, v in by_kind.items()},
                       "kind_parts_mw": {k: [x * mw for x in v] for k, v in by_kind_parts.items()},
                       "units_mw": {u: {k: v * mw for k, v in d.items()} for u, d in by_unit.items()}},
                      handle, indent=1)


if __name__ == "__main__":
    main()
