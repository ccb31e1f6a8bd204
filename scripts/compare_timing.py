#!/usr/bin/env python3
"""Worst slack by path group of two timing tables"""

import argparse
import sys

COLUMNS = ["corner", "check", "clock", "wns_ps", "tns_ps", "ends"]


def read_table(path):
    rows = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split() != COLUMNS:
        raise SystemExit(f"compare_timing: FAIL, {path} does not start with the header {' '.join(COLUMNS)}")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        try:
            corner, check, group, worst, total, ends = fields
            rows[(corner, check, group)] = (float(worst), float(total), int(ends))
        except ValueError:
            raise SystemExit(f"compare_timing: FAIL, unparsed line in {path}: {line}")
    if not rows:
        raise SystemExit(f"compare_timing: FAIL, {path} has no path group")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--readback", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--label", default="timing")
    parser.add_argument("--corners", nargs="+", help="compare only these corners of the reference")
    args = parser.parse_args()

    reference = read_table(args.reference)
    if args.corners:
        reference = {key: value for key, value in reference.items() if key[0] in args.corners}
    readback = read_table(args.readback)
    failures = 0
    largest = 0.0
    for key in sorted(set(reference) | set(readback)):
        name = " ".join(key)
        if key not in reference or key not in readback:
            failures += 1
            only = args.reference if key in reference else args.readback
            print(f"{args.label}: FAIL, group {name} is only in {only}")
            continue
        (worst, _, ends), (again, _, ends_again) = reference[key], readback[key]
        difference = abs(again - worst)
        largest = max(largest, difference)
        if difference > args.tolerance_ps or ends != ends_again:
            failures += 1
            print(f"{args.label}: FAIL, {name} reads {again:.2f} ps on {ends_again} ends, against {worst:.2f} ps"
                  f" on {ends}")
    if failures:
        print(f"{args.label}: FAIL, {failures} of {len(reference)} groups differ by more than {args.tolerance_ps} ps")
        sys.exit(1)
    print(f"{args.label}: PASS, {len(reference)} groups within {largest:.2f} ps of the reference")


if __name__ == "__main__":
    main()
