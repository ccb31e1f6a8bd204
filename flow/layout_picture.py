# Layout picture

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# registers by unit, from their instance names; combinational cells keep no unit in their names
UNITS = [
    ("hazard", r"^u_hazard\.", "#ff9a1f"),
    ("intake", r"^u_intake\.", "#ffe23b"),
    ("return", r"^u_return\.", "#ff4fd8"),
    ("send queues", r"^link\\?\[\d\\?\]\.u_queue\.", "#33e0ff"),
    ("miss tables", r"^link\\?\[\d\\?\]\.u_miss\.", "#3b7bff"),
    ("lanes", r"^link\\?\[\d\\?\]\.u_(packer|unpacker|entry_fifo|release_fifo|rx_)", "#ff3b3b"),
    ("control", r"^u_(ring|link|tx_|core_|rx\d_|ring_)", "#ffffff"),
]
PHYSICAL = re.compile(r"^(FILLER|TAP|DECAP|PHY_)")
MACRO_COLOUR = "#c8c8c8"
MACRO_FRAME = "#606060"
CELL_COLOUR = "#505050"
ROUTE_COLOUR = "#2a3a2a"
OUTLINE_COLOUR = "#ffffff"


def read_sizes(lef_files):
    sizes = {}
    blocks = set()
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(name)
    return sizes, blocks


def read_def(path, sizes):
    die = []
    cells = []
    wires = []
    dbu = 1000.0
    section = None
    wire = re.compile(r"(?:NEW|ROUTED|FIXED)\s+(M[2-7])\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            die = [(int(x) / dbu, int(y) / dbu) for x, y in points]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = place.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells.append((name, master, int(x) / dbu, int(y) / dbu, width, height))
        elif section == "nets":
            for match in wire.finditer(line):
                x0, y0 = int(match.group(2)), int(match.group(3))
                x1 = x0 if match.group(4) == "*" else int(match.group(4))
                y1 = y0 if match.group(5) == "*" else int(match.group(5))
                wires.append((x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return die, cells, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", nargs="+", required=True, help="pairs of PNG path and width in pixels")
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    die, cells, wires = read_def(args.def_file, sizes)
    if not die or not cells:
        raise SystemExit("picture: FAIL, no die area or no placed cells in " + args.def_file)
    print(f"picture: {len(cells)} instances and {len(wires)} wire segments on M2 to M7 read")

    # put every class of object on a layer of its own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    for index, key in enumerate(["route", "cells", "macros", "outline"] + [unit[0] for unit in UNITS]):
        layers[key] = layout.layer(index + 1, 0)
    to_dbu = 1000.0

    # draw the wires thin and dark, so that the cells and macros show through
    for x0, y0, x1, y1 in wires:
        box = db.Box(int(min(x0, x1) * to_dbu) - 10, int(min(y0, y1) * to_dbu) - 10,
                     int(max(x0, x1) * to_dbu) + 10, int(max(y0, y1) * to_dbu) + 10)
        top.shapes(layers["route"]).insert(box)

    # draw registers in their unit's colour, other cells grey and the macros light
    patterns = [(name, re.compile(pattern)) for name, pattern, colour in UNITS]
    counts = {name: 0 for name, pattern, colour in UNITS}
    for name, master, x, y, width, height in cells:
        if PHYSICAL.match(name) or width == 0.0:
            continue
        box = db.Box(int(x * to_dbu), int(y * to_dbu), int((x + width) * to_dbu), int((y + height) * to_dbu))
        if master in blocks:
            top.shapes(layers["macros"]).insert(box)
            continue
        layer = "cells"
        if re.match(r"^[A-Z]*DFF|^SDF", master):
            for unit, pattern in patterns:
                if pattern.match(name):
                    layer = unit
                    counts[unit] += 1
                    break
        top.shapes(layers[layer]).insert(box)
    outline = db.Polygon([db.Point(int(x * to_dbu), int(y * to_dbu)) for x, y in die])
    top.shapes(layers["outline"]).insert(outline)
    print("picture: registers by unit: " + ", ".join(f"{unit} {count}" for unit, count in counts.items()))

    # set the colours and draw
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"route": ROUTE_COLOUR, "cells": CELL_COLOUR, "macros": MACRO_COLOUR, "outline": OUTLINE_COLOUR}
    colours.update({name: colour for name, pattern, colour in UNITS})
    for key, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        colour = int(colours[key][1:], 16)
        properties.fill_color = colour
        properties.frame_color = int(MACRO_FRAME[1:], 16) if key == "macros" else colour
        properties.dither_pattern = 1 if key == "outline" else 0
        properties.width = 2 if key in ("outline", "macros") else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    for path, width in zip(args.out[0::2], args.out[1::2]):
        view.save_image(path, int(width), int(width))
        print(f"picture: wrote {path}, {width} pixels wide")


if __name__ == "__main__":
    main()
