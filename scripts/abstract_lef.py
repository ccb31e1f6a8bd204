#!/usr/bin/env python3
"""Abstract LEF with the L outline as its obstruction"""

import argparse
import re
import sys
from pathlib import Path

from check_bump_order import read_def


def fail(message):
    print(f"abstract_lef: FAIL, {message}")
    sys.exit(1)


def die_polygon(def_file):
    with open(def_file) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                return [(x / units, y / units) for x, y in points]
    fail(f"no DIEAREA in {def_file}")


def slabs(points):
    # cut the rectilinear outline into rectangles between its distinct heights
    heights = sorted({y for _, y in points})
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    vertical = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    rects = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in vertical if bottom < middle < top)
        for left, right in zip(crossings[::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def on_outline(rect, points):
    # a pin must reach the outline with one side, on an edge of the L
    left, bottom, right, top = rect
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and min(y0, y1) <= bottom and top <= max(y0, y1) and x0 in (left, right):
            return True
        if y0 == y1 and min(x0, x1) <= left and right <= max(x0, x1) and y0 in (bottom, top):
            return True
    return False


def check_pins(text, def_file, points):
    # compare each signal pin's layer with the layout's and find it on the outline
    _, _, pins = read_def(def_file)
    problems = 0
    count = 0
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        count += 1
        layers = set(re.findall(r"LAYER (\S+) ;", body))
        rects = [tuple(float(v) for v in rect) for rect in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]
        placed = pins.get(name)
        if placed is None or layers != placed["layers"]:
            problems += 1
            print(f"abstract_lef: FAIL, pin {name} is on {sorted(layers)} in the abstract and "
                  f"{sorted(placed['layers']) if placed else 'missing'} in the layout")
        elif not any(on_outline(rect, points) for rect in rects):
            problems += 1
            print(f"abstract_lef: FAIL, pin {name} does not reach the outline")
    if count != sum(1 for pin in pins.values() if pin["use"] not in ("power", "ground")) or problems:
        fail(f"of {count} signal pins in the abstract, {problems} are off their layer or the outline")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the layout tool's abstract")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--obstruct", nargs="+", required=True, help="layers that the block fills")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    points = die_polygon(args.def_file)
    rects = slabs(points)
    if len(rects) < 2:
        fail("the die is not an L")
    obstruction = ["  OBS"]
    for layer in args.obstruct:
        obstruction.append(f"    LAYER {layer} ;")
        obstruction += [f"      RECT  {left:g} {bottom:g} {right:g} {top:g} ;" for left, bottom, right, top in rects]
    obstruction.append("  END")

    # replace the tool's own obstruction, which fills the bounding box on every layer
    found = re.search(r"^  OBS\n.*?^  END\n", text, re.S | re.M)
    if not found:
        fail(f"no OBS section in {args.lef}")
    text = text[:found.start()] + "\n".join(obstruction) + "\n" + text[found.end():]
    text = re.sub(r"^# generated-by:.*\n", "", text, flags=re.M)
    count = check_pins(text, args.def_file, points)
    Path(args.out).write_text(text)
    print(f"abstract_lef: wrote {args.out}, {count} signal pins on the outline and on the layout's layers,"
          f" obstruction of {len(rects)} rectangles on {' '.join(args.obstruct)}")


if __name__ == "__main__":
    main()
