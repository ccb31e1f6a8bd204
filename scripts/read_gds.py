#!/usr/bin/env python3
"""Hand-off GDS read back"""

import argparse
import re
import sys

import klayout.db as db

from check_bump_order import notch_edges, read_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for its outline")
    parser.add_argument("--pin-datatype", type=int, required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology, for its layer map")
    args = parser.parse_args()

    # take the mask layers from the technology's layer map, without the outline layers
    mapped = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(args.tech).read()):
        mapped[(int(layer), int(datatype))] = name
    masks = {key for key, name in mapped.items() if name not in ("BOUNDARY", "DIEAREA")}
    if not masks:
        print(f"gds: FAIL, no layer map in {args.tech}")
        sys.exit(1)

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"gds: FAIL, top cells {tops}, not {args.top} alone")
        sys.exit(1)
    top = layout.top_cell()
    box = top.dbbox()
    layers = [layout.get_info(index) for index in layout.layer_indexes()]

    # look for shapes in the notch, a little inside its edges, which must hold none
    units, die, _ = read_def(args.def_file)
    corner, edges = notch_edges(die)
    ends = list(edges.values())
    xs = [corner[0]] + [x for x, _ in ends]
    ys = [corner[1]] + [y for _, y in ends]
    notch = db.DBox(min(xs) / units + 0.5, min(ys) / units + 0.5, max(xs) / units - 0.5, max(ys) / units - 0.5)
    width = (max(x for x, _ in die) - min(x for x, _ in die)) / units
    height = (max(y for _, y in die) - min(y for _, y in die)) / units
    inside = 0
    others = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if mapped.get((info.layer, info.datatype)) in ("BOUNDARY", "DIEAREA"):
            continue
        count = sum(1 for _ in top.begin_shapes_rec_overlapping(index, notch))
        if (info.layer, info.datatype) in masks:
            inside += count
        elif count:
            others.append(f"{info.layer}/{info.datatype} ({count} shapes)")
    pins = sum(top.shapes(index).size() for index in layout.layer_indexes()
               if layout.get_info(index).datatype == args.pin_datatype)
    print(f"gds: top cell {args.top}, {layout.cells()} cells, {len(layers)} layers, bounding box "
          f"{box.width():.3f} x {box.height():.3f} um, {pins} pin shapes on datatype {args.pin_datatype}, "
          f"{inside} mask shapes in the notch")
    if others:
        print(f"gds: in the notch, on layers outside the kit's layer map: {', '.join(others)}")
    problems = []
    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        problems.append(f"the bounding box is not the die's {width:g} x {height:g} um")
    if inside:
        problems.append(f"{inside} shapes lie in the notch")
    if pins == 0:
        problems.append("no pin shapes")
    for problem in problems:
        print(f"gds: FAIL, {problem}")
    if problems:
        sys.exit(1)
    print("gds: PASS, KLayout read the GDS")


if __name__ == "__main__":
    main()
