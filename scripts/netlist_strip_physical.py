#!/usr/bin/env python3
"""Netlist copy without taps, fill and decap"""

import argparse
import re
import sys
from pathlib import Path

# an instance without a single connection is a physical cell (tap, fill, decap)
EMPTY_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*\)\s*;\s*\n", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    masters = {}

    def drop(match):
        masters[match.group(1)] = masters.get(match.group(1), 0) + 1
        return ""

    text = EMPTY_INSTANCE.sub(drop, text)
    unexpected = [name for name in masters if not re.match(r"(TAPCELL|FILLER|DECAP)", name)]
    if unexpected:
        raise ValueError(f"instances without connections of {', '.join(sorted(unexpected))}")
    Path(args.output).write_text(text)
    print(f"netlist: wrote {args.output} from {args.netlist}, {sum(masters.values())} physical cells left out")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(2)
