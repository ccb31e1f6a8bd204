#!/usr/bin/env python3
"""Floorplan targets: outline, keep-outs, macros, pins and routing layers"""

import argparse
import bisect
import csv
import re
from pathlib import Path

from layout_db import (bounding_box, box_overlap, core_margin, footprint, inset, kit_lefs, plain, read_def, run)

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M9"
FABRIC = ("rd_", "wr_", "ret_")
NORTH = ("ring_", "core_clk", "core_rst_n", "scan_")
GROUPS = ("WCB0", "MASK0", "RB0", "META0", "WCB1", "MASK1", "RB1", "META1")


def read_settings(path):
    values = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        if not ok:
            self.failures += 1
            if self.failures <= 40:
                print(f"FAIL: {message}")
        return ok


def inside_polygon(x, y, points):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--bump-order")
    parser.add_argument("--reach", type=float, default=100.0, help="um from a return-buffer macro to its lanes")
    parser.add_argument("--tap-distance", type=float, default=30.0, help="um from a cell to a tap along each well")
    args = parser.parse_args()

    print(f"floorplan: reading {args.layout}")
    settings = read_settings(args.settings)
    macros = kit_lefs(args.lef_dir)
    layout = read_def(args.layout)
    units = layout.units
    report = Report()

    # outline: a square box with its south-east quarter notched out, each notch side half the box
    x0, y0, x1, y1 = bounding_box(layout.die)
    width, height = x1 - x0, y1 - y0
    xm, ym = x0 + width // 2, y0 + height // 2
    expected = {(x0, y0), (xm, y0), (xm, ym), (x1, ym), (x1, y1), (x0, y1)}
    print(f"outline {width / units:.3f} x {height / units:.3f} um, die vertices {len(layout.die)}")
    report.check(width == height, f"the box is {width / units} x {height / units} um, not square")
    report.check(set(layout.die) == expected and width % 2 == 0 and height % 2 == 0,
                 f"the die {layout.die} is not the box less its south-east quarter")
    notch = (xm, y0, x1, ym)
    core = inset(layout.die, core_margin(layout))

    # keep-outs: the notch holds nothing and carries a placement blockage
    report.check(any(box_overlap(b, notch) == (notch[2] - notch[0]) * (notch[3] - notch[1]) for b in layout.blockages),
                 "no placement blockage covers the notch")
    halo = round(float(settings.get("FP_MACRO_HALO", "1.0")) * units)
    blocks, cells = [], []
    for component in layout.components.values():
        macro = macros[component.master]
        if component.status == "UNPLACED":
            continue
        box = footprint(component, macro, units)
        report.check(box_overlap(box, notch) == 0, f"{plain(component.name)} lies in the notch")
        (blocks if macro.kind.startswith("BLOCK") else cells).append((component, box))

    # macros: inside the core, apart from each other, their halos free of cells
    core_box = bounding_box(core)
    for index, (component, box) in enumerate(blocks):
        corners = [(box[0], box[1]), (box[2], box[1]), (box[0], box[3]), (box[2], box[3])]
        report.check(all(inside_polygon(x + 0.5 * (1 if x == box[0] else -1), y + 0.5 * (1 if y == box[1] else -1), core)
                         for x, y in corners), f"macro {plain(component.name)} leaves the core")
        for other, other_box in blocks[index + 1:]:
            report.check(box_overlap(box, other_box) == 0, f"macros {plain(component.name)} and {plain(other.name)} overlap")
    keep = [(c, (b[0] - halo + 1, b[1] - halo + 1, b[2] + halo - 1, b[3] + halo - 1)) for c, b in blocks]
    crowded = 0
    for cell, box in cells:
        for component, zone in keep:
            if box_overlap(box, zone):
                crowded += 1
                break
    report.check(crowded == 0, f"{crowded} cells stand in macro halos")

    # taps: every cell within the tap distance of a tap along both of its wells, in its row or the row that shares the well
    taps = {}
    for component, box in cells:
        if component.master.startswith("TAPCELL"):
            taps.setdefault(box[1], []).append((box[0] + box[2]) / 2)
    for row in taps.values():
        row.sort()
    heights = sorted({b[3] - b[1] for c, b in cells if not c.master.startswith("TAPCELL")})
    pitch = heights[0] if heights else 0
    reach_dbu = args.tap_distance * units

    def near(level, x):
        row = taps.get(level, [])
        index = bisect.bisect_left(row, x)
        return any(abs(row[i] - x) <= reach_dbu for i in (index - 1, index) if 0 <= i < len(row))

    far = 0
    for component, box in cells:
        if component.master.startswith("TAPCELL"):
            continue
        x = (box[0] + box[2]) / 2
        for offset in (pitch, -pitch):
            if not (near(box[1], x) or near(box[1] + offset, x)):
                far += 1
                break
    report.check(far == 0, f"{far} cells lie over {args.tap_distance} um from a tap along a well")
    print(f"taps: {sum(len(r) for r in taps.values())}, cells beyond reach {far}")

    # macros by module and function: each in its arm, pins toward open space, return buffers near their lanes
    patterns = {group: re.compile(settings[f"FP_MACROS_{group}"]) for group in GROUPS}
    arms = {"0": (x0, y0, xm, ym), "1": (xm, ym, x1, y1)}
    corner = (x0, ym, xm, y1)
    rx_pins = {module: [(p.x, p.y) for p in layout.pins.values() if plain(p.name).startswith(f"rx{module}_data")]
               for module in arms}
    counts = {group: 0 for group in GROUPS}
    for component, box in blocks:
        name = plain(component.name)
        found = [group for group, pattern in patterns.items() if pattern.search(name)]
        if not report.check(len(found) == 1, f"macro {name} matches groups {found}"):
            continue
        group = found[0]
        counts[group] += 1
        module = group[-1]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        places = [arms[module]] + ([corner] if group.startswith("META") else [])
        report.check(any(a[0] <= centre[0] <= a[2] and a[1] <= centre[1] <= a[3] for a in places),
                     f"macro {name} of module {module} stands outside its arm")

        # the kit's macros have their pins on the west edge in R0
        pin_xs = [rect[0] for _, rects in macros[component.master].pins.values() for rect in rects]
        report.check(min(pin_xs) < 0.1, f"macro {component.master} has no pins on its west edge")
        east = component.orient in ("FN", "S")
        edge = box[2] if east else box[0]
        reach = halo + units
        strip = (edge, box[1], edge + reach, box[3]) if east else (edge - reach, box[1], edge, box[3])
        facing = [plain(o.name) for o, b in blocks if o is not component and box_overlap(strip, b)]
        report.check(not facing, f"macro {name} turns its pins toward {facing}")
        report.check(strip[0] >= core_box[0] and strip[2] <= core_box[2],
                     f"macro {name} turns its pins toward the core edge")
        if group.startswith("RB"):
            middle = (edge, (box[1] + box[3]) / 2)
            nearest = min((abs(x - middle[0]) + abs(y - middle[1]) for x, y in rx_pins[module]), default=None)
            report.check(nearest is not None and nearest <= args.reach * units,
                         f"return-buffer macro {name} is {nearest and nearest / units:.1f} um from its lanes")
    for group, count in counts.items():
        wanted = 8 if group[:-1] in ("WCB", "RB") else 1
        report.check(count == wanted, f"group {group} has {count} macros, not {wanted}")
    print(f"macros: {len(blocks)} placed, " + ", ".join(f"{g} {n}" for g, n in counts.items()))

    # pins: fabric west, ring, clock and scan north, lanes on the notch edges in the bump order from the corner out
    tolerance = units
    for pin in layout.pins.values():
        name = plain(pin.name)
        if pin.use in ("POWER", "GROUND"):
            report.check(pin.layers and set(pin.layers) == {SUPPLY_LAYER}, f"supply pin {name} is on {pin.layers}")
            continue
        report.check(pin.status in ("PLACED", "FIXED"), f"pin {name} is not placed")
        report.check(pin.layers and all(layer in SIGNAL_LAYERS for layer in pin.layers), f"pin {name} is on {pin.layers}")
        if name.startswith(FABRIC):
            report.check(abs(pin.x - x0) <= tolerance, f"fabric pin {name} is off the west edge")
        elif name.startswith(NORTH):
            report.check(abs(pin.y - y1) <= tolerance, f"pin {name} is off the north edge")
    if args.bump_order:
        edges = {"notch_vertical": [], "notch_horizontal": []}
        with open(args.bump_order) as file:
            for row in csv.DictReader(line for line in file if not line.startswith("#")):
                edges[row["edge"]].append((int(row["position"]), row["adapter_port"]))
        by_name = {plain(p.name): p for p in layout.pins.values()}
        for edge, entries in edges.items():
            previous = -1
            for _, port in sorted(entries):
                pin = by_name.get(port)
                if not report.check(pin is not None, f"port {port} of the bump order is missing"):
                    continue
                if edge == "notch_vertical":
                    on_edge, distance = abs(pin.x - xm) <= tolerance and pin.y <= ym, ym - pin.y
                else:
                    on_edge, distance = abs(pin.y - ym) <= tolerance and pin.x >= xm, pin.x - xm
                report.check(on_edge, f"port {port} is off the notch's {edge.split('_')[1]} edge")
                report.check(distance > previous, f"port {port} breaks the bump order on the {edge} edge")
                previous = distance
        for port in ("tx_clk", "tx_rst_n"):
            pin = by_name.get(port)
            report.check(pin is not None and abs(pin.x - xm) + abs(pin.y - ym) <= 5 * units,
                         f"port {port} is not at the notch corner")
        print(f"bump order: {sum(len(e) for e in edges.values())} ports on the notch edges")

    # routing layers: signals within M1 to M7, supply up to M9
    layers = settings.get("ROUTE_SIGNAL_LAYERS", "")
    low, _, high = layers.partition("-")
    report.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"the signal layers {layers} leave M1 to M7")
    report.check(layout.routed_layers <= set(SIGNAL_LAYERS), f"signals are routed on {sorted(layout.routed_layers)}")
    for net in ("VDD", "VSS"):
        used = layout.special_layers.get(net, set())
        report.check({"M8", "M9"} <= used, f"supply net {net} has no straps on M8 and M9 ({sorted(used)})")
    print(f"signal layers {layers}, supply layers {sorted(layout.special_layers.get('VDD', set()))}")

    ok = report.failures == 0
    print("PASS: floorplan" if ok else f"FAIL: floorplan, {report.failures} faults")
    return ok


if __name__ == "__main__":
    run(check)
