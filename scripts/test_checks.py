#!/usr/bin/env python3
"""Each layout check must fail on its bad case"""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = [
    ("check_utilization.py", "utilization_crowded_arm.def", [], "module 0 arm (south-west) is 105.8% used"),
    ("check_vt_share.py", "vt_share_slvt_heavy.def", [], "SLVT is 60.0% of 5 cells"),
    ("check_floorplan.py", "floorplan_fabric_pin_north.def", ["--settings", "flow/settings.mk"],
     "fabric pin rd_valid is off the west edge"),
    ("check_scan.py", "scan_unequal_no_lockup.def", ["--chains", "2"],
     "passes from core_clk to ring_clk at ring_flop without a lockup latch"),
    ("check_scan.py", "scan_unequal_no_lockup.def", ["--chains", "2"], "chain lengths spread by 50.0%"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()
    passed = failed = 0
    for script, case, options, message in CASES:
        command = [sys.executable, str(ROOT / "scripts" / script), "--def", str(ROOT / "tests" / "cases" / case)]
        if script != "check_vt_share.py":
            command += ["--lef-dir", args.lef_dir]
        result = subprocess.run(command + options, cwd=ROOT, capture_output=True, text=True, timeout=300)
        if result.returncode == 1 and message in result.stdout:
            passed += 1
            print(f"ok: {script} fails on {case}: {message}")
        else:
            failed += 1
            print(f"not ok: {script} on {case} gave exit {result.returncode}, without '{message}'")
            print(result.stdout[-2000:], result.stderr[-2000:])
    command = [sys.executable, str(ROOT / "scripts" / "check_feed_points.py"), "--committed",
               str(ROOT / "tests" / "cases" / "feed_points_moved.toml"), "--written", str(ROOT / "signoff" / "feed_points.toml")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    message = "VDD has 477 committed and 477 written points, 1 missing and 1 extra"
    if result.returncode == 1 and message in result.stdout:
        passed += 1
        print(f"ok: check_feed_points.py fails on feed_points_moved.toml: {message}")
    else:
        failed += 1
        print(f"not ok: check_feed_points.py on feed_points_moved.toml gave exit {result.returncode}, without '{message}'")
        print(result.stdout[-2000:], result.stderr[-2000:])

    print(f"{passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
