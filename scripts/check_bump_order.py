#!/usr/bin/env python3
"""Notch pins against the bump order and the PHY view"""

import argparse
import csv
import re
import sys
from pathlib import Path

LANE_BITS = 16
EDGE_TOLERANCE_UM = 1.0
TABLE_BEGIN = ".. bump order table begin"
TABLE_END = ".. bump order table end"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        if not condition:
            self.failures += 1
            print(f"bump_order: FAIL, {message}")
        return condition


def read_def(path):
    units, die, pins = None, None, {}
    name, pin = None, None
    in_pins = False
    with open(path) as file:
        for line in file:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                elif line.startswith("PINS "):
                    in_pins = True
                elif line.startswith(("NETS ", "SPECIALNETS ", "COMPONENTS ")) and pins:
                    break
                continue
            if line.startswith("END PINS"):
                break
            for part in line.split("+"):
                words = part.split()
                if not words:
                    continue
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    pin = pins.setdefault(name, {"direction": "", "use": "", "layers": set(), "places": []})
                elif words[0] == "DIRECTION":
                    pin["direction"] = words[1].lower()
                elif words[0] == "USE":
                    pin["use"] = words[1].lower()
                elif words[0] == "LAYER":
                    pin["layers"].add(words[1])
                elif words[0] in ("FIXED", "PLACED", "COVER"):
                    pin["places"].append((int(words[2]), int(words[3])))
    if units is None or not die or not pins:
        raise SystemExit(f"bump_order: FAIL, {path} has no UNITS, DIEAREA or PINS")
    return units, die, pins


def notch_edges(die):
    # find the one inner corner of the L and the two edges that meet there
    if len(die) == 2:
        raise SystemExit("bump_order: FAIL, the die is a rectangle, with no notch")
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))
    inner = []
    for index, (x, y) in enumerate(die):
        before, after = die[index - 1], die[(index + 1) % len(die)]
        turn = (x - before[0]) * (after[1] - y) - (y - before[1]) * (after[0] - x)
        if turn * area < 0:
            inner.append((index, before, (x, y), after))
    if len(inner) != 1:
        raise SystemExit(f"bump_order: FAIL, the die has {len(inner)} inner corners, not the one of an L")
    _, before, corner, after = inner[0]
    edges = {}
    for end in (before, after):
        edges["notch_vertical" if end[0] == corner[0] else "notch_horizontal"] = end
    return corner, edges


def edge_pins(units, die, pins):
    corner, edges = notch_edges(die)
    tolerance = EDGE_TOLERANCE_UM * units
    found = {edge: [] for edge in edges}
    for name, pin in pins.items():
        if len(pin["places"]) != 1:
            continue
        x, y = pin["places"][0]
        for edge, end in edges.items():
            axis = 0 if edge == "notch_vertical" else 1
            across, along = (x, y) if axis == 0 else (y, x)
            low, high = sorted((corner[1 - axis], end[1 - axis]))
            if abs(across - corner[axis]) <= tolerance and low <= along <= high:
                found[edge].append((abs(along - corner[1 - axis]) / units, name))
    return {edge: sorted(items) for edge, items in found.items()}


def read_bump_order(path):
    rows = []
    with open(path) as file:
        lines = [line for line in file if not line.startswith("#")]
    for row in csv.DictReader(lines):
        rows.append(row)
    edges = {}
    for row in rows:
        edges.setdefault(row["edge"], []).append(row)
    for bumps in edges.values():
        bumps.sort(key=lambda row: int(row["position"]))
    return edges


