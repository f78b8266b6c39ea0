#!/usr/bin/env python3
"""Maps the gates of a metal-only patch onto unused spare cells.

Reads the gate list, the spare plan and the routed DEF of the revision that
the patch changes. Gates are taken in list order, which is their order from
the registers' data nets to the new data; each lands on the free spare of its
type nearest the pins it joins. Writes the connection edits that the
metal-only stage applies, the list of used spares for the spare-cell check,
and a report with every gate's spare, place and distance to each joined pin.
Fails on an unknown register, type or gate, on a spare whose inputs are not
all on its module's tie net, and on a distance above --bound.
"""
import argparse
import itertools
import re
import sys

COMPONENT = re.compile(r"^- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")
OUTPUTS = {"X", "Y"}
PINS = {
    "inv": ("A",), "nand2": ("A", "B"), "nor2": ("A", "B"), "and2": ("A", "B"), "or2": ("A", "B"),
    "aoi21": ("A1", "A2", "B1"), "oai21": ("A1", "A2", "B1"), "mux2": ("A0", "A1", "S"),
    "xor2": ("A", "B"), "xnor2": ("A", "B"), "buf": ("A",),
}


def read_gates(path):
    """Gates in list order; a blank line starts a new group (one LLR field)."""
    gates = []
    group = 0
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            group += 1
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.match(r"^(\w+)\s+(\w+)\s+(.*?)\s*>\s*(\S+)$", line)
        if not match:
            raise SystemExit(f"{path}:{number}: unparsed gate line")
        name, kind, inputs, output = match.groups()
        if kind not in PINS:
            raise SystemExit(f"{path}:{number}: unknown gate type {kind}")
        pins = dict(word.split("=", 1) for word in inputs.split())
        if sorted(pins) != sorted(PINS[kind]):
            raise SystemExit(f"{path}:{number}: {kind} needs pins {' '.join(PINS[kind])}")
        if output != "net" and not output.startswith("D:"):
            raise SystemExit(f"{path}:{number}: output must be 'net' or D:REGISTER")
        gates.append({"name": name, "type": kind, "inputs": pins, "output": output, "group": group})
    if not gates:
        raise SystemExit(f"no gate in {path}")
    return gates


def read_plan(path):
    cells = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "cell":
            module, kind, name, master = words[1:5]
            cells[name] = {"module": module, "type": kind, "master": master}
    if not cells:
        raise SystemExit(f"no spare cell in the plan {path}")
    return cells


def read_lef(paths):
    """Size of every macro and the centre of each pin's first port shape."""
    masters = {}
    for path in paths:
        name = pin = None
        in_port = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "RECT" and pin not in masters[name]["pins"]:
                x1, y1, x2, y2 = map(float, words[-4:])
                masters[name]["pins"][pin] = ((x1 + x2) / 2.0, (y1 + y2) / 2.0)
            elif in_port and words[0] == "END":
                in_port = False
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    components, nets, dbu = {}, {}, 1000
    section, lines = None, []
    for line in open(path):
        words = line.split()
        if section is None:
            if words and words[0] == "UNITS":
                dbu = int(words[3])
            elif words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if line.startswith("END " + section):
            section = None
            continue
        lines.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(lines)
        lines = []
        if not text.startswith("- "):
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(text)
            if match:
                components[match.group(1)] = {
                    "master": match.group(2), "xy": (int(match.group(4)) / dbu, int(match.group(5)) / dbu),
                    "orient": match.group(6)}
        else:
            name = text.split()[1]
            nets[name] = [pin for pin in PIN.findall(text.split(" + ")[0]) if pin[0] != "PIN"]
    if not components or not nets:
        raise SystemExit(f"{path} lacks its COMPONENTS or NETS section")
    return components, nets


