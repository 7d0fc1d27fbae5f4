#!/usr/bin/env python3
"""Picture of the spare clusters over the floorplan"""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

MACRO_SIZES = {"fakeram7_256x32": (8.36, 42.0), "fakeram7_64x256": (33.25, 46.8), "fakeregfile_128x64": (8.36, 33.6)}
LAYERS = {"die": (1, 0, "#808080", "#808080"), "macro": (2, 0, "#6a8f3a", "#8fbf4f"),
          "fence": (3, 0, "#5070a0", "#5070a0"), "gated": (4, 0, "#e0a020", "#f0c040"),
          "core_clk": (5, 0, "#f0f0f0", "#ffffff"), "ring_clk": (6, 0, "#d03030", "#f04040"),
          "used": (7, 0, "#30d0f0", "#30d0f0")}
CLUSTER_SIZE = 3.0


def read_floorplan(path):
    """Die, macros and fence boxes of a DEF, in microns."""
    text = open(path, encoding="utf-8").read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if not units or not die or not regions:
        raise ValueError(f"{path} lacks its units, die area or regions")
    scale = int(units.group(1))
    boxes = []
    for entry in regions.group(1).split(";"):
        for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            boxes.append([int(value) / scale for value in box])
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (fake\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
        width, height = MACRO_SIZES[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append([int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height])
    if len(macros) != 6:
        raise ValueError(f"{path} holds {len(macros)} macros, not 6")
    return [int(value) / scale for value in die.groups()], macros, boxes


def outline(box, width):
    """Frame of a box as a closed path."""
    x0, y0, x1, y1 = box
    return kdb.DPath([kdb.DPoint(x0, y0), kdb.DPoint(x1, y0), kdb.DPoint(x1, y1), kdb.DPoint(x0, y1),
                      kdb.DPoint(x0, y0)], width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("spares", help="spare map of the same layout")
    parser.add_argument("picture", help="PNG to write")
    options = parser.parse_args()
    try:
        die, macros, fences = read_floorplan(options.layout)
    except (OSError, ValueError) as error:
        print(f"spare_picture: FAIL, {error}")
        return 1

    # draw the floorplan and one box for each spare cell
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tmu")
    index = {name: layout.layer(number, datatype) for name, (number, datatype, _, _) in LAYERS.items()}
    top.shapes(index["die"]).insert(outline(die, 0.4))
    for box in macros:
        top.shapes(index["macro"]).insert(kdb.DBox(*box))
    for box in fences:
        top.shapes(index["fence"]).insert(outline(box, 0.3))

    # mark each cluster by the clock of its flop
    clusters = {}
    for line in open(options.spares, encoding="utf-8"):
        if line.startswith("#") or line.startswith("instance\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 9:
            print(f"spare_picture: FAIL, spare map line not understood: {line.strip()[:60]}")
            return 1
        cluster = clusters.setdefault(fields[5], {"xs": [], "ys": [], "clock": None, "used": 0})
        cluster["used"] += fields[8] == "used"
        cluster["xs"].append(float(fields[3]))
        cluster["ys"].append(float(fields[4]))
        if fields[1] == "flop":
            cluster["clock"] = "gated" if "behind" in fields[7] else fields[7].split()[0]
    for name, cluster in clusters.items():
        if cluster["clock"] not in ("gated", "core_clk", "ring_clk"):
            print(f"spare_picture: FAIL, cluster {name} has no flop with a known clock")
            return 1
        x = sum(cluster["xs"]) / len(cluster["xs"])
        y = sum(cluster["ys"]) / len(cluster["ys"])
        half = CLUSTER_SIZE / 2
        top.shapes(index[cluster["clock"]]).insert(kdb.DBox(x - half, y - half, x + half, y + half))

        # frame the clusters that a change took cells from
        if cluster["used"]:
            top.shapes(index["used"]).insert(outline((x - 2 * half, y - 2 * half, x + 2 * half, y + 2 * half), 0.6))
    cells = sum(len(cluster["xs"]) for cluster in clusters.values())
    if cells == 0:
        print(f"spare_picture: FAIL, {options.spares} lists no spare cell")
        return 1

    # render it
    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for name, (number, datatype, frame, fill) in LAYERS.items():
        properties = klay.LayerProperties()
        properties.source = f"{number}/{datatype}"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 5 if name == "macro" else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    width = 480
    height = round(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(options.picture, width, height)
    used = sum(cluster["used"] for cluster in clusters.values())
    print(f"spare_picture: wrote {options.picture} with {cells} spare cells in {len(clusters)} clusters, "
          f"{used} used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
