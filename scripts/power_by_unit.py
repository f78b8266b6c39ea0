#!/usr/bin/env python3
"""Usage: power_by_unit.py NETLIST INSTANCES_TSV

Synthesis flattens the design, so each gate and repeater is given the unit
whose registers most of its loads reach, forward through the logic.
"""
import collections
import csv
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "COUT", "SUM", "GCLK", "HI", "LO"}
INSTANCE = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
REGISTER = re.compile(r"__(sdf|df|edf|sdl|dl)")


def unit_of(name):
    """The unit of a register or macro by its name, or None."""
    if not name.startswith("u_"):
        return None
    parts = name.split(".")
    unit = parts[0]
    if len(parts) > 2 and parts[1].startswith("g_"):
        unit += "." + re.sub(r"\[\d+\]", "", parts[1])
    return unit


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:] if ");" in text else text
    cells, inputs, drivers = {}, collections.defaultdict(list), collections.defaultdict(list)
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        cells[name] = cell
        for pin, net in PIN.findall(pins):
            if not net:
                continue
            is_output = pin in OUTPUT_PINS or (cell.startswith("sky130_sram") and pin.startswith("dout"))
            (drivers[name] if is_output else inputs[name]).append(net)
    if not cells:
        sys.exit(f"{path}: no cell instances read")
    return cells, inputs, drivers


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cells, inputs, drivers = read_netlist(sys.argv[1])
    loads_of_net = collections.defaultdict(list)
    for name, nets in inputs.items():
        for net in nets:
            loads_of_net[net].append(name)

    power = {}
    with open(sys.argv[2]) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            try:
                power[row["instance"]] = float(row["total_w"]) * 1e3
            except (KeyError, TypeError, ValueError):
                sys.exit(f"{sys.argv[2]}: line {rows.line_num} cannot be read")
    missing = [name for name in power if name not in cells]
    extra = [name for name in cells if name not in power]
    if missing or extra:
        sys.exit(f"netlist and table differ: {len(missing)} instances only in the table "
                 f"({', '.join(missing[:3])}), {len(extra)} only in the netlist ({', '.join(extra[:3])})")

    units = {}

    def unit(name):
        if name in units:
            return units[name]
        units[name] = None   # a loop ends here
        cell = cells[name]
        if REGISTER.search(cell) or cell.startswith("sky130_sram"):
            units[name] = unit_of(name) or "other registers"
            return units[name]
        votes = collections.Counter()
        for net in drivers.get(name, []):
            loads = loads_of_net.get(net, [])
            if not loads:
                votes["output ports"] += 1
            for load in loads:
                found = unit(load)
                if found:
                    votes[found] += 1
        units[name] = votes.most_common(1)[0][0] if votes else None
        return units[name]

    sys.setrecursionlimit(1000000)
    by_unit = collections.defaultdict(lambda: [0.0, 0.0])
    by_class = collections.Counter()
    for name, cell in cells.items():
        if cell.startswith("sky130_sram"):
            continue
        watts = power[name]
        if name.startswith("clk") or "clkgate" in name or "clockgate" in name or "dlclkp" in cell:
            by_class["clock network"] += watts
            continue
        if REGISTER.search(cell):
            by_class["registers"] += watts
            by_unit[unit_of(name) or "other registers"][1] += watts
            continue
        by_class["repeaters (rebuffer*)" if name.startswith("rebuffer") else "other cells"] += watts
        by_unit[unit(name) or "no load"][0] += watts

    total = sum(by_class.values())
    print(f"{'unit':36s} {'gates mW':>9s} {'regs mW':>9s} {'total mW':>9s}")
    for name, (gates, regs) in sorted(by_unit.items(), key=lambda item: -sum(item[1])):
        if gates + regs >= 0.005:
            print(f"{name:36s} {gates:9.2f} {regs:9.2f} {gates + regs:9.2f}")
    print()
    print(f"{'class':36s} {'mW':>9s}")
    for name, watts in by_class.most_common():
        print(f"{name:36s} {watts:9.2f}")
    print(f"{'logic in all':36s} {total:9.2f}")


if __name__ == "__main__":
    main()
