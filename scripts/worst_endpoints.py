#!/usr/bin/env python3
"""Worst setup endpoints of a sign-off run, by unit"""

import argparse
import csv
import re
import sys


def unit_of(pin):
    """Unit of a register pin or a port: lane, named unit, or port."""
    name = pin.split("/")[0]
    lane = re.match(r"g_lane\[(\d+)\]", name)
    if lane:
        return "lane"
    unit = re.match(r"(u_[a-z_0-9]+)", name)
    if unit:
        return unit.group(1)
    if "/" not in pin:
        return "port"
    return "top"


def register_of(pin):
    """Register or port name without its bit index, cell suffix or pin."""
    name = pin.split("/")[0]
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sign-off's sta.tsv of one mode and corner (timing/MODE/CORNER)")
    parser.add_argument("--count", type=int, default=10, help="endpoints to list")
    args = parser.parse_args()

    # Read the worst setup path to each endpoint
    paths = []
    with open(args.table, encoding="utf-8") as stream:
        for number, row in enumerate(csv.reader(stream, delimiter="\t"), 1):
            if len(row) < 2 or row[0] != "slack" or row[1] != "max":
                continue
            if len(row) != 7 or row[2] not in ("setup", "output setup"):
                sys.exit(f"worst_endpoints: FAIL, line {number} of {args.table} is not a setup slack row: {row}")
            paths.append((float(row[4]), row[5], row[6]))
    if not paths:
        sys.exit(f"worst_endpoints: FAIL, {args.table} holds no setup slack")
    print(f"worst_endpoints: {len(paths)} setup endpoints in {args.table}")

    # Sum the negative slack and list the worst endpoints
    paths.sort()
    total = sum(min(0.0, slack) for slack, _, _ in paths)
    print(f"worst_endpoints: WNS {paths[0][0] * 1e3:+.1f} ps, TNS {total * 1e3:.1f} ps")
    print(f"{'slack_ps':>9}  {'unit':<14} {'endpoint':<52} start")
    for slack, end, start in paths[:args.count]:
        print(f"{slack * 1e3:+9.1f}  {unit_of(end):<14} {end:<52} {start}")

    # Give each unit's worst endpoint
    worst = {}
    for slack, end, start in paths:
        unit = unit_of(end)
        if unit not in worst:
            worst[unit] = (slack, register_of(end), register_of(start))
    print(f"{'slack_ps':>9}  {'unit':<14} {'register':<40} from")
    for unit, (slack, end, start) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{slack * 1e3:+9.1f}  {unit:<14} {end:<40} {start}")


if __name__ == "__main__":
    main()
