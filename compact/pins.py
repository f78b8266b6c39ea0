"""List the base's signal pins by edge, as fractions along it, for the compact floorplan."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (die and pins):
        sys.exit(f"no die area or PINS section in {args.def_file}")
    die_x0, die_y0, die_x1, die_y1 = (int(die.group(i)) for i in range(1, 5))
    width, height = die_x1 - die_x0, die_y1 - die_y0

    lines = []
    for entry in pins.group(1).split(";\n"):
        if "+ USE SIGNAL" not in entry:
            continue
        name = re.search(r"^\s*- (\S+) \+ NET", entry, re.M)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not (name and shape and place) or place.group(3) != "N":
            sys.exit(f"pin entry not understood: {entry.strip()[:120]}")
        x0, y0, x1, y1 = (int(shape.group(i)) for i in range(2, 6))
        x, y = int(place.group(1)), int(place.group(2))
        box = (x + x0, y + y0, x + x1, y + y1)
        if box[0] == die_x0:
            side, along, length = "west", (box[1] + box[3]) / 2 - die_y0, height
        elif box[2] == die_x1:
            side, along, length = "east", (box[1] + box[3]) / 2 - die_y0, height
        elif box[1] == die_y0:
            side, along, length = "south", (box[0] + box[2]) / 2 - die_x0, width
        elif box[3] == die_y1:
            side, along, length = "north", (box[0] + box[2]) / 2 - die_x0, width
        else:
            sys.exit(f"pin {name.group(1)} does not touch the die edge")
        if side in ("west", "east"):
            across, span = (box[2] - box[0]) / units, (box[3] - box[1]) / units
        else:
            across, span = (box[3] - box[1]) / units, (box[2] - box[0]) / units
        pin = name.group(1).replace("\\", "")
        lines.append(f"compact_pin {{{pin}}} {side} {shape.group(1)} {along / length:.9f} {span:.3f} {across:.3f}")
    if not lines:
        sys.exit(f"no signal pin in {args.def_file}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(lines)} signal pins from {args.def_file}")


if __name__ == "__main__":
    main()
