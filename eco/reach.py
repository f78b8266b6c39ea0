#!/usr/bin/env python3
"""Reach of the LLR register outputs to the spare modules, for a metal-only patch.

nets:       lists every copy of each LLR register's output in a routed DEF
calibrate:  fits the reach model on a patched layout's measured slews
table:      writes the reach table of every copy to every module
"""
import argparse
import bisect
import csv
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from map_spares import OUTPUTS, PINS, pin_place, read_lef, read_plan, unescape  # noqa: E402

SLEW_LIMIT_NS = 0.5
REGISTER = re.compile(r"^u_demapper\.llr_data\[(\d+)\]\$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


# ROUTED DEF
def read_routed_def(path):
    """Components, nets with their pins and ports, and each net's wire segments in um."""
    components, nets, ports, segments = {}, {}, {}, {}
    dbu, section, lines = 1000, None, []
    component = re.compile(r"^- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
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
            match = component.match(text)
            if match:
                components[match.group(1)] = {
                    "master": match.group(2), "xy": (int(match.group(4)) / dbu, int(match.group(5)) / dbu),
                    "orient": match.group(6)}
            continue
        head, _, routing = text.partition(" + ROUTED ")
        name = head.split()[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])
        nets[name] = [pin for pin in pins if pin[0] != "PIN"]
        for kind, port in pins:
            if kind == "PIN":
                ports[name] = port
        found = []
        for piece in re.split(r"\bNEW\b", routing.split(" + ")[0]) if routing else []:
            last = None
            for x, y in POINT.findall(piece):
                point = (last[0] if x == "*" else int(x) / dbu, last[1] if y == "*" else int(y) / dbu)
                found.append((last or point, point))
                last = point
        segments[name] = found
    if not components or not nets:
        raise SystemExit(f"{path} lacks its COMPONENTS or NETS section")
    return components, nets, ports, segments


def inverting(master):
    return re.search(r"__(clk)?inv_", master) is not None


def buffering(master):
    return re.search(r"__(clk)?buf_", master) is not None


def copies(components, nets, ports):
    """Every net that carries an LLR register's output or its complement, up to the port buffer.

    Rows: bit, net, polarity (+ or -), and whether the net feeds the port
    buffer. The port nets themselves are not listed, since the patch leaves
    them as they are.
    """
    pin_net = {(instance, pin): net for net, pins in nets.items() for instance, pin in pins}
    rows = []
    for instance in sorted(components):
        match = REGISTER.match(unescape(instance))
        if not match:
            continue
        bit = int(match.group(1))
        queue = [(pin_net[(instance, "Q")], "+")]
        seen = set()
        while queue:
            net, polarity = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            feeds_port = False
            for load, pin in nets[net]:
                master = components[load]["master"]
                if pin in OUTPUTS or not (inverting(master) or buffering(master)):
                    continue
                output = pin_net.get((load, "X"), pin_net.get((load, "Y")))
                if output is None:
                    continue
                if output in ports:
                    if ports[output] != f"llr_data[{bit}]":
                        raise SystemExit(f"copy of bit {bit} reaches port {ports[output]}")
                    feeds_port = load
                    continue
                queue.append((output, polarity if buffering(master) else "-+"[polarity == "-"]))
            rows.append({"bit": bit, "net": net, "polarity": polarity, "port_buffer": feeds_port or ""})
    bits = sorted({row["bit"] for row in rows})
    if bits != list(range(24)):
        raise SystemExit(f"LLR registers found for bits {bits}, not 0 to 23")
    for bit in bits:
        if not any(row["port_buffer"] for row in rows if row["bit"] == bit):
            raise SystemExit(f"bit {bit}: no copy feeds a port buffer")
    return rows


# LIBERTY
def read_transitions(path):
    """Output transition tables of every cell: {cell: [(slews, loads, values)]}."""
    text = open(path).read()
    tables = {}
    number = re.compile(r"[-\d.eE+]+")
    for block in re.split(r'\n\s*cell\s*\(\s*"?', text)[1:]:
        name = re.split(r'[")]', block, maxsplit=1)[0]
        found = []
        for match in re.finditer(r"(rise|fall)_transition\s*\(\s*\"?\w+\"?\s*\)\s*\{(.*?)\}", block, re.S):
            body = match.group(2)
            first = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
            second = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
            values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
            if not (first and second and values):
                continue
            slews = [float(v) for v in number.findall(first.group(1))]
            loads = [float(v) for v in number.findall(second.group(1))]
            flat = [float(v) for v in number.findall(values.group(1).replace("\\", " "))]
            if len(flat) != len(slews) * len(loads):
                raise SystemExit(f"{name}: transition table of {len(flat)} values")
            found.append((slews, loads, [flat[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]))
        if found:
            tables[name] = found
    if not tables:
        raise SystemExit(f"no transition table read from {path}")
    return tables


def interpolate(axis, value):
    index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def transition(tables, cell, slew, load):
    """Worst output transition of a cell over its arcs, in ns; linear beyond the table's edges."""
    if cell not in tables:
        raise SystemExit(f"no transition table for {cell}")
    worst = 0.0
    for slews, loads, values in tables[cell]:
        i, u = interpolate(slews, slew)
        j, v = interpolate(loads, load)
        low = values[i][j] + v * (values[i][j + 1] - values[i][j])
        high = values[i + 1][j] + v * (values[i + 1][j + 1] - values[i + 1][j])
        worst = max(worst, low + u * (high - low))
    return worst


# GEOMETRY
def reach(point, net, segments, places):
    """Manhattan distance in um from a point to a net's wiring, or to its pins where it has none."""
    best = None
    for (x1, y1), (x2, y2) in segments.get(net, []):
        x = min(max(point[0], min(x1, x2)), max(x1, x2))
        y = min(max(point[1], min(y1, y2)), max(y1, y2))
        far = abs(point[0] - x) + abs(point[1] - y)
        best = far if best is None else min(best, far)
    for place in places:
        far = abs(point[0] - place[0]) + abs(point[1] - place[1])
        best = far if best is None else min(best, far)
    if best is None:
        raise SystemExit(f"net {net} has neither wires nor pins")
    return best


def read_figures(path):
    rows = {row["net"]: row for row in csv.DictReader(line for line in open(path) if not line.startswith("#"))}
    if not rows:
        raise SystemExit(f"no net figures read from {path}")
    for row in rows.values():
        for key in ("input_slew_ns", "capacitance_pf", "slew_ns"):
            row[key] = float(row[key])
        row["cell"] = row["cell"].split("/")[-1]
    return rows


def input_caps(liberty_path):
    """Input pin capacitance of every cell pin, pF."""
    caps = {}
    text = open(liberty_path).read()
    for block in re.split(r'\n\s*cell\s*\(\s*"?', text)[1:]:
        name = re.split(r'[")]', block, maxsplit=1)[0]
        for match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{8}\}', block, re.S):
            body = match.group(2)
            cap = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", body)
            if re.search(r'direction\s*:\s*"?input', body) and cap:
                caps[(name, match.group(1))] = float(cap.group(1))
    return caps


# MODEL
# A tap adds wire and one input pin to a net. The estimate is the net's
# present slew plus the rise of the driver's table transition from the
# present load to the new one, scaled by the fitted factor. The wire's
# capacitance is the fitted capacitance per um of Manhattan reach to the
# net's present wiring.
def estimate(model, tables, figure, added_pf):
    base = transition(tables, figure["cell"], figure["input_slew_ns"], figure["capacitance_pf"])
    grown = transition(tables, figure["cell"], figure["input_slew_ns"], figure["capacitance_pf"] + added_pf)
    return figure["slew_ns"] + model["scale"] * (grown - base)


def read_model(path):
    model = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0] == "#" and words[1] in ("capacitance_pf_per_um", "scale", "largest_error_ns"):
            model[words[1].removesuffix("_pf_per_um") if words[1].startswith("cap") else words[1]] = float(words[2])
    if sorted(model) != ["capacitance", "largest_error_ns", "scale"]:
        raise SystemExit(f"{path} lacks the model's figures")
    return model


