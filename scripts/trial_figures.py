#!/usr/bin/env python3
"""Usage: trial_figures.py NAME REPORT_JSON"""
import json
import sys

FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "setup_slack_ns", "setup_slack_shift_ss_100C_1v60_ns",
           "hold_slack_ns", "clock_arrival_core_clk_func_ss_100C_1v60_ns", "clock_skew_ns"]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    name, path = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        sys.exit(f"{path}: no figures")
    missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        sys.exit(f"{path}: figures missing: {', '.join(missing)}")
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        sys.exit(f"{path}: no checks")
    failed = [name for name, check in checks.items() if check.get("status") != "pass"]
    f = figures
    logic = f["power_mw"] - f["macro_power_mw"]
    print(f"{name}: logic {logic:.2f} mW (clock {f['clock_power_mw']:.2f}, sequential "
          f"{f['sequential_power_mw']:.2f}, combinational {f['combinational_power_mw']:.2f}), "
          f"setup {f['setup_slack_ns']:+.3f} ns (shift {f['setup_slack_shift_ss_100C_1v60_ns']:+.3f}), "
          f"hold {f['hold_slack_ns']:+.3f} ns, mean core arrival "
          f"{f['clock_arrival_core_clk_func_ss_100C_1v60_ns']:.3f} ns, skew {f['clock_skew_ns']:.3f} ns")
    if failed:
        sys.exit(f"{name}: checks that did not pass: {', '.join(failed)}")


if __name__ == "__main__":
    main()
