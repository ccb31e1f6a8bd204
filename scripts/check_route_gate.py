#!/usr/bin/env python3
"""Route gate"""

import argparse
import re
import sys


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def allowed_markers(rows):
    # the route_markers row gives the most router markers that may stand, as its first number
    reason = rows.get("route_markers")
    if reason is None:
        return None
    match = re.search(r"[0-9][0-9,]*", reason)
    if not match:
        sys.exit("route gate: FAIL, the route_markers row of the pending list gives no count")
    return int(match.group(0).replace(",", ""))


def read_route_summary(path):
    counts = {}
    pattern = re.compile(r"^(.*?):\s*(-?[0-9.]+)(\s*ps)?\s*$")
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = pattern.match(line)
            if not match:
                sys.exit(f"route gate: FAIL, unparsed line in {path}: {line}")
            counts[match.group(1)] = float(match.group(2))
    return counts


def read_die(path):
    # take the die outline from the DEF's header, in microns
    units = None
    text = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA") or text:
                text += line
                if ";" in line:
                    break
            if line.startswith("COMPONENTS"):
                break
    if units is None or not text:
        sys.exit(f"route gate: FAIL, {path} has no UNITS or DIEAREA line")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points


def notch_edges(points):
    # the edges of a polygon die that are not on its bounding box
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 == x1 and x0 not in (min(xs), max(xs)):
            edges.append((x0, min(y0, y1), x0, max(y0, y1)))
        elif y0 == y1 and y0 not in (min(ys), max(ys)):
            edges.append((min(x0, x1), y0, max(x0, x1), y0))
    return edges


def read_markers(path):
    markers = []
    marker = None
    box = re.compile(r"bbox = \((-?[0-9.]+), (-?[0-9.]+)\) - \((-?[0-9.]+), (-?[0-9.]+)\) on Layer (\S+)")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("violation type:"):
                marker = {"type": line.split(":", 1)[1].strip()}
                markers.append(marker)
            elif line.startswith("srcs:") and marker is not None:
                marker["sources"] = line.split(":", 1)[1].split()
            elif line.startswith("bbox") and marker is not None:
                match = box.match(line)
                if not match:
                    sys.exit(f"route gate: FAIL, unparsed line in {path}: {line}")
                marker["box"] = tuple(float(value) for value in match.groups()[:4])
                marker["layer"] = match.group(5)
            else:
                sys.exit(f"route gate: FAIL, unparsed line in {path}: {line}")
    for marker in markers:
        if "box" not in marker or "sources" not in marker:
            sys.exit(f"route gate: FAIL, a {marker['type']} marker in {path} has no sources or box")
    return markers


def at_notch(marker, edges, tolerance=0.0015):
    # a marker between one net and an obstruction, drawn on a notch edge or as a strip 1 nm to each side of it
    nets = [source for source in marker["sources"] if source.startswith("net:")]
    obstructions = [source for source in marker["sources"] if source.startswith("obstruction")]
    if len(nets) != 1 or not obstructions:
        return False
    x0, y0, x1, y1 = marker["box"]
    for ex0, ey0, ex1, ey1 in edges:
        if ex0 == ex1 and abs(x0 - ex0) <= tolerance and abs(x1 - ex0) <= tolerance \
                and y0 >= ey0 - tolerance and y1 <= ey1 + tolerance:
            return True
        if ey0 == ey1 and abs(y0 - ey0) <= tolerance and abs(y1 - ey0) <= tolerance \
                and x0 >= ex0 - tolerance and x1 <= ex1 + tolerance:
            return True
    return False


def read_timing(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        if header[:4] != ["corner", "check", "clock", "wns_ps"]:
            sys.exit(f"route gate: FAIL, {path} has no timing table header")
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6:
                sys.exit(f"route gate: FAIL, unparsed line in {path}: {line.rstrip()}")
            corner, check, clock, wns, tns, ends = fields
            rows.append((corner, check, clock, float(wns), float(tns)))
    if not rows:
        sys.exit(f"route gate: FAIL, {path} has no timing rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route", required=True, help="the route stage's summary")
    parser.add_argument("--timing", required=True, help="the route stage's timing table")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--drc", help="the router's marker report (default: beside the summary)")
    parser.add_argument("--drc-later", action="store_true",
                        help="the marker report is a later detailed route's, whose markers are the count")
    parser.add_argument("--def", dest="def_file", help="the routed DEF, for the die outline (default: beside the summary)")
    parser.add_argument("--design", default="ameland_d2d")
    args = parser.parse_args()
    stem = args.route[:-len(".route.txt")] if args.route.endswith(".route.txt") else args.route
    args.drc = args.drc or stem + ".drc.rpt"
    args.def_file = args.def_file or stem + ".def"

    pending = read_pending(args.pending)
    counts = read_route_summary(args.route)
    rows = read_timing(args.timing)
    failures = []

    # take the last detailed-route count that the stage wrote
    drc_keys = [key for key in counts if key.startswith("detailed route violations")]
    if not drc_keys:
        sys.exit(f"route gate: FAIL, {args.route} has no detailed route count")
    violations = int(counts[drc_keys[-1]])
    print(f"route gate: {violations} router violations ({drc_keys[-1]})")

    # a later report of the router, such as the ECO's after its own detailed route, takes the place of the count
    markers = None
    if args.drc and args.drc_later:
        markers = read_markers(args.drc)
        print(f"route gate: {len(markers)} router violations after the ECO's detailed route ({args.drc})")
        violations = len(markers)
    allowed = allowed_markers(pending)
    if violations and allowed is None:
        failures.append(f"{violations} router violations, and signoff/pending has no route_markers row")
    elif violations:
        # the row covers only the pins that touch the notch, which the router takes for an obstruction
        if markers is None:
            markers = read_markers(args.drc)
        if len(markers) != violations:
            sys.exit(f"route gate: FAIL, {args.drc} holds {len(markers)} markers, the summary {violations}")
        edges = notch_edges(read_die(args.def_file))
        notch = [marker for marker in markers if at_notch(marker, edges)]
        stray = [marker for marker in markers if not at_notch(marker, edges)]
        print(f"route gate: {len(notch)} markers between a pin and the notch, {len(stray)} elsewhere")
        if len(notch) > allowed:
            failures.append(f"{len(notch)} router markers at the notch, more than the {allowed} that signoff/pending lists")
        if stray:
            first = stray[0]
            failures.append(f"{len(stray)} router markers away from the notch edges, which the route_markers row "
                            f"does not cover (first: {first['type']} on {first['layer']} at {first['box']})")

    overflow = int(counts.get("global route overflow", -1))
    if overflow < 0:
        sys.exit(f"route gate: FAIL, {args.route} has no global route overflow")
    print(f"route gate: global route overflow {overflow}")
    if overflow:
        failures.append(f"global route overflow {overflow}")

    # hold every negative slack to the pending list
    negative = [row for row in rows if row[3] < 0]
    for corner, check, clock, wns, tns in negative:
        print(f"route gate: negative slack {wns} ps ({corner} {check} {clock})")
    if negative and f"{args.design}:slack" not in pending:
        failures.append(f"{len(negative)} groups with negative slack, and signoff/pending lists no {args.design}:slack")
    print(f"route gate: {len(rows)} timing groups read, worst {min(row[3] for row in rows)} ps")

    if failures:
        for failure in failures:
            print(f"route gate: FAIL, {failure}")
        sys.exit(1)
    print("route gate: PASS")


if __name__ == "__main__":
    main()
