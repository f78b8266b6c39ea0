#!/usr/bin/env python3
"""Checks the spare-cell modules of a layout against the placement stage's plan.

Reads the plan that flow/spares.tcl writes, the final DEF and the final
Verilog netlist of one revision, and fails on: a planned spare that is
missing or has another cell type, a spare cell outside its module's reach
(or, with --reference, placed differently from the reference layout), a
spare input that is not tied to its own module's tie cell, a spare output
with a load, and a register farther than --bound from the nearest spare of
some type. --map writes the spare-cell map; --make-fault writes a copy of
the DEF or netlist with one fault, for the check's own test.
"""
import argparse
import csv
import re
import sys

REGISTER = re.compile(r"__(s|se)?df|__e?dfxtp|__dl(x|r)")
COMPONENT = re.compile(r"^- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PORT = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FAULTS = ("move", "missing", "floating", "loaded", "floating-netlist", "loaded-netlist")


class Report:
    def __init__(self):
        self.faults = []

    def check(self, ok, label, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {label}{': ' + detail if detail else ''}")
        if not ok:
            self.faults.append(label)


def read_plan(path):
    plan = {"modules": {}, "cells": {}}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "modules":
            plan["count"] = int(words[1])
        elif words[0] == "bins":
            plan["bins"] = (int(words[1]), int(words[2]), float(words[3]), float(words[4]))
        elif words[0] == "bins_with_registers":
            plan["bins_with_registers"] = int(words[1])
        elif words[0] == "types":
            plan["types"] = words[1:]
        elif words[0] == "module":
            plan["modules"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "cell":
            module, kind, name, master = words[1:5]
            plan["cells"][name] = {"module": module, "type": kind, "master": master}
        else:
            raise SystemExit(f"unparsed plan line: {line.strip()}")
    for key in ("count", "types"):
        if key not in plan:
            raise SystemExit(f"the plan has no '{key}' line")
    return plan


def read_lef(paths):
    """Size and signal pin directions of every macro."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def def_sections(path, wanted):
    """Statements of the wanted sections, as {section: [text]}, and the units."""
    found = {section: [] for section in wanted}
    dbu = None
    section = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words and words[0] == "UNITS":
                    dbu = int(words[3])
                elif words and words[0] in wanted:
                    section = words[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            lines.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(lines)
                lines = []
                if text.startswith("- "):
                    found[section].append(text)
    if dbu is None:
        raise SystemExit(f"no UNITS line in {path}")
    return found, dbu


def read_def(path):
    sections, dbu = def_sections(path, ("COMPONENTS", "NETS"))
    if not sections["COMPONENTS"] or not sections["NETS"]:
        raise SystemExit(f"{path} lacks its COMPONENTS or NETS section")
    components = {}
    for text in sections["COMPONENTS"]:
        match = COMPONENT.match(text)
        if not match:
            if " + UNPLACED" in text:
                words = text.split()
                components[words[1]] = {"master": words[2], "xy": None, "orient": None, "status": "UNPLACED"}
                continue
            raise SystemExit(f"unparsed component: {text[:120]}")
        components[match.group(1)] = {
            "master": match.group(2), "status": match.group(3),
            "xy": (int(match.group(4)) / dbu, int(match.group(5)) / dbu), "orient": match.group(6)}
    nets = {}
    for text in sections["NETS"]:
        name = text.split()[1]
        head = text.split(" + ")[0]
        nets[name] = [pin for pin in PIN.findall(head) if pin[0] != "PIN"]
    return components, nets


def read_netlist(path):
    """Connections of every cell instance: {instance: (master, {pin: net})}."""
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net for pin, net in PORT.findall(body)}
        cells[name.lstrip("\\").strip()] = (master, pins)
    if not cells:
        raise SystemExit(f"no cell instance read from {path}")
    return cells


def centre(comp, masters):
    width, height = masters[comp["master"]]["size"]
    x, y = comp["xy"]
    return x + width / 2.0, y + height / 2.0


def check_cells(report, plan, components, masters, reach, reference):
    planned = plan["cells"]
    report.check(len(plan["modules"]) == plan["count"], "module count of the plan",
                 f"{len(plan['modules'])} of {plan['count']}")
    kinds = {}
    for name, cell in planned.items():
        kinds.setdefault(cell["module"], []).append(cell["type"])
    wanted = sorted(plan["types"] + ["tie"])
    bad_mix = [m for m in plan["modules"] if sorted(kinds.get(m, [])) != wanted]
    report.check(not bad_mix, "every module holds one tie cell and one cell of each type",
                 ", ".join(bad_mix[:5]) or f"{len(wanted)} cells a module")
    missing = [n for n in planned if n not in components]
    report.check(not missing, "every planned spare is in the layout",
                 f"{len(missing)} missing, first {missing[0]}" if missing else f"{len(planned)} cells")
    swapped = [n for n in planned if n in components and components[n]["master"] != planned[n]["master"]]
    report.check(not swapped, "every spare keeps its cell type", ", ".join(swapped[:5]))
    extra = [n for n in components if n.startswith("spare_") and n not in planned]
    report.check(not extra, "no spare outside the plan", ", ".join(extra[:5]))
    unplaced = [n for n in planned if n in components and components[n]["xy"] is None]
    report.check(not unplaced, "every spare is placed", ", ".join(unplaced[:5]))
    far = []
    for name, cell in planned.items():
        comp = components.get(name)
        if not comp or comp["xy"] is None or comp["master"] not in masters:
            continue
        x, y = centre(comp, masters)
        mx, my = plan["modules"][cell["module"]]
        distance = abs(x - mx) + abs(y - my)
        if distance > reach:
            far.append(f"{name} {distance:.1f} um")
    report.check(not far, f"every spare within {reach:g} um of its module's planned centre",
                 f"{len(far)} outside, first {far[0]}" if far else "")
    if reference is not None:
        moved = [n for n in planned if n in components and n in reference
                 and (components[n]["xy"], components[n]["orient"], components[n]["master"])
                 != (reference[n]["xy"], reference[n]["orient"], reference[n]["master"])]
        absent = [n for n in planned if n not in reference]
        report.check(not moved and not absent, "every spare placed as in the reference layout",
                     f"{len(moved)} moved, first {moved[0]}" if moved else
                     (f"{len(absent)} not in the reference" if absent else f"{len(planned)} cells"))


def pin_direction(masters, master, pin):
    info = masters.get(master, {}).get("pins", {}).get(pin)
    if info is None:
        raise SystemExit(f"pin {pin} of {master} is not in the LEF")
    if info["use"] in ("POWER", "GROUND"):
        return "SUPPLY"
    return info["direction"]


def check_ties(report, plan, components, nets, masters, source, used):
    """Inputs on their own module's LO net, outputs without a load; used spares are exempt."""
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                pin_net[(inst, pin)] = net
    floating, wrong, loaded, strangers, idle = [], [], [], [], []
    for name, cell in plan["cells"].items():
        if name in used:
            for pin in masters.get(cell["master"], {}).get("pins", {}):
                direction = pin_direction(masters, cell["master"], pin)
                net = pin_net.get((name, pin))
                if direction == "INPUT" and net is None:
                    floating.append(f"{name}/{pin}")
                elif direction == "OUTPUT" and (net is None or len(nets.get(net, [])) < 2):
                    idle.append(f"{name}/{pin}")
            continue
        master = cell["master"]
        tie_net = f"{cell['module']}_lo"
        tie = f"{cell['module']}_tie"
        for pin in masters.get(master, {}).get("pins", {}):
            direction = pin_direction(masters, master, pin)
            net = pin_net.get((name, pin))
            if direction == "SUPPLY":
                continue
            if direction == "INPUT":
                if net is None:
                    floating.append(f"{name}/{pin}")
                elif net != tie_net or (tie, "LO") not in nets.get(net, []):
                    wrong.append(f"{name}/{pin} on {net}")
            elif cell["type"] == "tie" and pin == "LO":
                others = [p for p in nets.get(net, []) if not p[0].startswith(cell["module"] + "_")]
                if others:
                    strangers.append(f"{net}: {others[0][0]}/{others[0][1]}")
            elif net is not None and len(nets[net]) > 1:
                loaded.append(f"{name}/{pin} drives {len(nets[net]) - 1} pins on {net}")
    report.check(not floating, f"every spare input is connected ({source})",
                 f"{len(floating)} floating, first {floating[0]}" if floating else "")
    report.check(not wrong, f"every spare input is on its module's tie net ({source})",
                 f"{len(wrong)} not, first {wrong[0]}" if wrong else "")
    report.check(not loaded, f"no spare output has a load ({source})",
                 f"{len(loaded)}, first {loaded[0]}" if loaded else "")
    report.check(not strangers, f"tie nets reach their own module only ({source})",
                 ", ".join(strangers[:3]))
    if used:
        report.check(not idle, f"every used spare drives a load ({source})",
                     f"{len(idle)} not, first {idle[0]}" if idle else "")


def netlist_nets(cells):
    nets = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net:
                nets.setdefault(net.lstrip("\\").strip(), []).append((name, pin))
    return nets


def check_distance(report, plan, components, masters, bound, used):
    """Manhattan distance, centre to centre, from each register to the nearest free spare of each type."""
    spares = {}
    for name, cell in plan["cells"].items():
        comp = components.get(name)
        if cell["type"] == "tie" or comp is None or comp["xy"] is None or name in used:
            continue
        spares.setdefault(cell["type"], []).append(centre(comp, masters))
    registers = [(n, centre(c, masters)) for n, c in components.items()
                 if not n.startswith("spare_") and c["xy"] is not None and REGISTER.search(c["master"])]
    report.check(len(registers) > 0, "registers found", str(len(registers)))
    worst = {}
    for kind in plan["types"]:
        points = spares.get(kind, [])
        if not points:
            report.check(False, f"spares of type {kind} in the layout")
            continue
        far = (0.0, None)
        for name, (x, y) in registers:
            d = min(abs(x - px) + abs(y - py) for px, py in points)
            if d > far[0]:
                far = (d, name)
        worst[kind] = far
    if worst:
        kind, (distance, name) = max(worst.items(), key=lambda item: item[1][0])
        report.check(distance <= bound, f"every register within {bound:g} um of a free spare of each type",
                     f"largest {distance:.1f} um ({kind}, from {name})")
    return worst


def write_map(path, plan, components, masters):
    with open(path, "w", newline="") as handle:
        out = csv.writer(handle)
        handle.write("# Spare-cell map written by scripts/check_spares.py from the final DEF; "
                     "x and y are the cell's lower-left corner in um\n")
        out.writerow(["instance", "type", "cell", "module", "x_um", "y_um", "orient", "tie_net"])
        for name in sorted(plan["cells"], key=lambda n: (plan["cells"][n]["module"], n)):
            cell = plan["cells"][name]
            comp = components.get(name)
            if comp is None or comp["xy"] is None:
                continue
            out.writerow([name, cell["type"], comp["master"], cell["module"], f"{comp['xy'][0]:.3f}",
                          f"{comp['xy'][1]:.3f}", comp["orient"], f"{cell['module']}_lo"])


def make_fault(kind, args, plan):
    """A copy of the DEF (or of the netlist) with one fault of the given kind."""
    first = sorted(plan["modules"])[0]
    victim = f"{first}_nand2"
    source = args.netlist if kind.endswith("-netlist") else args.def_file
    text = open(source).read()
    if kind == "move":
        pattern = re.compile(r"(- " + re.escape(victim) + r" \S+ (?:\+ SOURCE \S+ )?\+ PLACED \( )(-?\d+)")
        text, n = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + 100000), text, count=1)
    elif kind == "missing":
        pattern = re.compile(r"^\s*- " + re.escape(first) + r"_\w+ .*?;\n", re.M | re.S)
        text, n = pattern.subn("", text)
    elif kind == "floating":
        text, n = re.subn(r" \( " + re.escape(victim) + r" A \)", "", text, count=1)
    elif kind == "loaded":
        # the first real net with a driver gains the victim's output as a second pin
        pattern = re.compile(r"(\n\s*- (?!spare_)\S+ \( (?!PIN)\S+ \S+ \))")
        text, n = pattern.subn(lambda m: m.group(1) + f" ( {victim} Y )", text, count=1)
    elif kind == "floating-netlist":
        text, n = re.subn(r"(" + re.escape(victim) + r"\s*\([^;]*?\.A\()\s*[^()]*?\s*\)", r"\1)", text, count=1)
    elif kind == "loaded-netlist":
        # the victim's open output joins the reset input's net, which has loads
        pattern = re.compile(r"(\b" + re.escape(victim) + r"\s*\()(?![^;]*\.Y\()")
        text, n = pattern.subn(r"\1.Y(rst_n),\n    ", text, count=1)
    if n == 0:
        raise SystemExit(f"fault {kind}: nothing changed in {source}")
    with open(args.make_fault_out, "w") as out:
        out.write(text)
    print(f"fault {kind} written to {args.make_fault_out} ({victim})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--modules", type=int, required=True, help="module count the plan must hold")
    parser.add_argument("--bound", type=float, required=True, help="largest register-to-spare distance, um")
    parser.add_argument("--reach", type=float, default=40.0,
                        help="largest distance from a spare to its module's planned centre, um")
    parser.add_argument("--reference", help="DEF whose spare placement must be kept")
    parser.add_argument("--used", help="file of spares that a later change has connected, one a line; "
                        "they must stay in place but are exempt from the tie and load checks")
    parser.add_argument("--map", help="write the spare-cell map as CSV")
    parser.add_argument("--make-fault", choices=FAULTS)
    parser.add_argument("--make-fault-out")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    if args.make_fault:
        make_fault(args.make_fault, args, plan)
        return 0
    masters = read_lef(args.lef)
    report = Report()
    used = set()
    if args.used:
        used = {line.split("#")[0].strip() for line in open(args.used)} - {""}
        unknown_used = sorted(used - set(plan["cells"]))
        report.check(not unknown_used, "every used spare is in the plan", ", ".join(unknown_used[:5]))
        print(f"      used spares, exempt from the tie and load checks: {len(used)}")
    report.check(plan["count"] == args.modules, "module count", f"plan {plan['count']}, wanted {args.modules}")
    components, nets = read_def(args.def_file)
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        raise SystemExit(f"cells without a LEF view: {', '.join(unknown[:5])}")
    reference = read_def(args.reference)[0] if args.reference else None
    check_cells(report, plan, components, masters, args.reach, reference)
    check_ties(report, plan, components, nets, masters, "DEF", used)
    cells = read_netlist(args.netlist)
    in_netlist = [n for n in plan["cells"] if n in cells]
    report.check(len(in_netlist) == len(plan["cells"]), "every planned spare is in the netlist",
                 f"{len(in_netlist)} of {len(plan['cells'])}")
    check_ties(report, plan, components, netlist_nets(cells), masters, "netlist", used)
    worst = check_distance(report, plan, components, masters, args.bound, used)
    for kind in plan["types"]:
        if kind in worst:
            print(f"      largest register distance to a {kind}: {worst[kind][0]:.1f} um")
    if args.map:
        write_map(args.map, plan, components, masters)
    spare_cells = len([n for n in plan["cells"] if n in components])
    if report.faults:
        print(f"SPARES FAIL: {len(report.faults)} checks failed: {'; '.join(report.faults)}")
        return 1
    print(f"SPARES PASS: {len(plan['modules'])} modules, {spare_cells} cells, bound {args.bound:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
