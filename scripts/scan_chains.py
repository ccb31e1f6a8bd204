#!/usr/bin/env python3
"""Scan chains of a netlist: trace them, or write a copy with two links of one chain swapped"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PASS_THROUGH = {"A": "Y", "D": "Q", "SI": "QN"}


class ChainError(Exception):
    pass


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = (master, pins, match.span(3))
    return instances


def direct_steps(instances, loads, net):
    steps = []
    for name, pin in loads.get(net, []):
        master = instances[name][0]
        if (pin == "SI" and master.startswith("SDF")) or (pin == "D" and master.startswith("DLL")):
            steps.append((name, pin))
    return steps


def reaches_scan(instances, loads, net, chain, scan_out, depth=12):
    """Whether a net leads through buffers and inverters alone to a scan input, a lockup latch or the scan output;
    repair puts such cells on scan paths beside the flops' functional loads."""
    if net is None or depth == 0:
        return False
    if net == f"{scan_out}[{chain}]" or direct_steps(instances, loads, net):
        return True
    for name, pin in loads.get(net, []):
        if pin == "A" and instances[name][0].startswith(("BUF", "HB", "INV", "CKINV")):
            if reaches_scan(instances, loads, instances[name][1].get("Y"), chain, scan_out, depth - 1):
                return True
    return False


def trace(instances, chain, scan_in="scan_in", scan_out="scan_out"):
    """Follow a chain from its scan input through flops (SI to QN), lockup latches, buffers and inverters; give its
    flops and its inverters."""
    loads = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in ("SI", "A", "D"):
                loads.setdefault(net, []).append((name, pin))
    net = f"{scan_in}[{chain}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        if net == f"{scan_out}[{chain}]":
            return flops, inverters
        steps = direct_steps(instances, loads, net)
        if not steps:
            steps = [(name, "A") for name, pin in loads.get(net, [])
                     if pin == "A" and instances[name][0].startswith(("BUF", "HB", "INV", "CKINV"))
                     and reaches_scan(instances, loads, instances[name][1].get("Y"), chain, scan_out)]
        if len(steps) != 1:
            raise ChainError(f"chain {chain}: net {net} has {len(steps)} scan loads after {len(flops)} flops")
        name, pin = steps[0]
        if name in seen:
            raise ChainError(f"chain {chain}: loops back to {name}")
        seen.add(name)
        master, pins, _ = instances[name]
        if pin == "SI":
            flops.append(name)
        elif master.startswith(("INV", "CKINV")):
            inverters += 1
        output = PASS_THROUGH[pin]
        if output not in pins:
            raise ChainError(f"chain {chain}: {name} has no {output}")
        net = pins[output]


def swap(text, instances, first, second):
    """Exchange the SI nets of two flops."""
    spans = sorted([(instances[first][2], first, instances[second][1]["SI"]),
                    (instances[second][2], second, instances[first][1]["SI"])], reverse=True)
    for (start, end), name, new_net in spans:
        body = text[start:end]
        body, count = re.subn(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".SI({new_net})", body)
        if count != 1:
            raise ChainError(f"{name} has {count} SI connections")
        text = text[:start] + body + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--swap", nargs=3, metavar=("CHAIN", "FIRST", "SECOND"), type=int,
                        help="swap the SI nets of the flops at these positions of one chain")
    parser.add_argument("--output", help="netlist copy with the swap")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    instances = read_instances(text)
    print(f"chains: {len(instances)} instances in {args.netlist}")
    if args.swap:
        chain, first, second = args.swap
        flops, _ = trace(instances, chain)
        if not 0 <= first < second < len(flops) or not args.output:
            raise ChainError(f"chain {chain} has {len(flops)} flops; positions {first} and {second} or --output are wrong")
        Path(args.output).write_text(swap(text, instances, flops[first], flops[second]))
        print(f"chains: swapped the scan inputs of {flops[first]} and {flops[second]} (chain {chain}, "
              f"positions {first} and {second}) into {args.output}")
        return
    for chain in range(args.chains):
        flops, inverters = trace(instances, chain)
        polarity = "inverting" if (len(flops) + inverters) % 2 else "non-inverting"
        print(f"chain {chain}: {len(flops)} flops, {inverters} inverters, {polarity}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ChainError, KeyError) as error:
        print(f"FAIL: {error}")
        sys.exit(2)
