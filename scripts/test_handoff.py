#!/usr/bin/env python3
"""Each hand-off check must fail on its bad case"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = "tests/cases"
PINS = ["--def", f"{CASES}/bump_order_notch_pins.def"]
RUNS = [
    ("bump order on flow run 19's notch pins", 0, "",
     ["check_bump_order.py", *PINS, "--bump-order", "views/bump_order.csv", "--phy-view", "views/d2d_phy.v"]),
    ("bump order with two lanes swapped", 1, "tx1 lane 6 and tx1 lane 5 are swapped",
     ["check_bump_order.py", *PINS, "--bump-order", f"{CASES}/bump_order_lanes_swapped.csv",
      "--phy-view", "views/d2d_phy.v"]),
    ("PHY view with two lanes swapped", 1, "rx0_lane3 and rx0_lane4 are swapped",
     ["check_bump_order.py", *PINS, "--bump-order", "views/bump_order.csv",
      "--phy-view", f"{CASES}/phy_view_lanes_swapped.v"]),
    ("read-back timing 2 ps off", 1, "slow max core_clk reads 6.88 ps",
     ["compare_timing.py", "--reference", f"{CASES}/handoff_timing.route.txt",
      "--readback", f"{CASES}/handoff_timing_core_off.txt"]),
]


def main():
    passed = failed = 0
    for name, status, message, command in RUNS:
        script, *options = command
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *options], cwd=ROOT,
                                capture_output=True, text=True, timeout=300)
        if result.returncode == status and message in result.stdout:
            passed += 1
            print(f"ok: {name}: exit {status}{', ' + message if message else ''}")
        else:
            failed += 1
            print(f"not ok: {name} gave exit {result.returncode}, not {status} with '{message}'")
            print(result.stdout[-2000:], result.stderr[-2000:])
    print(f"{passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
