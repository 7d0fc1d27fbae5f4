#!/usr/bin/env python3
"""Signal pins against a pin table"""

import argparse
import bisect
import sys
from decimal import Decimal, InvalidOperation

from pin_table import COLUMNS, EDGES, Lef, ReadError, edge_counts, edge_order, place_pins

LOW_END = {"west": "south", "east": "south", "north": "west", "south": "west"}
HIGH_END = {"west": "north", "east": "north", "north": "east", "south": "east"}


def read_table(path):
    """Return the rows of a pin table by pin, failing on any line it cannot read."""
    with open(path, encoding="utf-8") as stream:
        lines = stream.read().splitlines()
    rows = {}
    header = False
    for number, line in enumerate(lines, 1):
        where = f"{path} line {number}"
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header:
            if tuple(fields) != COLUMNS:
                raise ReadError(f"{where}: {line!r} is not the column line {' '.join(COLUMNS)}")
            header = True
            continue
        if len(fields) != len(COLUMNS) or not all(fields) or any(field != field.strip() for field in fields):
            raise ReadError(f"{where}: cannot read {line!r}")
        name, edge, index, layer = fields[:4]
        if edge not in EDGES or not index.isdigit():
            raise ReadError(f"{where}: cannot read {line!r}")
        try:
            rectangle = tuple(Decimal(field) for field in fields[4:])
        except InvalidOperation:
            raise ReadError(f"{where}: cannot read {line!r}")
        if name in rows:
            raise ReadError(f"{where}: pin {name} is listed twice")
        rows[name] = {"pin": name, "edge": edge, "index": int(index), "layer": layer, "rectangle": rectangle}
    if not rows:
        raise ReadError(f"{path} lists no pins")

    # Require each edge's indices to run from 0 without a gap
    for edge in EDGES:
        indices = sorted(row["index"] for row in rows.values() if row["edge"] == edge)
        if indices != list(range(len(indices))):
            raise ReadError(f"{path}: the indices of the {edge} edge do not run from 0 to {len(indices) - 1}")
    return rows


def in_order(sequence):
    """Return the positions of a longest rising run, not necessarily contiguous, of SEQUENCE."""
    tails = []
    tail_positions = []
    previous = [None] * len(sequence)
    for position, value in enumerate(sequence):
        slot = bisect.bisect_left(tails, value)
        previous[position] = tail_positions[slot - 1] if slot else None
        if slot == len(tails):
            tails.append(value)
            tail_positions.append(position)
        else:
            tails[slot] = value
            tail_positions[slot] = position
    kept = set()
    position = tail_positions[-1] if tail_positions else None
    while position is not None:
        kept.add(position)
        position = previous[position]
    return kept


def neighbours(names, position, edge):
    low = names[position - 1] if position else f"the {LOW_END[edge]} end"
    high = names[position + 1] if position + 1 < len(names) else f"the {HIGH_END[edge]} end"
    return f"{low} and {high}"


def order_findings(edge, built, table):
    """Return a finding for each pin that the edge holds out of the table's order.

    Only pins that both sides place on this edge take part, so a missing or
    moved pin is reported once, on its own. The pins kept are a longest run
    already in the table's order, and every other one counts as moved.
    """
    shared = {row["pin"] for row in built if row["pin"] in table and table[row["pin"]]["edge"] == edge}
    have = [row["pin"] for row in built if row["pin"] in shared]
    want = [row["pin"] for row in sorted(table.values(), key=lambda row: row["index"]) if row["pin"] in shared]
    rank = {name: place for place, name in enumerate(want)}
    kept = in_order([rank[name] for name in have])
    built_index = {row["pin"]: row["index"] for row in built}
    findings = []
    for position, name in enumerate(have):
        if position not in kept:
            findings.append(f"{edge} edge order: {name} is index {built_index[name]} between "
                            f"{neighbours(have, position, edge)}, the table has index {table[name]['index']} "
                            f"between {neighbours(want, rank[name], edge)}")
    return findings


def compare(built, table):
    """Return one line for each difference in name, edge or order."""
    findings = []
    for name in sorted(set(table) - set(built)):
        findings.append(f"{name} is in the table but not in the LEF")
    for name in sorted(set(built) - set(table)):
        findings.append(f"{name} is in the LEF but not in the table")
    for name in sorted(set(built) & set(table)):
        if built[name]["edge"] != table[name]["edge"]:
            findings.append(f"{name} is on the {built[name]['edge']} edge, the table has it on the "
                            f"{table[name]['edge']} edge")
    for edge in EDGES:
        findings.extend(order_findings(edge, edge_order(built, edge), table))
    return findings


def report_west(built, units):
    """Print the layers of the west pins and the closest centres of neighbours."""
    west = edge_order(built, "west")
    if not west:
        print("pin_check: no west pins")
        return
    layers = sorted({row["layer"] for row in west})
    counts = ", ".join(f"{sum(row['layer'] == layer for row in west)} on {layer}" for layer in layers)
    print(f"pin_check: {len(west)} west pins, {counts}")

    # Measure neighbours overall and on each layer
    for label, group in [("any layer", west)] + [(layer, [row for row in west if row["layer"] == layer])
                                                  for layer in layers]:
        if len(group) < 2:
            print(f"pin_check: closest west neighbours on {label}: fewer than two pins")
            continue
        gap, low, high = min((high["centre"] - low["centre"], low["pin"], high["pin"])
                             for low, high in zip(group, group[1:]))
        print(f"pin_check: closest west neighbours on {label}: {gap / units:f} um centre to centre, "
              f"{low} and {high}")


def main():
    parser = argparse.ArgumentParser(description="Hold the signal pins of a LEF abstract to a pin table "
                                                 "in name, edge and order along each edge.")
    parser.add_argument("lef", help="LEF abstract, or - for the standard input")
    parser.add_argument("table", help="pin table written by scripts/pin_table.py")
    parser.add_argument("--macro", default="tmu")
    args = parser.parse_args()

    try:
        lef = Lef(args.lef, args.macro)
        print(f"pin_check: reading the signal pins of macro {args.macro} from {lef.source}")
        lef.read()
        built = place_pins(lef)
        print(f"pin_check: {len(built)} signal pins, {edge_counts(built)}")
        report_west(built, lef.units)
        print(f"pin_check: comparing with {args.table}")
        table = read_table(args.table)
        findings = compare(built, table)
    except (OSError, ReadError) as error:
        print(f"pin_check: FAIL, {error}")
        return 1

    for finding in findings:
        print(f"pin_check: FAIL {finding}")
    if findings:
        plural = "s" * (len(findings) > 1)
        print(f"pin_check: FAIL, {len(findings)} finding{plural} between {lef.source} and {args.table}")
        return 1
    print(f"pin_check: PASS, the {len(built)} signal pins of {lef.source} match the {len(table)} of "
          f"{args.table} in name, edge and order along each edge; layers and rectangles are not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
