#!/usr/bin/env python3
"""Each check of the layout and the netlists must fail on its bad input"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


ONLY = None


def wanted(name):
    return not ONLY or ONLY in name


def run(name, command, expected_status, message, env=None, timeout=3600):
    """Run a check on an input; it passes when the check ends with an expected status and the message."""
    if not wanted(name):
        return None
    print(f"test: {name}")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                            env={**os.environ, **(env or {})})
    output = result.stdout + result.stderr
    statuses = expected_status if isinstance(expected_status, tuple) else (expected_status,)
    if result.returncode in statuses and message in output:
        outcome = "passes with exit" if result.returncode == 0 else "fails with exit"
        print(f"ok: {name} {outcome} {result.returncode}: {message.strip()}")
        return True
    print(f"not ok: {name} gave exit {result.returncode}, without exit {statuses} and '{message}'")
    print(output[-3000:])
    return False


def rewire(netlist, case, output):
    """Copy a netlist with one input pin moved onto another instance's output net, as the case file names them."""
    source, source_pin, target, target_pin = [line for line in case.read_text().splitlines()
                                              if line.strip() and not line.startswith("#")][0].split()
    text = netlist.read_text()

    def connection(instance, pin):
        head = text.find(f" \\{instance} ")
        if head < 0:
            raise SystemExit(f"not ok: {instance} is not in {netlist}")
        at = text.find(f".{pin}(", head)
        end = text.find(")", at)
        if at < 0 or end < 0 or ";" in text[head:at]:
            raise SystemExit(f"not ok: {instance} has no pin {pin} in {netlist}")
        return at + len(pin) + 2, end

    start, end = connection(source, source_pin)
    net = text[start:end]
    start, end = connection(target, target_pin)
    output.write_text(text[:start] + net + text[end:])
    print(f"test: {target} {target_pin} now on {net}, the {source_pin} net of {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth-netlist", required=True)
    parser.add_argument("--chains-report", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--equivalence", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", help="run only the cases whose name holds this text")
    args = parser.parse_args()
    global ONLY
    ONLY = args.only
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    results = []

    # clock table: a skew over its limit, though the row claims a pass, and a row without its limit
    def clock_table(files, grade):
        return {"REPORT_DIR": str(work / "clock"), "CLOCK_CORNER_FILES": " ".join(map(str, files)), "CORE_GRADE": grade}

    skew = [CASES / "clock_check_core_skew.slow.txt", CASES / "clock_check_core_skew.fast.txt"]
    results.append(run("clock table with the core skew over", ["tclsh", "scripts/clock_report.tcl"], 1,
                       "1 figures over their limits", clock_table(skew, "1475")))
    short = [CASES / "clock_check_short_row.slow.txt", CASES / "clock_check_core_skew.fast.txt"]
    results.append(run("clock table with a short row", ["tclsh", "scripts/clock_report.tcl"], 2,
                       "unparsed line", clock_table(short, "1475")))

    # clock table of the 1.6 GHz grade: a fill window whose parts pass only as a sum, the same window with the
    # insertion difference grown past 515 ps though the row claims a pass, the same numbers judged by the two 50 ps
    # rows of the 1.475 GHz grade, a table of the other grade and a grade without a period
    window = [CASES / "clock_check_fill_sum.slow.txt", CASES / "clock_check_fill_sum.fast.txt"]
    results.append(run("clock table of the 1.6 GHz grade inside its fill window", ["tclsh", "scripts/clock_report.tcl"],
                       0, "clock: slow worst-phase fill latency 9 core edges\n", clock_table(window, "1600")))
    over = [CASES / "clock_check_fill_sum_over.slow.txt", CASES / "clock_check_fill_sum.fast.txt"]
    results.append(run("clock table of the 1.6 GHz grade over its fill window", ["tclsh", "scripts/clock_report.tcl"],
                       1, "slow worst-phase fill latency FAIL, module0 insertion difference plus route 519.5 ps over 515.0 ps",
                       clock_table(over, "1600")))
    regraded = [work / "clock" / path.name.replace("fill_sum", "fill_sum_1475") for path in window]
    if wanted("clock table of the 1.6 GHz window at 1.475 GHz"):
        (work / "clock").mkdir(exist_ok=True)
        for path, copy in zip(window, regraded):
            text = path.read_text()
            copy.write_text("# grade: 1475, core_clk 677.9 ps, toggle at its first stage by core edge 5, 50 ps insertion"
                            " difference and 50 ps route" + text[text.index("\n"):])
    results.append(run("clock table of the 1.6 GHz window at 1.475 GHz", ["tclsh", "scripts/clock_report.tcl"], 1,
                       "slow worst-phase fill latency FAIL, module0 insertion difference 102.6 ps and route 398.1 ps",
                       clock_table(regraded, "1475")))
    results.append(run("clock table of the other grade", ["tclsh", "scripts/clock_report.tcl"], 2,
                       "was written for another speed grade than 1475", clock_table(window, "1475")))
    results.append(run("clock table of a grade without a period", ["tclsh", "scripts/clock_report.tcl"], 2,
                       "no core clock period for speed grade 1700", clock_table(window, "1700")))

    # clock check of the last layout against constraints of the other grade than the one asked for
    results.append(run("clock check with the other grade's constraints",
                       ["make", "--no-print-directory", "clock-check", f"SDC_FUNC={CASES / 'clock_check_other_grade.sdc'}",
                        f"CLOCK_REPORT_DIR={work / 'clock_period'}"], 2, "clock: FAIL, the constraints set core_clk to"))

    # lane table: one rx lane short of hold at the fast corner
    lanes = [CASES / "lane_table_rx_hold.slow.csv", CASES / "lane_table_rx_hold.fast.csv"]
    results.append(run("lane table with an rx lane short of hold", ["tclsh", "scripts/lane_table.tcl"], 1,
                       "module 1 rx lane 7 outside its budget: hold FF",
                       {"REPORT_DIR": str(work / "lanes"), "LANE_CORNER_FILES": " ".join(map(str, lanes)),
                        "LANE_DOCUMENT": str(work / "lanes" / "lane_table.rst")}))
    results.append(run("lane table of a grade without a title", ["tclsh", "scripts/lane_table.tcl"], 2,
                       "no lane table for speed grade 1700",
                       {"REPORT_DIR": str(work / "lanes"), "LANE_CORNER_FILES": " ".join(map(str, lanes)),
                        "LANE_DOCUMENT": str(work / "lanes" / "lane_table.rst"), "CORE_GRADE": "1700"}))

    # scan shift: a netlist copy with the scan inputs of two flops of chain 3 swapped
    swapped = work / "scan_swapped.v"
    if wanted("scan shift with two links of chain 3 swapped"):
        subprocess.run([sys.executable, "scripts/scan_chains.py", args.netlist, "--swap", "3", "100", "103",
                        "--output", str(swapped)], cwd=ROOT, check=True)
    results.append(run("scan shift with two links of chain 3 swapped",
                       [sys.executable, "scripts/scan_sim.py", "--netlist", str(swapped), "--chains-report",
                        args.chains_report, "--liberty", *args.liberty, "--work", str(work / "scan"),
                        "--simulate", args.simulate], 1, "scan: chain 3: "))

    # shift proof: a hold exception into SI pins, a synchronizer's first stage wired to an SI, and constraints that
    # can't be read
    proof = ["make", "--no-print-directory", "shift-proof"]
    results.append(run("shift proof with a hold exception into SI pins",
                       proof + [f"SHIFT_PROOF_EXTRA={CASES / 'shift_proof_si_exception.sdc'}",
                                f"SHIFT_PROOF_LOG={work / 'proof' / 'si_exception.log'}"], 2,
                       "the SI pin of a scan flop, which shifts"))
    rewired = work / "shift_proof_sync_to_si.v"
    if not ONLY or "shift proof" in ONLY:
        rewire(Path(args.netlist), CASES / "shift_proof_sync_to_si.txt", rewired)
    results.append(run("shift proof with a synchronizer first stage wired to an SI",
                       proof + [f"SHIFT_PROOF_NETLIST={rewired}", f"SHIFT_PROOF_LOG={work / 'proof' / 'sync_to_si.log'}"],
                       2, "u_link.u_sync.bits[9].u_first/D reaches u_ring.chain[3]$_DFFE_PP_/SI"))
    results.append(run("shift proof without its constraints",
                       proof + [f"SDC_SHIFT={work / 'proof' / 'absent.sdc'}", f"SHIFT_PROOF_LOG={work / 'proof' / 'absent.log'}"],
                       2, "shift-proof: FAIL, missing"))

    # functional scan input proof: a hold exception into D pins, and constraints that can't be read
    si_proof = ["make", "--no-print-directory", "si-proof"]
    results.append(run("scan input proof with a hold exception into D pins",
                       si_proof + [f"SI_PROOF_EXTRA={CASES / 'si_proof_d_exception.sdc'}",
                                   f"SI_PROOF_LOG={work / 'proof' / 'd_exception.log'}"], 2,
                       "/D is no SI pin of a scan flop with SE at 0, so it takes data"))
    results.append(run("scan input proof without its constraints",
                       si_proof + [f"SDC_FUNC={work / 'proof' / 'absent.sdc'}", f"SI_PROOF_LOG={work / 'proof' / 'si_absent.log'}"],
                       2, "si-proof: FAIL, missing"))

    # four-state reset: a write response register that holds its value through reset
    rtl = work / "fourstate_rtl"
    if wanted("four-state reset with an unreset write response"):
        shutil.copytree(ROOT / "rtl", rtl / "rtl", ignore=shutil.ignore_patterns("macros"))
        subprocess.run(["patch", "-p1", "-d", str(rtl), "-i", str(CASES / "fourstate_unreset_write_response.patch")],
                       check=True)
    sources = " ".join(str(path) for path in sorted((rtl / "rtl").glob("*.v")))
    results.append(run("four-state reset with an unreset write response",
                       ["make", "--no-print-directory", "fourstate", f"FOURSTATE_RTL={sources}",
                        f"FOURSTATE_DIR={work / 'fourstate'}"], 2, "FOURSTATE FAIL"))

    # equivalence: the synthesized netlist with one AND turned into an OR; the checker may prove the difference
    # (exit 1) or find no relation between the registers (exit 2), and either fails the check
    mutated = work / "equivalence_and_as_or.v"
    if wanted("equivalence of a netlist with an AND turned into an OR"):
        with open(mutated, "w") as output:
            subprocess.run(["sed", "-f", str(CASES / "equivalence_and_as_or.sed"), args.synth_netlist], stdout=output,
                           check=True)
        changed = [line for line in mutated.read_text().splitlines() if " OR2x2_ASAP7_75t_" in line]
        original = [line for line in Path(args.synth_netlist).read_text().splitlines() if " OR2x2_ASAP7_75t_" in line]
        if len(changed) != len(original) + 1:
            print("not ok: the mutation did not turn exactly one AND into an OR")
            results.append(False)
        else:
            results.append(run("equivalence of a netlist with an AND turned into an OR",
                               [args.equivalence, "test_and_as_or", str(mutated)], (1, 2), "equivalence: FAIL"))

    results = [result for result in results if result is not None]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return passed == len(results)


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