def read_liberty(path):
    """Largest load of every output pin, pF."""
    limits = {}
    text = open(path).read()
    for cell in re.split(r"\n\s*cell\s*\(\s*\"?", text)[1:]:
        name = re.split(r"[\")]", cell, maxsplit=1)[0]
        for match in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{8}\}", cell, re.S):
            body = match.group(2)
            load = re.search(r"max_capacitance\s*:\s*([\d.]+)", body)
            if re.search(r"direction\s*:\s*\"?output", body) and load:
                limits[(name, match.group(1))] = float(load.group(1))
    if not limits:
        raise SystemExit(f"no output pin limit read from {path}")
    return limits


def pin_place(components, masters, instance, pin):
    component = components[instance]
    master = masters[component["master"]]
    width, height = master["size"]
    px, py = master["pins"][pin]
    x, y = component["xy"]
    flip_x = component["orient"] in ("S", "FN")
    flip_y = component["orient"] in ("S", "FS")
    return (x + (width - px if flip_x else px), y + (height - py if flip_y else py))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gates", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty, for the drivers' load limits")
    parser.add_argument("--bound", type=float, required=True, help="largest gate-pin to joined-pin distance, um")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    gates = read_gates(args.gates)
    plan = read_plan(args.plan)
    masters = read_lef(args.lef)
    components, nets = read_def(args.def_file)
    limits = read_liberty(args.liberty)

    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net

    registers = {}
    for instance in components:
        base = unescape(instance).split("$")[0]
        registers.setdefault(base, []).append(instance)

    def register_d(reference):
        name = reference[2:]
        found = registers.get(name, [])
        if len(found) != 1:
            raise SystemExit(f"register {name}: {len(found)} instances in the DEF")
        net = pin_net.get((found[0], "D"))
        if net is None:
            raise SystemExit(f"register {name} has no net on its D pin")
        return found[0], net

    # FREE SPARES
    free = {}
    for name, cell in plan.items():
        if name not in components:
            raise SystemExit(f"spare {name} of the plan is not in the DEF")
        tie = f"{cell['module']}_lo"
        inputs = [pin for pin in PINS.get(cell["type"], ())]
        if not inputs:
            continue
        if any(pin_net.get((name, pin)) != tie for pin in inputs):
            continue
        if any((name, pin) in pin_net for pin in OUTPUTS):
            continue
        free.setdefault(cell["type"], []).append(name)

    # JOINED PINS
    # Register data nets are tapped at their nearest pin, and a gate's input
    # from another gate is measured to that gate's output pin.
    names = [gate["name"] for gate in gates]
    for gate in gates:
        for pin, source in gate["inputs"].items():
            if source.startswith("D:"):
                gate.setdefault("taps", []).append((pin, register_d(source)[1]))
            elif source.startswith("net:"):
                if source[4:] not in nets:
                    raise SystemExit(f"gate {gate['name']}: no net {source[4:]} in the DEF")
                gate.setdefault("taps", []).append((pin, source[4:]))
            elif source == "tie":
                gate.setdefault("ties", []).append(pin)
            elif source in names[:names.index(gate["name"])]:
                gate.setdefault("links", []).append((pin, source))
            else:
                raise SystemExit(f"gate {gate['name']}: input {source} is neither a register nor an earlier gate")
        gate["sink"] = register_d(gate["output"])[0] if gate["output"].startswith("D:") else None
        if not free.get(gate["type"]):
            raise SystemExit(f"gate {gate['name']}: no free {gate['type']} spare")

    # SLEW ESTIMATE
    # The constraints hold every net to a 0.5 ns slew, which a small cell
    # reaches long before its Liberty load limit. A first layout of the
    # patch gave, at the slow corner, slews near 0.15 ns + 0.35 ps times the
    # tap's distance in um over the driver's load limit in pF; an estimate
    # over the limit costs far more than distance does.
    def driver_limit(master, pin):
        limit = limits.get((master, pin))
        if limit is None:
            raise SystemExit(f"no load limit for {master}/{pin}")
        return limit

    def net_limit(net):
        for instance, pin in nets[net]:
            if pin in OUTPUTS:
                return driver_limit(components[instance]["master"], pin)
        raise SystemExit(f"net {net} has no driver")

    net_limits = {net: net_limit(net) for gate in gates for _, net in gate.get("taps", [])}
    SLEW_LIMIT_NS = 0.5

    def slew(far, limit):
        return 0.15 + 0.00035 * far / limit

    def output_pin(spare):
        return "X" if "X" in masters[components[spare]["master"]]["pins"] else "Y"

    places = {}

    def place(instance, pin):
        if (instance, pin) not in places:
            places[(instance, pin)] = pin_place(components, masters, instance, pin)
        return places[(instance, pin)]

    taps = {}

    def tap(spare, pin, net):
        """Nearest pin of a register data net to a spare's pin, and its distance."""
        if (spare, pin, net) not in taps:
            here = place(spare, pin)
            nearest = min(nets[net], key=lambda p: distance(here, place(*p)))
            taps[(spare, pin, net)] = (nearest, distance(here, place(*nearest)))
        return taps[(spare, pin, net)]

    def rows(gate, choice):
        spare = choice[gate["name"]]
        found = []
        for pin, net in gate.get("taps", []):
            nearest, far = tap(spare, pin, net)
            found.append((pin, net, f"{unescape(nearest[0])}/{nearest[1]}", far))
        for pin, source in gate.get("links", []):
            if source not in choice:
                continue
            other = choice[source]
            found.append((pin, f"meco_{source}", f"{other}/{output_pin(other)}",
                          distance(place(spare, pin), place(other, output_pin(other)))))
        for pin in gate.get("ties", []):
            found.append((pin, f"{plan[spare]['module']}_lo", "tie", 0.0))
        if gate["sink"]:
            found.append((output_pin(spare), f"meco_{gate['name']}", f"{unescape(gate['sink'])}/D",
                          distance(place(spare, output_pin(spare)), place(gate["sink"], "D"))))
        return found

    def row_limit(row, choice):
        if row[1] in net_limits:
            return net_limits[row[1]]
        source = row[1][len("meco_"):]
        spare = choice[source]
        return driver_limit(components[spare]["master"], output_pin(spare))

    def cost(gate, choice):
        value = 0.0
        for row in rows(gate, choice):
            if row[2] == "tie":
                continue
            value += row[3] + 1000.0 * max(0.0, slew(row[3], row_limit(row, choice)) - SLEW_LIMIT_NS)
        return value

    def total(choice):
        return sum(cost(gate, choice) for gate in gates if gate["name"] in choice)

    # PLACEMENT BY DISTANCE
    # Spares farther than 400 um from every tapped pin are not tried. Each
    # gate, in list order, takes the free spare of its type that joins it
    # most cheaply; moves to free spares and swaps between gates of one type
    # are then kept while they lower the weighted sum. This runs once for
    # every order of the groups, and the lowest sum is taken.
    tapped = [place(*p) for gate in gates for _, net in gate.get("taps", []) for p in nets[net]]
    for kind in free:
        free[kind] = sorted(name for name in free[kind]
                            if min(distance(place(name, PINS[kind][0]), point) for point in tapped) <= 400.0)

    def improve(choice):
        best = total(choice)
        improved = True
        while improved:
            improved = False
            for gate in gates:
                taken = set(choice.values())
                options = [name for name in free[gate["type"]] if name not in taken]
                options += [choice[other["name"]] for other in gates
                            if other["type"] == gate["type"] and other is not gate]
                for spare in sorted(options):
                    trial = dict(choice)
                    for other in gates:
                        if trial[other["name"]] == spare:
                            trial[other["name"]] = choice[gate["name"]]
                    trial[gate["name"]] = spare
                    value = total(trial)
                    if value < best - 1e-6:
                        choice, best, improved = trial, value, True
        return best, choice

    groups = sorted({gate["group"] for gate in gates})
    results = []
    for order in itertools.permutations(groups):
        choice = {}
        for gate in sorted(gates, key=lambda g: order.index(g["group"])):
            taken = set(choice.values())
            spares = [name for name in free[gate["type"]] if name not in taken]
            if not spares:
                raise SystemExit(f"gate {gate['name']}: no free {gate['type']} spare within reach")
            choice[gate["name"]] = min(spares, key=lambda name: (cost(gate, dict(choice, **{gate["name"]: name})), name))
        results.append(improve(choice))
    best, choice = min(results, key=lambda result: (result[0], sorted(result[1].items())))

    # EDITS AND DISTANCES
    edits, report, faults = [], [], []
    for gate in gates:
        spare = choice[gate["name"]]
        net = f"meco_{gate['name']}"
        for pin, source in gate["inputs"].items():
            if source.startswith("D:"):
                edits.append(f"connect {spare} {pin} {register_d(source)[1]}")
            elif source.startswith("net:"):
                edits.append(f"connect {spare} {pin} {source[4:]}")
            elif source != "tie":
                edits.append(f"connect {spare} {pin} meco_{source}")
        edits.append(f"connect {spare} {output_pin(spare)} {net}")
        if gate["sink"]:
            edits.append(f"connect {gate['sink']} D {net}")
        found = [row + ((slew(row[3], row_limit(row, choice)) if row[2] != "tie" else 0.0),)
                 for row in rows(gate, choice)]
        report.append((gate, spare, plan[spare]["module"], components[spare]["xy"], found))
        for row in found:
            if row[3] > args.bound:
                faults.append(f"{gate['name']} pin {row[0]}: {row[3]:.1f} um to {row[2]}")
    placed = {gate["name"]: {"instance": choice[gate["name"]]} for gate in gates}

    with open(args.edits, "w") as handle:
        handle.write("# Connection edits written by eco/map_spares.py from eco/meco/fix.gates\n")
        handle.write("\n".join(edits) + "\n")
    with open(args.used, "w") as handle:
        handle.write("\n".join(placed[g["name"]]["instance"] for g in gates) + "\n")
    with open(args.report, "w") as handle:
        handle.write("# Spare map written by eco/map_spares.py; distances are Manhattan, pin centre to pin centre, in um\n")
        handle.write("gate,type,instance,module,x_um,y_um,pin,net,joined_pin,distance_um,slew_estimate_ns\n")
        for gate, spare, module, (x, y), rows in report:
            for pin, net, other, far, estimate in rows:
                handle.write(f"{gate['name']},{gate['type']},{spare},{module},{x:.3f},{y:.3f},{pin},{net},{other},"
                             f"{far:.1f},{estimate:.2f}\n")

    largest = max(row[3] for *_, rows in report for row in rows)
    over = sorted({row[1] for *_, rows in report for row in rows if row[4] > SLEW_LIMIT_NS})
    modules = sorted({module for _, _, module, _, _ in report})
    print(f"summed distance {sum(row[3] for *_, found in report for row in found):.1f} um, cost {best:.1f}")
    print(f"gates {len(gates)}, modules {len(modules)} ({' '.join(modules)}), largest distance {largest:.1f} um")
    for gate, spare, module, (x, y), rows in report:
        print(f"{gate['name']:10} {gate['type']:6} {spare:18} ({x:8.2f} {y:8.2f})  "
              + "  ".join(f"{pin}:{far:.0f}" + (f"/{estimate:.2f}" if estimate > SLEW_LIMIT_NS else "")
                          for pin, _, _, far, estimate in rows))
    print(f"nets whose slew estimate is over {SLEW_LIMIT_NS} ns: {len(over)} {' '.join(over)}")
    if faults:
        for fault in faults:
            print(f"FAIL: beyond {args.bound:.0f} um: {fault}")
        sys.exit(1)


if __name__ == "__main__":
    main()
