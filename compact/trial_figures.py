"""Rows, cells and taps by region of a placed compact layout."""
import argparse
import re
import sys


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--figures", required=True, help="the floorplan stage's figures")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    figures = {}
    for line in open(args.figures):
        words = line.split()
        figures[words[0]] = [float(w) for w in words[1:]]
    text = open(args.placed).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    macros = []
    cells = []
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit("no COMPONENTS section")
    for entry in components.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            continue
        name, master = match.group(1), match.group(2)
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if "sram" in master:
            macros.append((x, y, x + width, y + height))
        else:
            cells.append((x + width / 2, y + height / 2, width * height, "tap" in master))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(match.group(i)) for i in range(1, 5))
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + 2.72))
    if len(macros) != 8 or not rows or not cells:
        sys.exit(f"found {len(macros)} macros, {len(rows)} rows, {len(cells)} cells")

    core_x0, core_y0, core_x1, core_y1 = figures["core_um"]
    south_top = max(m[3] for m in macros if m[1] < (core_y0 + core_y1) / 2)
    north_bottom = min(m[1] for m in macros if m[1] > (core_y0 + core_y1) / 2)
    columns = sorted({(m[0], m[2]) for m in macros})
    gap_x0, gap_x1 = columns[1][1], columns[2][0]

    def region(x, y):
        if y < min(m[1] for m in macros):
            return "south strip"
        if y > max(m[3] for m in macros):
            return "north strip"
        if south_top <= y <= north_bottom:
            return "band"
        if gap_x0 <= x <= gap_x1:
            return "central gap"
        if x < columns[0][0] or x > columns[3][1]:
            return "edge gaps"
        return "channels"

    names = ["band", "central gap", "channels", "edge gaps", "south strip", "north strip"]
    row_area = dict.fromkeys(names, 0.0)
    for x0, y0, x1, y1 in rows:
        # a row may cross regions in x, so it is taken in 10 um pieces
        x = x0
        while x < x1 - 1e-6:
            piece = min(10.0, x1 - x)
            row_area[region(x + piece / 2, (y0 + y1) / 2)] += piece * (y1 - y0)
            x += piece
    cell_area = dict.fromkeys(names, 0.0)
    tap_area = dict.fromkeys(names, 0.0)
    for x, y, area, tap in cells:
        (tap_area if tap else cell_area)[region(x, y)] += area

    print(f"die_um {figures['die_um'][0]:.2f} {figures['die_um'][1]:.2f}")
    print(f"die_area_um2 {figures['die_um'][0] * figures['die_um'][1]:.0f}")
    print(f"core_um {core_x1 - core_x0:.2f} {core_y1 - core_y0:.2f}")
    for key in ("central_band_um", "centre_gap_um", "channel_um", "edge_gap_um", "south_strip_um", "north_strip_um"):
        print(f"{key} {figures[key][0]:.2f}")
    print(f"{'region':<12} {'rows_mm2':>9} {'cells_mm2':>9} {'taps_mm2':>9} {'density':>8}")
    for name in names + ["all"]:
        rows_mm2 = (sum(row_area.values()) if name == "all" else row_area[name]) / 1e6
        cells_mm2 = (sum(cell_area.values()) if name == "all" else cell_area[name]) / 1e6
        taps_mm2 = (sum(tap_area.values()) if name == "all" else tap_area[name]) / 1e6
        density = (cells_mm2 + taps_mm2) / rows_mm2 if rows_mm2 else 0.0
        print(f"{name.replace(' ', '_'):<12} {rows_mm2:9.4f} {cells_mm2:9.4f} {taps_mm2:9.4f} {density:8.3f}")


if __name__ == "__main__":
    main()
