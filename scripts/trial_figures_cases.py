#!/usr/bin/env python3
"""Usage: trial_figures_cases.py DIR

Writes the reports for the test of trial_figures.py: complete.json with
run 071's figures and three passing checks, missing_figure.json without
clock_skew_ns, and failed_check.json with the slack check failed.
"""
import copy
import json
import os
import sys

FIGURES = {
    "power_mw": 124.727113, "macro_power_mw": 73.639365, "clock_power_mw": 10.862335,
    "sequential_power_mw": 11.404736, "combinational_power_mw": 28.820677,
    "setup_slack_ns": 0.781763, "setup_slack_shift_ss_100C_1v60_ns": 5.659562,
    "hold_slack_ns": 0.075392, "clock_arrival_core_clk_func_ss_100C_1v60_ns": 3.489482,
    "clock_skew_ns": 0.373661,
}
CHECKS = {name: {"status": "pass"} for name in ("power", "slack", "clocks")}


def write(folder, name, report):
    with open(os.path.join(folder, name), "w") as handle:
        json.dump(report, handle, indent=1)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    complete = {"figures": FIGURES, "checks": CHECKS}
    write(folder, "complete.json", complete)
    missing = copy.deepcopy(complete)
    del missing["figures"]["clock_skew_ns"]
    write(folder, "missing_figure.json", missing)
    failed = copy.deepcopy(complete)
    failed["checks"]["slack"]["status"] = "fail"
    write(folder, "failed_check.json", failed)


if __name__ == "__main__":
    main()
