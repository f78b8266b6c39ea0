"""Write place_pin commands that repeat the signal pins of a DEF."""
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
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not pins:
        sys.exit(f"no PINS section in {args.def_file}")

    commands = []
    for entry in pins.group(1).split(";\n"):
        if "+ USE SIGNAL" not in entry:
            continue
        name = re.search(r"^\s*- (\S+) \+ NET", entry, re.M)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not (name and shape and place) or place.group(3) != "N":
            sys.exit(f"pin entry not understood: {entry.strip()[:120]}")
        layer = shape.group(1)
        x0, y0, x1, y1 = (int(shape.group(i)) for i in range(2, 6))
        x, y = int(place.group(1)), int(place.group(2))
        centre_x = (x + (x0 + x1) / 2) / units
        centre_y = (y + (y0 + y1) / 2) / units
        width = (x1 - x0) / units
        height = (y1 - y0) / units
        pin = name.group(1).replace("\\", "")
        commands.append(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{centre_x:.4f} {centre_y:.4f}}} "
                        f"-pin_size {{{width:.3f} {height:.3f}}} -force_to_die_boundary")
    if not commands:
        sys.exit(f"no signal pin in {args.def_file}")
    with open(args.out, "w") as out:
        out.write("\n".join(commands) + "\n")
    print(f"{len(commands)} signal pins from {args.def_file}")


if __name__ == "__main__":
    main()
