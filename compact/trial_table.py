"""Tabulate the compact's trials: outline, density by region, global-route overflow and slack."""
import argparse
import os
import re
import subprocess
import sys


def figures(path):
    values = {}
    for line in open(path):
        words = line.split()
        values.setdefault(words[0], []).append(words[1:])
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("trials", nargs="+", help="NAME=FOLDER")
    args = parser.parse_args()

    header = ("trial settings die_mm2 gap_um band_um rows_mm2 density band gap first final "
              "setup_ns hold_ns repeaters worst_class_ns").split()
    print("\t".join(header))
    for item in args.trials:
        name, folder = item.split("=", 1)
        settings = open(os.path.join(folder, "settings")).read().split()
        changed = " ".join(s.replace("COMPACT_", "").lower() for s in settings)
        plan = figures(os.path.join(folder, "1_floorplan.txt"))
        regions = subprocess.run(
            [sys.executable, os.path.join(os.path.dirname(__file__), "trial_figures.py"),
             *sum((["--lef", lef] for lef in args.lef), []),
             "--figures", os.path.join(folder, "1_floorplan.txt"), "--placed", os.path.join(folder, "3_place.def")],
            capture_output=True, text=True, check=True).stdout
        density = {line.split()[0]: float(line.split()[-1]) for line in regions.splitlines()
                   if re.match(r"(band|central_gap|all) ", line)}
        rows = next(float(line.split()[1]) for line in regions.splitlines() if line.startswith("all "))
        route = figures(os.path.join(folder, "groute", "figures.txt"))
        first = next(row[-1] for row in route["overflow_first"] if row[0] == "Total")
        final = next(row[-1] for row in route["overflow_final"] if row[0] == "Total")
        classes = [line.split("\t") for line in open(os.path.join(folder, "classes_4_cts.tsv")) if not line.startswith("#")]
        column = classes[0].index("worst_ns")
        worst = min(float(row[column]) for row in classes[1:])
        die = plan["die_um"][0]
        print("\t".join(str(v) for v in [
            name, changed, f"{float(die[0]) * float(die[1]) / 1e6:.3f}", plan["centre_gap_um"][0][0],
            plan["central_band_um"][0][0], f"{rows:.3f}", f"{density['all']:.3f}", f"{density['band']:.3f}",
            f"{density['central_gap']:.3f}", first, final,
            route["setup_slack_ns"][0][0], route["hold_slack_ns"][0][0], route["repeaters_added"][0][0], f"{worst:.3f}"]))


if __name__ == "__main__":
    main()
