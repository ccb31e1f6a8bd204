#!/usr/bin/env python3
"""Each hand-off check must fail on its bad case"""

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = "tests/cases"
PINS = ["--def", f"{CASES}/bump_order_notch_pins.def"]
SCRATCH = Path(tempfile.gettempdir()) / "ameland_d2d_test_handoff"
RUNS = [
    ("bump order on flow run 19's notch pins", 0, "",
     ["check_bump_order.py", *PINS, "--bump-order", "views/bump_order.csv", "--phy-view", "views/d2d_phy.v"]),
    ("bump order with two lanes swapped", 1, "tx1 lane 6 and tx1 lane 5 are swapped",
     ["check_bump_order.py", *PINS, "--bump-order", f"{CASES}/bump_order_lanes_swapped.csv",
      "--phy-view", "views/d2d_phy.v"]),
    ("PHY view with two lanes swapped", 1, "rx0_lane3 and rx0_lane4 are swapped",
     ["check_bump_order.py", *PINS, "--bump-order", "views/bump_order.csv",
      "--phy-view", f"{CASES}/phy_view_lanes_swapped.v"]),
    ("abstract with a pin inside the notch edge", 1, "pin rx0_data[0] does not reach the outline",
     ["abstract_lef.py", "--lef", f"{CASES}/abstract_pin_inside.lef", "--def", f"{CASES}/abstract_pin_inside.def",
      "--obstruct", "M1", "--out", f"{SCRATCH}.lef"]),
    ("hand-off SDC with a helper call left", 1, "still calls the port budget helper (at_mean_arrival)",
     ["handoff_sdc.py", "--timer-sdc", f"{CASES}/handoff_sdc_helper_left.sdc", "--netlist",
      f"{CASES}/handoff_sdc_ports.v", "--mode", "func", "--source", "constraints/ameland_d2d_func.sdc",
      "--out", f"{SCRATCH}.sdc"]),
    ("GDS with an M1 shape in the notch", 1, "1 shapes lie in the notch",
     ["read_gds.py", "--gds", f"{SCRATCH}.gds", "--top", "ameland_d2d", "--def", f"{CASES}/abstract_pin_inside.def",
      "--pin-datatype", "251",
      "--tech", "{kit}/KLayout/asap7.lyt"]),
    ("read-back timing 2 ps off", 1, "slow max core_clk reads 6.88 ps",
     ["compare_timing.py", "--reference", f"{CASES}/handoff_timing.route.txt",
      "--readback", f"{CASES}/handoff_timing_core_off.txt"]),
    ("view read-back at a grade without a period", 1, "views: FAIL, no core clock period for speed grade 1700",
     ["read_views.tcl"], {"CORE_GRADE": "1700", "HANDOFF_DIR": str(SCRATCH), "DESIGN": "ameland_d2d"}),
]
TIMER = ["sta", "-no_init", "-no_splash", "-exit"]


def notch_gds(path):
    # draw a die of the right size with one M1 shape in the notch
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ameland_d2d")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 217.08, 217.08))
    top.shapes(layout.layer(19, 251)).insert(db.DBox(0, 150, 0.1, 150.1))
    top.shapes(layout.layer(19, 0)).insert(db.DBox(150, 50, 151, 51))
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-dir", required=True)
    args = parser.parse_args()
    notch_gds(f"{SCRATCH}.gds")
    passed = failed = 0
    for name, status, message, command, *env in RUNS:
        script, *options = command
        options = [option.replace("{kit}", args.kit_dir) for option in options]
        runner = TIMER if script.endswith(".tcl") else [sys.executable]
        result = subprocess.run([*runner, str(ROOT / "scripts" / script), *options], cwd=ROOT,
                                capture_output=True, text=True, timeout=300,
                                env={**os.environ, "KIT_DIR": args.kit_dir, **(env[0] if env else {})})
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
