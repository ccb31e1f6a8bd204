#!/usr/bin/env python3
"""Abstract LEF with the L outline as its obstruction"""

import argparse
import re
import sys
from pathlib import Path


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the layout tool's abstract")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--obstruct", nargs="+", required=True, help="layers that the block fills")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    rects = slabs(die_polygon(args.def_file))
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
    Path(args.out).write_text(text)
    print(f"abstract_lef: wrote {args.out}, obstruction of {len(rects)} rectangles on {' '.join(args.obstruct)}")


if __name__ == "__main__":
    main()