def common(args):
    masters = read_lef(args.lef)
    components, nets, ports, segments = read_routed_def(args.def_file)
    return masters, components, nets, ports, segments


def command_nets(args):
    _, components, nets, ports, _ = common(args)
    rows = copies(components, nets, ports)
    with open(args.out, "w") as handle:
        handle.write("".join(f"{row['net']}\n" for row in rows))
    with open(args.copies, "w") as handle:
        handle.write("bit,net,polarity,port_buffer\n")
        for row in rows:
            handle.write(f"{row['bit']},{row['net']},{row['polarity']},{unescape(row['port_buffer'])}\n")
    print(f"{len(rows)} copies of the 24 LLR register outputs")


def command_calibrate(args):
    """Rows of the calibration: each net that the patched layout taps, before and after."""
    masters, components, nets, ports, segments = common(args)
    patched_components, patched_nets, _, _ = read_routed_def(args.patched_def)
    before = read_figures(args.base_figures)
    after = read_figures(args.patched_figures)
    caps = input_caps(args.liberty)
    tables = read_transitions(args.liberty)
    rows = []
    for net in sorted(before):
        if net not in after:
            raise SystemExit(f"net {net} has no figure on the patched layout")
        new_pins = [pin for pin in patched_nets[net] if pin not in nets[net]]
        old_pins = [pin for pin in nets[net] if pin not in patched_nets[net]]
        if not new_pins:
            continue
        places = [pin_place(components, masters, *pin) for pin in nets[net]]
        distance = sum(reach(pin_place(patched_components, masters, *pin), net, segments, places) for pin in new_pins)
        pin_pf = sum(caps[(patched_components[pin[0]]["master"], pin[1])] for pin in new_pins) \
            - sum(caps[(components[pin[0]]["master"], pin[1])] for pin in old_pins)
        rows.append((net, before[net], after[net], len(new_pins), distance, pin_pf))
    if len(rows) < 10:
        raise SystemExit(f"only {len(rows)} tapped nets to calibrate on")

    # Capacitance per um: least squares through the origin on the added wire
    wire = [(after_row["capacitance_pf"] - before_row["capacitance_pf"] - pin_pf, distance)
            for _, before_row, after_row, _, distance, pin_pf in rows]
    per_um = sum(c * d for c, d in wire) / sum(d * d for _, d in wire)

    # Scale of the table's rise: least squares through the origin on the slews
    rises = []
    for _, before_row, after_row, _, _, _ in rows:
        base = transition(tables, before_row["cell"], before_row["input_slew_ns"], before_row["capacitance_pf"])
        grown = transition(tables, before_row["cell"], before_row["input_slew_ns"], after_row["capacitance_pf"])
        rises.append((after_row["slew_ns"] - before_row["slew_ns"], grown - base))
    scale = sum(m * r for m, r in rises) / sum(r * r for _, r in rises)
    model = {"capacitance": per_um, "scale": scale}

    errors = []
    with open(args.out, "w") as handle:
        handle.write(f"# capacitance_pf_per_um {per_um:.7f}\n# scale {scale:.4f}\n")
        body = []
        for net, before_row, after_row, taps, distance, pin_pf in rows:
            predicted = estimate(model, tables, before_row, per_um * distance + pin_pf)
            errors.append(predicted - after_row["slew_ns"])
            body.append(f"{net},{before_row['cell']},{taps},{distance:.1f},{before_row['capacitance_pf']:.5f},"
                        f"{after_row['capacitance_pf']:.5f},{before_row['slew_ns']:.4f},{after_row['slew_ns']:.4f},"
                        f"{predicted:.4f}\n")
        largest = max(-error for error in errors)
        handle.write(f"# largest_error_ns {max(largest, 0.0):.4f}\n")
        handle.write("net,cell,taps,reach_um,capacitance_before_pf,capacitance_after_pf,slew_before_ns,"
                     "slew_after_ns,slew_estimate_ns\n")
        handle.write("".join(body))
    print(f"calibrated on {len(rows)} nets: {per_um * 1000:.3f} fF/um, scale {scale:.3f}, "
          f"estimates {min(errors):+.3f} to {max(errors):+.3f} ns of the measured slews")


