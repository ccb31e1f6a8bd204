#!/usr/bin/env python3
"""Scan chains: count, lengths, clock domains, lockup latches and the scan enable tree"""

import argparse
from collections import deque

from layout_db import kit_lefs, plain, read_def, run

PASS_THROUGH = ("BUF", "INV", "HB", "CKINV")
LOCKUP = "DLL"
CLOCK_GATE = "ICG"


class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.net_of = {}
        self.pins_of = {}
        for net, connections in layout.nets.items():
            self.pins_of[net] = connections
            for connection in connections:
                self.net_of[connection] = net
        self.port_direction = {pin.name: pin.direction for pin in layout.pins.values()}

    def master(self, component):
        return self.layout.components[component].master

    def direction(self, component, pin):
        if component == "PIN":
            return "OUTPUT" if self.port_direction.get(pin) == "INPUT" else "INPUT"
        return self.macros[self.master(component)].pins.get(pin, ("INOUT", []))[0]

    def driver(self, net):
        for component, pin in self.pins_of.get(net, []):
            if self.direction(component, pin) == "OUTPUT":
                return component, pin
        return None

    def loads(self, net):
        return [(c, p) for c, p in self.pins_of.get(net, []) if self.direction(c, p) == "INPUT"]

    def is_flop(self, component):
        return component != "PIN" and "SI" in self.macros[self.master(component)].pins

    def is_register(self, component):
        return component != "PIN" and self.master(component).startswith(("DFF", "SDF", "ASYNC", "DLL", "DHL"))

    def output_net(self, component):
        for pin, (direction, _) in self.macros[self.master(component)].pins.items():
            if direction == "OUTPUT" and (component, pin) in self.net_of:
                return self.net_of[(component, pin)]
        return None


