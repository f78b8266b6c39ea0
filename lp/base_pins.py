"""Write database commands that repeat the signal pin shapes of a DEF exactly."""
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
        pin = name.group(1).replace("\\", "")
        commands.append(f"base_pin {{{pin}}} {layer} {x + x0} {y + y0} {x + x1} {y + y1}")
    if not commands:
        sys.exit(f"no signal pin in {args.def_file}")
    header = f"""set pin_block [ord::get_db_block]
if {{[$pin_block getDefUnits] != {units}}} {{
  error "the database counts [$pin_block getDefUnits] units to the micron, the pins' DEF {units}"
}}
proc base_pin {{name layer x0 y0 x1 y1}} {{
  set bterm [[ord::get_db_block] findBTerm $name]
  if {{$bterm eq "NULL"}} {{
    error "no port $name"
  }}
  foreach old [$bterm getBPins] {{
    odb::dbBPin_destroy $old
  }}
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}}
"""
    with open(args.out, "w") as out:
        out.write(header + "\n".join(commands) + "\n")
    print(f"{len(commands)} signal pins from {args.def_file}")


if __name__ == "__main__":
    main()
