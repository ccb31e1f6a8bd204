#!/usr/bin/env python3
"""Threshold-voltage share of the cells"""

import argparse
from collections import Counter

from layout_db import plain, read_def, run

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "ASYNC")


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent of the logic cells")
    args = parser.parse_args()

    print(f"vt share: reading {args.layout}")
    layout = read_def(args.layout, with_nets=False)
    counts = Counter()
    other_flops = []
    for component in layout.components.values():
        master = component.master
        if "_ASAP7_75t_" not in master or master.startswith(PHYSICAL):
            continue
        flavour = FLAVOURS.get(master.rsplit("_", 1)[1])
        if flavour is None:
            print(f"FAIL: cell {master} has no known threshold flavour")
            return False
        counts[flavour] += 1
        if master.startswith(SEQUENTIAL) and flavour != "LVT":
            other_flops.append(f"{plain(component.name)} ({master})")

    total = sum(counts.values())
    if total == 0:
        print("FAIL: no logic cells found")
        return False
    print(f"{'flavour':8} {'cells':>8} {'share %':>8}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8} {counts[flavour]:8d} {100 * counts[flavour] / total:8.1f}")
    share = 100 * counts["SLVT"] / total
    ok = True
    if share > args.max_slvt:
        print(f"FAIL: SLVT is {share:.1f}% of {total} cells, over {args.max_slvt}%")
        ok = False
    if other_flops:
        print(f"FAIL: {len(other_flops)} registers or clock gates are not LVT, such as {other_flops[0]}")
        ok = False
    print("PASS: vt share" if ok else "FAIL: vt share")
    return ok


if __name__ == "__main__":
    run(check)