def clock_roots(netlist, component, clocks, cache):
    """The clock ports that reach a register's clock pin, through buffers, gates and the domain muxes."""
    net = netlist.net_of.get((component, "CLK"))
    roots = set()
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, depth = stack.pop()
        if net is None or net in seen or depth > 40:
            continue
        seen.add(net)
        if net in cache:
            roots |= cache[net]
            continue
        driver = netlist.driver(net)
        if driver is None:
            continue
        source, _ = driver
        if source == "PIN":
            port = plain(driver[1])
            if port in clocks:
                roots.add(port)
            continue
        master = netlist.master(source)
        if master.startswith(CLOCK_GATE):
            inputs = ["CLK"]
        elif master.startswith(PASS_THROUGH):
            inputs = ["A"]
        elif netlist.is_register(source):
            continue
        else:
            inputs = [p for p, (d, _) in netlist.macros[master].pins.items() if d == "INPUT"]
        for pin in inputs:
            stack.append((netlist.net_of.get((source, pin)), depth + 1))
    return roots


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--spread", type=float, default=10.0, help="percent between the longest and shortest chain")
    parser.add_argument("--clocks", default="core_clk tx_clk rx0_clk rx1_clk ring_clk")
    parser.add_argument("--scan-clock", default="scan_clk")
    parser.add_argument("--max-fanout", type=int, default=64)
    args = parser.parse_args()

    print(f"scan: reading {args.layout}")
    netlist = Netlist(read_def(args.layout), kit_lefs(args.lef_dir))
    clocks = set(args.clocks.split()) | {args.scan_clock}
    cache = {}
    failures = []

    def domain(component):
        roots = clock_roots(netlist, component, clocks, cache) - {args.scan_clock}
        return "+".join(sorted(roots))

    # follow each chain from its scan input through buffers and lockup latches to the next scan input
    def successors(net):
        found, latches = [], []
        queue, seen = deque([net]), set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in netlist.loads(net):
                if component == "PIN":
                    if plain(pin).startswith("scan_out"):
                        found.append(("PIN", plain(pin)))
                elif pin == "SI" and netlist.is_flop(component):
                    found.append((component, pin))
                elif netlist.master(component).startswith(PASS_THROUGH):
                    queue.append(netlist.output_net(component))
                elif netlist.master(component).startswith(LOCKUP) and pin == "D":
                    latches.append(component)
                    queue.append(netlist.net_of.get((component, "Q")))
        return found, latches

    lengths = []
    chained = set()
    for chain in range(args.chains):
        start = netlist.net_of.get(("PIN", f"scan_in[{chain}]")) or netlist.net_of.get(("PIN", f"scan_in\\[{chain}\\]"))
        if start is None:
            failures.append(f"scan_in[{chain}] drives nothing")
            lengths.append(0)
            continue
        net, previous, length, segments = start, None, 0, []
        end = None
        while True:
            found, latches = successors(net)
            ends = [f for f in found if f[0] == "PIN" or f[1] == "SI"]
            scan_loads = [f for f in ends if f[0] != "PIN" and f[1] == "SI"]
            ports = [f[1] for f in ends if f[0] == "PIN"]
            if len(scan_loads) + len(ports) != 1:
                failures.append(f"chain {chain} forks or stops after {length} flops ({len(scan_loads)} flops, ports {ports})")
                break
            if ports:
                end = ports[0]
                break
            flop = scan_loads[0][0]
            if flop in chained:
                failures.append(f"chain {chain} reaches {plain(flop)} again")
                break
            chained.add(flop)
            current = domain(flop)
            if not current:
                failures.append(f"flop {plain(flop)} of chain {chain} has no functional clock")
            if previous is not None:
                before = domain(previous)
                if before != current:
                    clocked = [domain(latch) for latch in latches]
                    if before not in clocked:
                        failures.append(f"chain {chain} passes from {before} to {current} at {plain(flop)} without a lockup latch")
            if not segments or segments[-1][0] != current:
                segments.append([current, 0])
            segments[-1][1] += 1
            previous, length = flop, length + 1
            net = netlist.output_net(flop)
        if end is not None and end != f"scan_out[{chain}]":
            failures.append(f"chain {chain} ends on {end}")
        if previous is not None:
            source = netlist.driver(netlist.net_of.get((previous, "D")))
            while source and source[0] != "PIN" and netlist.master(source[0]).startswith(PASS_THROUGH):
                source = netlist.driver(netlist.net_of.get((source[0], "A")))
            if source and source[0] != "PIN" and netlist.is_register(source[0]) and domain(source[0]) != domain(previous):
                failures.append(f"chain {chain} ends on synchronizer first stage {plain(previous)}")
        lengths.append(length)
        print(f"chain {chain:2d}: {length:5d} flops, " + ", ".join(f"{d or 'none'} {n}" for d, n in segments))

    # every scan flop sits in a chain, and no synchronizer's first stage does
    flops = [name for name in netlist.layout.components if netlist.is_flop(name)]
    loose = [name for name in flops if name not in chained]
    if loose:
        failures.append(f"{len(loose)} scan flops are in no chain, such as {plain(loose[0])}")
    first_stages = 0
    for flop in chained:
        source = netlist.driver(netlist.net_of.get((flop, "D")))
        while source and source[0] != "PIN" and netlist.master(source[0]).startswith(PASS_THROUGH):
            source = netlist.driver(netlist.net_of.get((source[0], "A")))
        if source and source[0] != "PIN" and netlist.is_register(source[0]) and domain(source[0]) != domain(flop):
            first_stages += 1
    if first_stages:
        failures.append(f"{first_stages} synchronizer first stages are in chains")

    # the chains are equally long within the spread
    if lengths and max(lengths) > 0:
        spread = 100 * (max(lengths) - min(lengths)) / max(lengths)
        print(f"lengths {min(lengths)} to {max(lengths)}, spread {spread:.1f}%")
        if spread > args.spread:
            failures.append(f"chain lengths spread by {spread:.1f}%, over {args.spread}%")

    # the scan enable reaches every chained flop through a tree of buffers with bounded fanout
    start = netlist.net_of.get(("PIN", "scan_en"))
    reached, worst, levels = set(), 0, 0
    queue = deque([(start, 0)])
    while queue:
        net, level = queue.popleft()
        if net is None:
            continue
        loads = netlist.loads(net)
        worst = max(worst, len(loads))
        levels = max(levels, level)
        for component, pin in loads:
            if component != "PIN" and netlist.master(component).startswith(PASS_THROUGH):
                queue.append((netlist.output_net(component), level + 1))
            elif pin == "SE":
                reached.add(component)
    print(f"scan enable: {len(reached)} loads, {levels} buffer levels, largest fanout {worst}")
    if chained - reached:
        failures.append(f"{len(chained - reached)} chained flops miss the scan enable")
    if worst > args.max_fanout:
        failures.append(f"a scan enable net drives {worst} loads, over {args.max_fanout}")

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    ok = not failures
    print("PASS: scan" if ok else f"FAIL: scan, {len(failures)} faults")
    return ok


if __name__ == "__main__":
    run(check)
