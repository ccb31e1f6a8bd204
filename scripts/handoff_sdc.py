#!/usr/bin/env python3
"""Hand-off constraints from the timer's own SDC"""

import argparse
import re
import sys
from pathlib import Path

HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival::", "sdc.tcl")
PORT_TAIL = re.compile(r"^(?P<head>.*?) \[get_ports \{(?P<port>[^{}\s]+)\}\]$")
WRAP = 6
GROUPED = ("set_input_delay", "set_output_delay", "set_load", "set_driving_cell")


def fail(message):
    print(f"handoff_sdc: FAIL, {message}")
    sys.exit(1)


def commands(lines):
    # join the continued lines of each command
    command = ""
    for line in lines:
        if line.endswith("\\"):
            command += line + "\n"
            continue
        yield command + line
        command = ""
    if command:
        fail("the SDC ends inside a continued command")


def bus_widths(netlist):
    widths = {}
    text = Path(netlist).read_text()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if match.group(2):
            widths[match.group(5)] = abs(int(match.group(3)) - int(match.group(4))) + 1
        else:
            widths[match.group(5)] = 0
    if not widths:
        fail(f"no port declarations in {netlist}")
    return widths


def port_patterns(ports, widths):
    # name a whole bus by one pattern, and the rest bit by bit
    bits = {}
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            bits.setdefault(match.group(1), set()).add(int(match.group(2)))
    whole = {bus for bus, found in bits.items() if widths.get(bus) and len(found) == widths[bus]}
    patterns = []
    for port in ports:
        bus = port.split("[")[0]
        if bus in whole:
            if f"{bus}[*]" not in patterns:
                patterns.append(f"{bus}[*]")
        else:
            patterns.append(port)
    return patterns


def port_list(patterns):
    rows = [" ".join(patterns[start:start + WRAP]) for start in range(0, len(patterns), WRAP)]
    return "[get_ports {" + " \\\n    ".join(rows) + "}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer-sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--views-out")
    args = parser.parse_args()

    widths = bus_widths(args.netlist)
    lines = Path(args.timer_sdc).read_text().splitlines()

    # drop the timer's banners, the library of the driving cell and repeated commands
    kept = []
    seen = set()
    for command in commands(lines):
        if command.startswith("#") or not command.strip():
            continue
        if command.startswith("set_driving_cell"):
            command = re.sub(r" -library \S+", "", command)
            command = command.replace(" -input_transition_rise 0.0000 -input_transition_fall 0.0000", "")
        if command in seen:
            continue
        seen.add(command)
        kept.append(command)

    # join the port commands that differ only in their port, at the place of the first
    merged = []
    groups = {}
    for command in kept:
        match = PORT_TAIL.match(command) if command.startswith(GROUPED) else None
        if match and match.group("head") in groups:
            groups[match.group("head")].append(match.group("port"))
        elif match:
            groups[match.group("head")] = [match.group("port")]
            merged.append((match.group("head"), groups[match.group("head")]))
        else:
            merged.append((command, None))
    header = [f"# Ameland-D2D {args.mode} mode, hand-off constraints",
              f"# Written by make handoff from the timer's constraints after reading {args.source} on the routed",
              "# layout. Port budgets count from the named register's clock pin, which the timer chose at the mean",
              f"# clock arrival. The written reasons for the exceptions stand in {args.source}.",
              ""]
    outputs = [(args.out, header, False)]

    # the timing models take the ports' drive from the top, so their constraints drop it
    if args.views_out:
        views_header = header[:-1] + ["# The ports' driving cells are left out for the timing models.", ""]
        outputs.append((args.views_out, views_header, True))

    for path, text, undriven in outputs:
        text = list(text)
        for head, ports in merged:
            if undriven and head.startswith("set_driving_cell"):
                continue
            text.append(head if ports is None else f"{head} {port_list(port_patterns(ports, widths))}")
        result = "\n".join(text) + "\n"
        for word in HELPER_WORDS:
            if word in result:
                fail(f"{path} still calls the port budget helper ({word.strip()})")
        if "-reference_pin" not in result and args.mode == "func":
            fail(f"no port delay in {path} has a reference pin, so the budgets were not resolved after the tree")
        if undriven and "set_driving_cell" in result:
            fail(f"a driving cell is left in {path}")
        Path(path).write_text(result)
        print(f"handoff_sdc: wrote {path}, {len(text) - len(header)} commands from the timer's {len(kept)}")

if __name__ == "__main__":
    main()
