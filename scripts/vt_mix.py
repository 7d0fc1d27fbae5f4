#!/usr/bin/env python3
"""SLVT share of a netlist or DEF"""

import re
import sys
from collections import Counter

from spare_map import SPARE_PREFIX, spare_area

LIMIT_PCT = 35.0

# Kit cells end in their threshold flavour: R, L, SL or SRAM
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "wand", "wor"}


class Unparsable(Exception):
    pass


def def_cells(text):
    """Names and masters of the COMPONENTS section of a DEF."""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unparsable("no COMPONENTS section")
    declared = int(section.group(1))
    cells = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise Unparsable(f"component entry not understood: {entry[:60]}")
        cells.append((words[1], words[2]))
    if len(cells) != declared:
        raise Unparsable(f"COMPONENTS declares {declared} but lists {len(cells)}")
    return cells


def verilog_cells(text):
    """Names and masters of the instances of a flat structural netlist."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if len(modules) == 0:
        raise Unparsable("no module")
    cells = []
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in KEYWORDS:
            continue
        if words[0].startswith("endmodule") or words[0] == "(*":
            continue
        if not re.fullmatch(r"\\\S+|[A-Za-z_]\w*", words[0]):
            raise Unparsable(f"statement not understood: {statement.strip()[:60]}")
        if words[0] in modules:
            raise Unparsable(f"instance of module {words[0]}: give a flat netlist")
        if len(words) < 2:
            raise Unparsable(f"instance without a name: {statement.strip()[:60]}")
        cells.append((words[1].lstrip("\\"), words[0]))
    return cells


def main():
    if len(sys.argv) != 2:
        print("usage: vt_mix.py NETLIST.v|LAYOUT.def", file=sys.stderr)
        return 2
    path = sys.argv[1]
    print(f"vt_mix: reading {path}")
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        instances = def_cells(text) if path.endswith(".def") else verilog_cells(text)
    except (OSError, UnicodeDecodeError, Unparsable) as error:
        print(f"vt_mix: FAIL, cannot read {path}: {error}")
        return 2

    # Count logic cells by flavour, leaving out taps, fill and macros
    flavours = Counter()
    spares = Counter()
    spare_um2 = 0.0
    macros = 0
    for name, master in instances:
        kit = KIT_CELL.match(master)
        if kit and not PHYSICAL_ONLY.match(master):
            flavours[FLAVOURS[kit.group(1)]] += 1
            if name.startswith(SPARE_PREFIX):
                area = spare_area(master)
                if area is None:
                    print(f"vt_mix: FAIL, spare cell {name} has master {master}, which is no spare master")
                    return 2
                spares[FLAVOURS[kit.group(1)]] += 1
                spare_um2 += area
        elif not kit:
            macros += 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"vt_mix: FAIL, no kit cells in {path}")
        return 2

    share = 100.0 * flavours["SLVT"] / cells
    parts = ", ".join(f"{name} {flavours[name]}" for name in ("LVT", "SLVT", "RVT", "SRAM") if flavours[name])
    print(f"vt_mix: {cells} cells ({parts}), {macros} other instances")
    spare_parts = "".join(f", {name} {spares[name]}" for name in ("LVT", "SLVT", "RVT") if spares[name])
    print(f"vt_mix: spare cells {sum(spares.values())}{spare_parts}, {spare_um2:.1f} um2, counted among the cells")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"vt_mix: {verdict}, SLVT share {share:.1f}% against at most {LIMIT_PCT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
