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
    parser.add_argument("--design", default="ameland_d2d")
    args = parser.parse_args()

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
    allowed = allowed_markers(pending)
    if violations and allowed is None:
        failures.append(f"{violations} router violations, and signoff/pending has no route_markers row")
    elif violations > (allowed or 0):
        failures.append(f"{violations} router violations, more than the {allowed} that signoff/pending lists")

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
