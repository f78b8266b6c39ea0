"""Draw global-route usage by gcell as a picture, and list the fullest gcells."""
import argparse
import csv
import sys

WIDTH_PX = 760


def colour(ratio):
    # blue below half, through green and yellow to red at full, magenta over
    if ratio > 1.0:
        return (200, 0, 200)
    stops = [(0.0, (20, 20, 60)), (0.5, (30, 90, 200)), (0.7, (40, 180, 60)),
             (0.85, (230, 210, 30)), (1.0, (220, 30, 20))]
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("usage")
    parser.add_argument("macros")
    parser.add_argument("out_ppm")
    args = parser.parse_args()

    cells = {}
    for row in csv.DictReader(open(args.usage), delimiter="\t"):
        key = tuple(float(row[k]) for k in ("x0", "y0", "x1", "y1"))
        capacity, usage = float(row["capacity"]), float(row["usage"])
        entry = cells.setdefault(key, {})
        entry[row["layer"]] = (capacity, usage)
    if not cells:
        sys.exit(f"no gcells in {args.usage}")
    macros = [tuple(float(v) for v in row.values()) for row in csv.DictReader(open(args.macros), delimiter="\t")]

    # The fullest layer of each gcell outside the macros
    def under_macro(key):
        cx, cy = (key[0] + key[2]) / 2, (key[1] + key[3]) / 2
        return any(x0 <= cx <= x1 and y0 <= cy <= y1 for x0, y0, x1, y1 in macros)

    cells = {key: layers for key, layers in cells.items() if not under_macro(key)}
    ratios = {}
    for key, layers in cells.items():
        worst = 0.0
        for capacity, usage in layers.values():
            if capacity > 0:
                worst = max(worst, usage / capacity)
            elif usage > 0:
                worst = max(worst, 2.0)
        ratios[key] = worst

    if not cells:
        sys.exit("every gcell lies under a macro")
    die_x = max(k[2] for k in cells)
    die_y = max(k[3] for k in cells)
    scale = WIDTH_PX / die_x
    height_px = int(die_y * scale + 0.5)
    image = [[(255, 255, 255)] * WIDTH_PX for _ in range(height_px)]
    for (x0, y0, x1, y1), ratio in ratios.items():
        c = colour(ratio)
        for py in range(int(y0 * scale), min(height_px, int(y1 * scale + 0.999))):
            row = image[height_px - 1 - py]
            for px in range(int(x0 * scale), min(WIDTH_PX, int(x1 * scale + 0.999))):
                row[px] = c
    for x0, y0, x1, y1 in macros:
        for py in range(int(y0 * scale), min(height_px, int(y1 * scale) + 1)):
            for px in range(int(x0 * scale), min(WIDTH_PX, int(x1 * scale) + 1)):
                image[height_px - 1 - py][px] = (150, 150, 150)
    with open(args.out_ppm, "wb") as out:
        out.write(f"P6 {WIDTH_PX} {height_px} 255\n".encode())
        for row in image:
            out.write(bytes(v for pixel in row for v in pixel))

    # Summary by layer, then the fullest gcells
    print(f"gcells {len(ratios)}")
    for layer in ("met1", "met2", "met3", "met4"):
        values = [cells[k][layer][1] / cells[k][layer][0] for k in cells if layer in cells[k] and cells[k][layer][0] > 0]
        over = sum(1 for v in values if v > 1.0)
        high = sum(1 for v in values if v > 0.9)
        print(f"layer {layer} mean {sum(values) / len(values):.3f} above_90pct {high} above_100pct {over}")
    print(f"above_90pct_any_layer {sum(1 for r in ratios.values() if r > 0.9)}")
    for (x0, y0, x1, y1), ratio in sorted(ratios.items(), key=lambda item: -item[1])[:12]:
        layers = cells[(x0, y0, x1, y1)]
        worst = max(layers, key=lambda name: layers[name][1] / layers[name][0] if layers[name][0] else 0)
        print(f"full {ratio:.3f} {worst} at ({x0:.1f}, {y0:.1f})")


if __name__ == "__main__":
    main()
