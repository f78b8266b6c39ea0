#!/usr/bin/env python3
"""Counts the standard cells that an ECO added, removed, resized or moved."""
import argparse
import re
import sys

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")


def read_components(path):
    components = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            if not match:
                raise SystemExit(f"unparsed component in {path}: {pending.strip()[:120]}")
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, x, y, orient)
            pending = ""
    if not inside or not components:
        raise SystemExit(f"no COMPONENTS section in {path}")
    return components


def standard_cell(master, macros):
    if master in macros:
        return False
    return not re.search(r"__(fill_|tapvpwrvgnd_|decap_)", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("result")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--budget-pct", type=float, default=3.0)
    args = parser.parse_args()

    base = read_components(args.base)
    result = read_components(args.result)
    macros = set(args.macro)
    cells = {name for name, value in base.items() if standard_cell(value[0], macros)}

    added = [name for name, value in result.items() if name not in base and standard_cell(value[0], macros)]
    removed = [name for name in cells if name not in result]
    resized = [name for name in cells if name in result and result[name][0] != base[name][0]]
    moved = [name for name in cells if name in result and result[name][1:] != base[name][1:]]
    for name in base:
        if name not in cells and (name not in result or result[name] != base[name]):
            if not re.search(r"__fill_", base[name][0]):
                raise SystemExit(f"a macro or tap cell changed: {name}")
    disturbed = set(added) | set(removed) | set(resized) | set(moved)
    share = 100.0 * len(disturbed) / len(cells)

    print(f"standard_cells_base {len(cells)}")
    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)}")
    print(f"cells_disturbed {len(disturbed)}")
    print(f"disturbed_pct {share:.3f}")
    if share > args.budget_pct:
        print(f"FAIL: {len(disturbed)} disturbed cells are {share:.3f}% of {len(cells)}, over {args.budget_pct}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
