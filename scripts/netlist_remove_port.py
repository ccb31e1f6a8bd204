#!/usr/bin/env python3
"""Netlist copy without an output port"""

import argparse
import re
import sys
from pathlib import Path


def remove_port(text, top, port):
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise ValueError(f"module {top} has no port {port}")
    names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ", ".join(names) + text[end:]

    # keep the net inside, so that its drivers stay connected
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if count != 1:
        raise ValueError(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True, action="append")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    for port in args.port:
        text = remove_port(text, args.top, port)
        print(f"netlist: removed output {port} of {args.top}")
    # a second output declaration would mean that the netlist keeps the port in a form not handled here
    for port in args.port:
        if re.search(rf"^\s*output\b[^;]*\b{re.escape(port)}\b", text, re.M):
            raise ValueError(f"{port} is still declared as an output")
    Path(args.output).write_text(text)
    print(f"netlist: wrote {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(2)
