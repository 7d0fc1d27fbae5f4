#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells"""

import argparse
import re
import sys

import klayout.db as db


def component_masters(path):
    """Masters named in the COMPONENTS section of a DEF."""
    masters = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    masters.add(words[2])
    if not masters:
        sys.exit(f"stream_gds: {path} has no components")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEF")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    # read the DEF with the kit's layer map and the LEF given here
    # The LEF files are named with full paths, because the technology file
    # names them relative to a DEF folder, and the vias would be lost. Fences
    # and blockages are left out, since they would land on layers that the
    # kit does not have.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_regions = False
    options.lefdef_config.produce_placement_blockages = False
    layout = db.Layout()
    print(f"stream_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: the DEF has no cell {args.top}")

    # put each cell's own layout in place of its LEF view
    # The cells stay instances of their own GDS cells.
    used = component_masters(args.def_file)
    filled = set()
    for path in args.cells:
        print(f"stream_gds: taking cells from {path}")
        library = db.Layout()
        library.read(path)
        for name in sorted(used - filled):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)
            filled.add(name)

    # leave cells without a layout empty, where that is allowed
    missing = sorted(used - filled)
    refused = [name for name in missing if not re.fullmatch(args.allow_empty, name)]
    if refused:
        sys.exit(f"stream_gds: no layout for {', '.join(refused)}")
    for name in missing:
        print(f"stream_gds: {name} has no layout and stays an empty cell")
        layout.cell(name).clear()

    # write only the design and what it uses
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(args.gds_file)
    print(f"stream_gds: wrote {args.gds_file} with {len(filled)} cell layouts and {len(missing)} empty cells")


if __name__ == "__main__":
    main()
