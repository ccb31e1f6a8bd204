#!/usr/bin/env python3
"""Utilization over the L and per region"""

import argparse

from layout_db import (bounding_box, box_overlap, clip, core_margin, footprint, inset, kit_lefs, plain,
                       polygon_area, read_def, regions, run)


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max-total", type=float, default=70.0, help="percent over the whole L")
    parser.add_argument("--max-region", type=float, default=80.0, help="percent over any region")
    args = parser.parse_args()

    print(f"utilization: reading {args.layout}")
    macros = kit_lefs(args.lef_dir, args.lef)
    layout = read_def(args.layout, with_nets=False)
    units = layout.units
    core = inset(layout.die, core_margin(layout))

    # sum cells, taps and macros in each region, cells by their centre and macros by their overlap
    boxes = regions(layout)
    cells = {name: 0.0 for name in boxes}
    blocks = {name: 0.0 for name in boxes}
    taps = 0
    unplaced = 0.0
    for component in layout.components.values():
        macro = macros[component.master]
        if macro.kind.startswith("CORE SPACER") or component.master.startswith(("FILLER", "DECAP")):
            continue
        box = footprint(component, macro, units)
        if macro.kind.startswith("BLOCK"):
            for name, region in boxes.items():
                blocks[name] += box_overlap(box, region) / units ** 2
            continue
        taps += component.master.startswith("TAPCELL")
        if component.status == "UNPLACED":
            unplaced += macro.width * macro.height
            continue
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for name, region in boxes.items():
            if region[0] <= x < region[2] and region[1] <= y < region[3]:
                cells[name] += macro.width * macro.height
                break
        else:
            print(f"FAIL: cell {plain(component.name)} lies outside the L")
            return False

    print(f"{'region':28} {'core um2':>10} {'cells um2':>10} {'macros um2':>10} {'util %':>7} {'cell density %':>15}")
    ok = True
    totals = [0.0, 0.0, 0.0]
    for name, region in boxes.items():
        area = abs(polygon_area(clip(core, region))) / units ** 2
        used = cells[name] + blocks[name]
        utilization = 100 * used / area
        density = 100 * cells[name] / (area - blocks[name])
        totals = [totals[0] + area, totals[1] + cells[name], totals[2] + blocks[name]]
        print(f"{name:28} {area:10.1f} {cells[name]:10.1f} {blocks[name]:10.1f} {utilization:7.1f} {density:15.1f}")
        if utilization > args.max_region:
            print(f"FAIL: {name} is {utilization:.1f}% used, over {args.max_region}%")
            ok = False
    area, cell_area, block_area = totals
    if unplaced:
        print(f"{'not placed':28} {'':10} {unplaced:10.1f}")
        cell_area += unplaced
    utilization = 100 * (cell_area + block_area) / area
    density = 100 * cell_area / (area - block_area)
    print(f"{'L':28} {area:10.1f} {cell_area:10.1f} {block_area:10.1f} {utilization:7.1f} {density:15.1f}")
    die = bounding_box(layout.die)
    print(f"outline {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, {taps} taps")
    if utilization > args.max_total:
        print(f"FAIL: the L is {utilization:.1f}% used, over {args.max_total}%")
        ok = False
    print("PASS: utilization" if ok else "FAIL: utilization")
    return ok


if __name__ == "__main__":
    run(check)
