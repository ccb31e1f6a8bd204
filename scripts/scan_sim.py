#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from scan_chains import ChainError, read_instances, trace

ROOT = Path(__file__).resolve().parent.parent
CHAIN_LINE = re.compile(r"^chain (\d+): (\d+) flops, segments (.+)$")
SEGMENT = re.compile(r"^(\S+):(rise|fall) (\d+)$")


def read_chain_report(path, chains):
    """Chain lengths as the stitching recorded them."""
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            chain, flops, segments = int(match.group(1)), int(match.group(2)), match.group(3)
            counts = []
            for segment in segments.split(", "):
                parsed = SEGMENT.match(segment)
                if not parsed:
                    raise ValueError(f"{path}: unparsed segment '{segment}'")
                counts.append(int(parsed.group(3)))
            if sum(counts) != flops:
                raise ValueError(f"{path}: chain {chain} segments add up to {sum(counts)}, not {flops}")
            lengths[chain] = flops
        elif not line.startswith("lockup latches:"):
            raise ValueError(f"{path}: unparsed line '{line}'")
    if sorted(lengths) != list(range(chains)):
        raise ValueError(f"{path}: chains {sorted(lengths)}, expected 0 to {chains - 1}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains-report", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulation hook: FILE_LIST TOP LOG [PLUSARG...]")
    args = parser.parse_args()

    for path in [args.netlist, args.chains_report, args.simulate, *args.liberty]:
        if not Path(path).is_file():
            raise ValueError(f"missing {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # take each chain's length from the stitching's record
    lengths = read_chain_report(args.chains_report, args.chains)
    print(f"scan: {args.chains} chains of {min(lengths.values())} to {max(lengths.values())} flops in {args.chains_report}")

    # trace the chains in the netlist for their polarity; a chain that cannot be traced fails, but is still simulated
    instances = read_instances(Path(args.netlist).read_text())
    print(f"scan: {len(instances)} instances in {args.netlist}")
    polarity = {}
    trace_errors = []
    for chain in range(args.chains):
        try:
            flops, inverters = trace(instances, chain)
        except ChainError as error:
            trace_errors.append(str(error))
            print(f"scan: trace FAIL, {error}")
            continue
        polarity[chain] = (len(flops) + inverters) % 2
        if len(flops) != lengths[chain]:
            trace_errors.append(f"chain {chain} has {len(flops)} flops in the netlist, {lengths[chain]} recorded")
            print(f"scan: trace FAIL, {trace_errors[-1]}")
    print(f"scan: traced {len(polarity)} chains in the netlist")

    # model the kit cells from Liberty, the clock gates from the own model
    clock_gate = ROOT / "tests" / "models" / "clock_gate.v"
    models = work / "cell_models.v"
    subprocess.run([sys.executable, str(ROOT / "scripts" / "liberty_models.py"), "--liberty", *args.liberty,
                    "--netlist", args.netlist, "--own", str(clock_gate), "--output", str(models)], check=True)
    sources = [models, clock_gate, ROOT / "rtl" / "macros" / "fakeregfile_64x64.v",
               ROOT / "rtl" / "macros" / "fakeram7_64x28.v", Path(args.netlist).resolve(),
               ROOT / "tests" / "scan_shift_tb.sv"]
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))

    log = work / "sim.log"
    # expect each chain's output after its recorded length, whatever the trace found
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    print(f"scan: simulating, log {log}")
    result = subprocess.run([args.simulate, str(file_list), "scan_shift_tb", str(log), *plusargs])
    text = log.read_text() if log.exists() else ""
    for line in text.splitlines():
        if line.startswith(("scan:", "SCAN")):
            print(line)

    passed = result.returncode == 0 and re.search(r"^SCAN PASS", text, re.M) is not None
    for chain, invert in re.findall(r"^POLARITY (\d+) (\d)$", text, re.M):
        if int(chain) in polarity and polarity[int(chain)] != int(invert):
            passed = False
            print(f"scan: FAIL, chain {chain} shifts with the opposite polarity to its flops and inverters")
    if trace_errors:
        passed = False
    print(f"scan: {'PASS' if passed else 'FAIL'}, {args.netlist}")
    return passed


if __name__ == "__main__":
    try:
        sys.exit(0 if main() else 1)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"scan: FAIL, the check could not run: {error}")
        sys.exit(2)