def read_phy_view(path):
    text = Path(path).read_text()
    match = re.search(r"module\s+d2d_phy\s*\((.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"bump_order: FAIL, no module d2d_phy in {path}")
    ports = []
    for declaration in match.group(1).split(","):
        words = re.fullmatch(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*", declaration)
        if not words:
            raise SystemExit(f"bump_order: FAIL, unparsed port of {path}: {declaration.strip()}")
        width = abs(int(words.group(2)) - int(words.group(3))) + 1 if words.group(2) else 1
        ports.append((words.group(4), words.group(1), width))
    return ports


def group_name(port):
    # name a lane by its PHY port, and any other bump by its own
    match = re.fullmatch(r"(rx|tx)(\d)_data\[(\d+)\]", port)
    if match:
        return f"{match.group(1)}{match.group(2)} lane {int(match.group(3)) // LANE_BITS}"
    return port


def runs(names):
    groups = []
    for name in names:
        group = group_name(name)
        if not groups or groups[-1] != group:
            groups.append(group)
    return groups


def swapped(expected, found):
    moved = [(want, got) for want, got in zip(expected, found) if want != got]
    if len(moved) == 2 and moved[0] == moved[1][::-1]:
        return f"{moved[0][0]} and {moved[0][1]} are swapped"
    return f"{len(moved)} groups out of place, first {moved[0][1]} where {moved[0][0]} belongs" if moved else ""


def compare_edge(report, edge, bumps, placed, pins):
    order = [row["adapter_port"] for row in bumps]
    names = [name for _, name in placed]
    report.check([int(row["position"]) for row in bumps] == list(range(len(bumps))),
                 f"the {edge} positions of the bump order do not count up from 0")
    for port in sorted(set(order) - set(names)):
        report.check(False, f"port {port} of the bump order is not on the {edge} edge of the layout")
    for port in sorted(set(names) - set(order)):
        report.check(False, f"pin {port} lies on the {edge} edge but is not in its bump order")
    common = [name for name in names if name in set(order)]
    wanted = [port for port in order if port in set(names)]
    if common != wanted:
        first = next(index for index, (got, want) in enumerate(zip(common, wanted)) if got != want)
        report.check(False, f"the {edge} edge holds {common[first]} at bump {first} from the corner, where the bump"
                     f" order has {wanted[first]}; {swapped(runs(wanted), runs(common))}")
    for row in bumps:
        pin = pins.get(row["adapter_port"])
        if pin:
            report.check(pin["direction"] == row["adapter_direction"],
                         f"pin {row['adapter_port']} is {pin['direction']} in the layout and "
                         f"{row['adapter_direction']} in the bump order")


def compare_view(report, edges, view):
    expected = []
    for edge in ("notch_vertical", "notch_horizontal"):
        for row in edges.get(edge, []):
            direction = {"input": "output", "output": "input"}[row["adapter_direction"]]
            match = re.fullmatch(r"(\w+)\[(\d+)\]", row["phy_port"])
            if row["kind"] == "data":
                data = re.fullmatch(r"(rx|tx)(\d)_data\[(\d+)\]", row["adapter_port"])
                bit = int(data.group(3)) if data else -1
                report.check(match and data and match.group(1) == f"{data.group(1)}{data.group(2)}_lane{bit // 16}"
                             and int(match.group(2)) == bit % LANE_BITS and row["lane"] == str(bit // LANE_BITS),
                             f"bump {row['adapter_port']} maps to {row['phy_port']}, lane {row['lane']}")
                if not match or (expected and expected[-1][0] == match.group(1)):
                    continue
                expected.append((match.group(1), direction, LANE_BITS))
            else:
                expected.append((row["phy_port"], direction, 1))
    if view != expected:
        first = next((index for index, (got, want) in enumerate(zip(view, expected)) if got != want),
                     min(len(view), len(expected)))
        got = view[first] if first < len(view) else ("nothing",)
        want = expected[first] if first < len(expected) else ("nothing",)
        order_note = swapped([port[0] for port in expected], [port[0] for port in view])
        report.check(False, f"the PHY view's port {first} is {' '.join(map(str, got))} where the bump order gives"
                     f" {' '.join(map(str, want))}{'; ' + order_note if order_note else ''}")


def table(edges, placed, pins, source):
    distance = {name: at for items in placed.values() for at, name in items}
    lines = [TABLE_BEGIN, f"   (generated by scripts/check_bump_order.py from {source}; do not edit)", "",
             ".. list-table:: Bumps along the notch edges, from the notch corner outward",
             "   :header-rows: 1", "   :widths: 18 12 22 18 12 18", "",
             "   * - Edge", "     - Bumps", "     - Adapter port", "     - PHY port", "     - Layers",
             "     - From the corner (um)"]
    for edge in ("notch_vertical", "notch_horizontal"):
        bumps = edges.get(edge, [])
        start = 0
        while start < len(bumps):
            end = start
            base = bumps[start]["phy_port"].split("[")[0]
            while end + 1 < len(bumps) and bumps[end + 1]["phy_port"].split("[")[0] == base \
                    and bumps[start]["kind"] == "data":
                end += 1
            group = bumps[start:end + 1]
            first, last = group[0]["adapter_port"], group[-1]["adapter_port"]
            bus, low, high = first.split("[")[0], first.split("[")[-1][:-1], last.split("[")[-1][:-1]
            adapter = first if first == last else f"{bus}[{high}:{low}]"
            layers = sorted({layer for row in group for layer in pins.get(row["adapter_port"], {}).get("layers", ())})
            at = [distance[row["adapter_port"]] for row in group if row["adapter_port"] in distance]
            span = "" if not at else f"{min(at):.2f}" if len(at) == 1 else f"{min(at):.2f} to {max(at):.2f}"
            positions = group[0]["position"] if start == end else f"{group[0]['position']} to {group[-1]['position']}"
            phy = base if start == end and "[" not in group[0]["phy_port"] else f"{base}[15:0]"
            lines += [f"   * - {edge.replace('_', ' ')}", f"     - {positions}", f"     - {adapter}", f"     - {phy}",
                      f"     - {' '.join(layers)}", f"     - {span}"]
            start = end + 1
    lines += ["", TABLE_END]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bump-order", required=True)
    parser.add_argument("--phy-view", required=True)
    parser.add_argument("--document", help="rewrite the bump order table in this document")
    parser.add_argument("--source", help="the layout's name in the document")
    args = parser.parse_args()

    report = Report()
    units, die, pins = read_def(args.def_file)
    placed = edge_pins(units, die, pins)
    edges = read_bump_order(args.bump_order)
    for edge in ("notch_vertical", "notch_horizontal"):
        report.check(edge in edges, f"the bump order has no {edge} edge")
        print(f"bump_order: {edge}, {len(placed.get(edge, []))} pins in the layout, {len(edges.get(edge, []))} bumps")
        compare_edge(report, edge, edges.get(edge, []), placed.get(edge, []), pins)
    view = read_phy_view(args.phy_view)
    print(f"bump_order: the PHY view has {len(view)} ports")
    compare_view(report, edges, view)

    if args.document and not report.failures:
        path = Path(args.document)
        text = path.read_text().split("\n")
        if TABLE_BEGIN not in text or TABLE_END not in text:
            report.check(False, f"{args.document} has no bump order table to rewrite")
        else:
            begin, end = text.index(TABLE_BEGIN), text.index(TABLE_END)
            text[begin:end + 1] = table(edges, placed, pins, args.source or args.def_file)
            path.write_text("\n".join(text))
            print(f"bump_order: wrote the table in {args.document}")

    if report.failures:
        print(f"bump_order: FAIL, {report.failures} problems")
        sys.exit(1)
    print("bump_order: PASS, the layout's notch pins, the bump order and the PHY view agree")


if __name__ == "__main__":
    main()
