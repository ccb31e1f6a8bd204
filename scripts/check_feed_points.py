#!/usr/bin/env python3
"""Committed feed points against the power-grid stage's"""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r'\["(\w+)", ([-\d.]+), ([-\d.]+)\]')
RAIL = re.compile(r'^sources\.(\w+) = ', re.M)


def read_points(path):
    text = Path(path).read_text()
    rails = {}
    starts = [(match.group(1), match.start()) for match in RAIL.finditer(text)]
    if not starts:
        raise ValueError(f"{path} has no sources list")
    for index, (rail, start) in enumerate(starts):
        end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
        rails[rail] = POINT.findall(text[start:end])
        if not rails[rail]:
            raise ValueError(f"{path} lists no point for {rail}")
    return text, rails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--committed", required=True)
    parser.add_argument("--written", required=True)
    args = parser.parse_args()
    try:
        committed_text, committed = read_points(args.committed)
        written_text, written = read_points(args.written)
    except (OSError, ValueError) as error:
        print(f"feed-points: FAIL, {error}")
        return 2

    failed = False
    for rail in sorted(set(committed) | set(written)):
        ours = set(committed.get(rail, []))
        theirs = set(written.get(rail, []))
        missing, extra = len(theirs - ours), len(ours - theirs)
        print(f"feed-points: {rail} has {len(ours)} committed and {len(theirs)} written points, "
              f"{missing} missing and {extra} extra")
        failed |= bool(missing or extra)
    if committed_text != written_text:
        print(f"feed-points: {args.committed} differs from {args.written}")
        failed = True
    if failed:
        print(f"feed-points: FAIL, run make feed-points to copy the power-grid stage's points")
        return 1
    print("feed-points: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