def command_table(args):
    masters, components, nets, ports, segments = common(args)
    plan = read_plan(args.plan)
    figures = read_figures(args.figures)
    model = read_model(args.model)
    tables = read_transitions(args.liberty)
    caps = input_caps(args.liberty)
    rows = copies(components, nets, ports)
    margin = model["largest_error_ns"]

    modules = {}
    for name, cell in plan.items():
        if cell["type"] in PINS and name in components:
            modules.setdefault(cell["module"], []).append(name)
    out = open(args.out, "w")
    out.write("# Reach table written by eco/reach.py: for each copy of an LLR register output and each spare\n"
              f"# module within {args.within:.0f} um, the reach to the nearest input pin of the module's cells and the\n"
              f"# estimated slew at the slow corner with that tap; pass means at most {SLEW_LIMIT_NS} ns less the\n"
              f"# calibration's largest under-estimate ({margin:.3f} ns)\n")
    out.write("bit,net,polarity,feeds_port,driver,capacitance_pf,slew_ns,module,reach_um,slew_estimate_ns,pass\n")
    count = 0
    for row in rows:
        net = row["net"]
        if net not in figures:
            raise SystemExit(f"net {net} has no figure in {args.figures}")
        figure = figures[net]
        places = [pin_place(components, masters, *pin) for pin in nets[net]]
        for module in sorted(modules):
            best = None
            for spare in modules[module]:
                for pin in PINS[plan[spare]["type"]]:
                    far = reach(pin_place(components, masters, spare, pin), net, segments, places)
                    if best is None or far < best[0]:
                        best = (far, spare, pin)
            if best[0] > args.within:
                continue
            pin_pf = caps[(components[best[1]]["master"], best[2])]
            slew = estimate(model, tables, figure, model["capacitance"] * best[0] + pin_pf)
            verdict = "yes" if slew <= SLEW_LIMIT_NS - margin else "no"
            out.write(f"{row['bit']},{net},{row['polarity']},{'yes' if row['port_buffer'] else 'no'},"
                      f"{figure['cell']},{figure['capacitance_pf']:.5f},{figure['slew_ns']:.4f},{module},"
                      f"{best[0]:.1f},{slew:.4f},{verdict}\n")
            count += 1
    out.close()
    print(f"{count} rows for {len(rows)} copies and {len(modules)} modules")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("nets", "calibrate", "table"):
        command = sub.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True, help="the second revision's routed DEF")
        command.add_argument("--lef", action="append", required=True)
        command.add_argument("--out", required=True)
        if name == "nets":
            command.add_argument("--copies", required=True, help="CSV of every copy, its bit and polarity")
        else:
            command.add_argument("--liberty", required=True, help="slow-corner Liberty")
        if name == "calibrate":
            command.add_argument("--patched-def", required=True)
            command.add_argument("--base-figures", required=True)
            command.add_argument("--patched-figures", required=True)
        if name == "table":
            command.add_argument("--plan", required=True)
            command.add_argument("--figures", required=True, help="eco/reach_nets.tcl's figures on the second revision")
            command.add_argument("--model", required=True, help="the calibration written by 'calibrate'")
            command.add_argument("--within", type=float, default=250.0)
    args = parser.parse_args()
    {"nets": command_nets, "calibrate": command_calibrate, "table": command_table}[args.command](args)


if __name__ == "__main__":
    main()
