#!/usr/bin/env python3
"""Hold the abstract LEF of rdfe to its netlist's ports, the pin edges, the supplies and the obstructions."""
import argparse
import re
import sys

from check_floorplan import PIN_SIDES

SIDE_LAYERS = {"west": "met3", "east": "met3", "south": "met2", "north": "met2"}
OBSTRUCTED = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
IGNORED = re.compile(r"(ANTENNA\w+|FOREIGN|ORIGIN|SYMMETRY|SITE|SHAPE|VERSION|BUSBITCHARS|DIVIDERCHAR|"
                     r"DATABASE|UNITS|END UNITS)\b")


def read_lef(path):
    macros = {}
    macro = pin = None
    layer = None
    section = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip()
            if not line or IGNORED.match(line):
                continue
            words = line.rstrip(";").split()
            if words[0] == "MACRO":
                macro = {"size": None, "class": None, "pins": {}, "obs": {}}
                macros[words[1]] = macro
            elif macro is None:
                if words[0] != "END" or words[-1] != "LIBRARY":
                    sys.exit("%s:%d: unparsed line: %s" % (path, number, line))
            elif words[0] == "CLASS" and pin is None and section is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "PORT" and pin is not None:
                section = "port"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER" and section is not None:
                layer = words[1]
            elif words[0] == "RECT" and section is not None and layer is not None:
                box = tuple(float(value) for value in words[1:5])
                if section == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].setdefault(layer, []).append(box)
            elif words[0] == "END" and len(words) == 1 and section is not None:
                section = layer = None
            elif words[0] == "END" and pin is not None and len(words) == 2:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] in macros:
                macro = None
            else:
                sys.exit("%s:%d: unparsed line: %s" % (path, number, line))
    return macros


def netlist_ports(path, top):
    ports = set()
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([\w$]+)\s*;")
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*module\s+%s\b" % re.escape(top), line):
                inside = True
            elif inside and re.match(r"\s*endmodule", line):
                break
            elif inside:
                found = declaration.match(line)
                if found:
                    if found.group(2):
                        high, low = int(found.group(3)), int(found.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.add("%s[%d]" % (found.group(5), bit))
                    else:
                        ports.add(found.group(5))
    return ports


def touches(box, side, width, height):
    x0, y0, x1, y1 = box
    return {"west": x0 == 0.0, "east": x1 == width, "south": y0 == 0.0, "north": y1 == height}[side]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rdfe")
    args = parser.parse_args()

    faults = []
    macros = read_lef(args.lef)
    if list(macros) != [args.top]:
        sys.exit("FAULT %s holds the macros %s, expected %s alone" % (args.lef, sorted(macros), args.top))
    macro = macros[args.top]
    if macro["class"] != "BLOCK" or macro["size"] is None:
        faults.append("the macro is not a BLOCK with a SIZE")
    width, height = macro["size"] or (0.0, 0.0)

    # SIGNAL PINS
    ports = netlist_ports(args.netlist, args.top)
    if not ports:
        sys.exit("FAULT no ports of %s found in %s" % (args.top, args.netlist))
    pins = macro["pins"]
    for name in sorted(ports - set(pins)):
        faults.append("port %s has no pin" % name)
    for name in sorted(set(pins) - ports - set(SUPPLIES)):
        faults.append("pin %s is no port of the netlist" % name)
    for name in sorted(ports & set(pins)):
        side = next((side for side, pattern in PIN_SIDES if re.fullmatch(pattern, name)), None)
        shapes = pins[name]["shapes"]
        if side is None:
            faults.append("pin %s has no edge in the floorplan" % name)
        elif not shapes:
            faults.append("pin %s has no shape" % name)
        elif any(layer != SIDE_LAYERS[side] for layer, box in shapes):
            faults.append("pin %s is not on %s alone" % (name, SIDE_LAYERS[side]))
        elif not any(touches(box, side, width, height) for layer, box in shapes):
            faults.append("pin %s does not reach the %s edge" % (name, side))

    # SUPPLY PINS
    straps = {}
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            faults.append("supply pin %s is missing" % name)
            continue
        if pin["use"] != use:
            faults.append("supply pin %s has USE %s, expected %s" % (name, pin["use"], use))
        if any(layer != SUPPLY_LAYER for layer, box in pin["shapes"]):
            faults.append("supply pin %s has shapes off %s" % (name, SUPPLY_LAYER))
        straps[name] = sum(1 for layer, box in pin["shapes"]
                           if layer == SUPPLY_LAYER and box[0] == 0.0 and box[2] == width)
        if straps[name] == 0:
            faults.append("supply pin %s has no %s strap across the block" % (name, SUPPLY_LAYER))

    # OBSTRUCTIONS
    for layer in OBSTRUCTED:
        if (0.0, 0.0, width, height) not in macro["obs"].get(layer, []):
            faults.append("%s is not obstructed over the whole block" % layer)
    if SUPPLY_LAYER in macro["obs"]:
        faults.append("%s is obstructed, which covers the supply pins" % SUPPLY_LAYER)

    for fault in faults:
        print("FAULT " + fault)
    if faults:
        return 1
    print("LEF PASS %s: %d signal pins on their edges, %s straps on %s, %s obstructed"
          % (args.lef, len(ports), " and ".join("%d %s" % (straps[name], name) for name in SUPPLIES),
             SUPPLY_LAYER, ", ".join(OBSTRUCTED)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
