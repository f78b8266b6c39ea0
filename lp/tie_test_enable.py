"""Copy a netlist with the test enable of one inferred clock gate tied low."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    gate = re.search(r"sky130_fd_sc_hd__sdlclkp_\d+ (\\clockgate\$_\d+ ) \((.*?)\);", text, re.S)
    if not gate:
        sys.exit(f"no inferred clock gate in {args.netlist}")
    pins, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b0)", gate.group(2))
    if count != 1:
        sys.exit(f"gate {gate.group(1).strip()} has {count} SCE connections")
    with open(args.out, "w") as out:
        out.write(text[:gate.start(2)] + pins + text[gate.end(2):])
    print(f"test enable of {gate.group(1).strip()} tied low")


if __name__ == "__main__":
    main()
