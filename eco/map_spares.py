#!/usr/bin/env python3
"""Maps the gates of a metal-only patch onto unused spare cells.

Reads the gate list, the spare plan and the routed DEF of the revision that
the patch changes. Each gate lands on a free spare of its type, so that the
summed wire of the patch is least while every net it taps or drives keeps
the reach model's slew estimate within the bound. Writes the connection
edits that the metal-only stage applies, the list of used spares for the
spare-cell check, and a report with every gate's spare, place, distance and
estimate for each joined pin. Fails on an unknown net, port, type or gate,
on a spare whose inputs are not all on its module's tie net, and on any
estimate over the bound.
"""
import argparse
import itertools
import re
import sys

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
        if output != "net" and not output.startswith("port:"):
            raise SystemExit(f"{path}:{number}: output must be 'net' or port:NAME")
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
    import reach as model_lib

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gates", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty, for the transition tables")
    parser.add_argument("--figures", required=True, help="driver, load and slew of the tapped nets")
    parser.add_argument("--model", required=True, help="the reach model's calibration")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    gates = read_gates(args.gates)
    plan = read_plan(args.plan)
    masters = read_lef(args.lef)
    components, nets, ports, segments = model_lib.read_routed_def(args.def_file)
    figures = model_lib.read_figures(args.figures)
    model = model_lib.read_model(args.model)
    tables = model_lib.read_transitions(args.liberty)
    caps = model_lib.input_caps(args.liberty)
    bound = model_lib.SLEW_LIMIT_NS - model["largest_error_ns"]

    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net

    # PORT BUFFERS
    port_buffers = {}
    for net, port in ports.items():
        drivers = [(instance, pin) for instance, pin in nets[net] if pin in OUTPUTS]
        if len(drivers) == 1:
            instance = drivers[0][0]
            inputs = [pin for pin in masters[components[instance]["master"]]["pins"] if (instance, pin) in pin_net
                      and pin not in OUTPUTS]
            if len(inputs) == 1:
                port_buffers[port] = (instance, inputs[0])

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
    names = [gate["name"] for gate in gates]
    for gate in gates:
        for pin, source in gate["inputs"].items():
            if source.startswith("net:"):
                net = source[4:]
                if net not in nets:
                    raise SystemExit(f"gate {gate['name']}: no net {net} in the DEF")
                if net not in figures:
                    raise SystemExit(f"gate {gate['name']}: net {net} has no figure in {args.figures}")
                if net in ports:
                    raise SystemExit(f"gate {gate['name']}: net {net} is a port net, which the patch keeps")
                gate.setdefault("taps", []).append((pin, net))
            elif source == "tie":
                gate.setdefault("ties", []).append(pin)
            elif source in names[:names.index(gate["name"])]:
                gate.setdefault("links", []).append((pin, source))
            else:
                raise SystemExit(f"gate {gate['name']}: input {source} is neither a net nor an earlier gate")
        gate["sink"] = None
        if gate["output"].startswith("port:"):
            port = gate["output"][5:]
            if port not in port_buffers:
                raise SystemExit(f"gate {gate['name']}: no port buffer drives {port}")
            gate["sink"] = port_buffers[port]
        if not free.get(gate["type"]):
            raise SystemExit(f"gate {gate['name']}: no free {gate['type']} spare")

    def output_pin(spare):
        return "X" if "X" in masters[components[spare]["master"]]["pins"] else "Y"

    places = {}

    def place(instance, pin):
        if (instance, pin) not in places:
            places[(instance, pin)] = pin_place(components, masters, instance, pin)
        return places[(instance, pin)]

    net_places = {}

    def tap(spare, pin, net):
        """Reach from a spare's pin to a tapped net's wiring."""
        if net not in net_places:
            net_places[net] = [place(*p) for p in nets[net]]
        return model_lib.reach(place(spare, pin), net, segments, net_places[net])

    def pin_cap(spare, pin):
        return caps[(components[spare]["master"], pin)]

    # NEW NETS
    # A new net has no figure of its own: its driver is read at the input
    # slew below, which no tapped net of the table exceeds.
    NEW_INPUT_SLEW_NS = 0.45

    def new_net_slew(spare, loads):
        wire = sum(distance(place(spare, output_pin(spare)), place(*load)) for load in loads)
        load_pf = model["capacitance"] * wire + sum(caps[(components[i]["master"], p)] for i, p in loads)
        return model["scale"] * model_lib.transition(tables, components[spare]["master"], NEW_INPUT_SLEW_NS, load_pf)

    def rows(gate, choice):
        """Pin, net, joined pin, distance and slew estimate of every pin a gate joins."""
        spare = choice[gate["name"]]
        found = []
        for pin, net in gate.get("taps", []):
            far = tap(spare, pin, net)
            slew = model_lib.estimate(model, tables, figures[net], model["capacitance"] * far + pin_cap(spare, pin))
            found.append((pin, net, "wire", far, slew))
        for pin, source in gate.get("links", []):
            if source not in choice:
                continue
            other = choice[source]
            loads = [(choice[g["name"]], p) for g in gates if g["name"] in choice
                     for p, s in g.get("links", []) if s == source]
            found.append((pin, f"meco_{source}", f"{other}/{output_pin(other)}",
                          distance(place(spare, pin), place(other, output_pin(other))), new_net_slew(other, loads)))
        for pin in gate.get("ties", []):
            found.append((pin, f"{plan[spare]['module']}_lo", "tie", 0.0, 0.0))
        if gate["sink"]:
            found.append((output_pin(spare), f"meco_{gate['name']}", f"{unescape(gate['sink'][0])}/{gate['sink'][1]}",
                          distance(place(spare, output_pin(spare)), place(*gate["sink"])),
                          new_net_slew(spare, [gate["sink"]])))
        return found

    def cost(gate, choice):
        value = 0.0
        for row in rows(gate, choice):
            value += row[3] + (1.0e6 if row[4] > bound else 0.0)
        return value

    def total(choice):
        return sum(cost(gate, choice) for gate in gates if gate["name"] in choice)

    # PLACEMENT
    # Spares farther than 400 um from every tapped net are not tried. Each
    # gate, in list order, takes the free spare of its type that joins it
    # most cheaply; moves to free spares and swaps between gates of one type
    # are then kept while they lower the sum. An estimate over the bound
    # costs more than any wire. This runs once for every order of the
    # groups, and the lowest sum is taken.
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

    # EDITS AND ESTIMATES
    edits, report, faults = [], [], []
    for gate in gates:
        spare = choice[gate["name"]]
        net = f"meco_{gate['name']}"
        for pin, source in gate["inputs"].items():
            if source.startswith("net:"):
                edits.append(f"connect {spare} {pin} {source[4:]}")
            elif source != "tie":
                edits.append(f"connect {spare} {pin} meco_{source}")
        edits.append(f"connect {spare} {output_pin(spare)} {net}")
        if gate["sink"]:
            edits.append(f"connect {gate['sink'][0]} {gate['sink'][1]} {net}")
        found = rows(gate, choice)
        report.append((gate, spare, plan[spare]["module"], components[spare]["xy"], found))
        for row in found:
            if row[4] > bound:
                faults.append(f"{gate['name']} pin {row[0]} on {row[1]}: {row[4]:.3f} ns at {row[3]:.1f} um")

    with open(args.edits, "w") as handle:
        handle.write("# Connection edits written by eco/map_spares.py from the gate list\n")
        handle.write("\n".join(edits) + "\n")
    with open(args.used, "w") as handle:
        handle.write("\n".join(choice[g["name"]] for g in gates) + "\n")
    with open(args.report, "w") as handle:
        handle.write("# Spare map written by eco/map_spares.py: distances are Manhattan in um, to a tapped net's wiring\n"
                     "# or pin centre to pin centre, and slews are the reach model's estimates at the slow corner\n")
        handle.write("gate,type,instance,module,x_um,y_um,pin,net,joined,distance_um,slew_estimate_ns\n")
        for gate, spare, module, (x, y), found in report:
            for pin, net, other, far, slew in found:
                handle.write(f"{gate['name']},{gate['type']},{spare},{module},{x:.3f},{y:.3f},{pin},{net},{other},"
                             f"{far:.1f},{slew:.3f}\n")

    largest = max(row[3] for *_, found in report for row in found)
    worst = max(row[4] for *_, found in report for row in found)
    modules = sorted({module for _, _, module, _, _ in report})
    print(f"summed distance {sum(row[3] for *_, found in report for row in found):.1f} um")
    print(f"gates {len(gates)}, modules {len(modules)} ({' '.join(modules)}), largest distance {largest:.1f} um, "
          f"worst slew estimate {worst:.3f} ns (bound {bound:.3f})")
    for gate, spare, module, (x, y), found in report:
        print(f"{gate['name']:10} {gate['type']:6} {spare:18} ({x:8.2f} {y:8.2f})  "
              + "  ".join(f"{pin}:{far:.0f}/{slew:.2f}" for pin, _, other, far, slew in found if other != "tie"))
    if faults:
        for fault in faults:
            print(f"FAIL: slew estimate over {bound:.3f} ns: {fault}")
        sys.exit(1)


if __name__ == "__main__":
    main()
