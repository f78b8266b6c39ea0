#!/usr/bin/env python3
"""Hold a placed layout of rdfe to its floorplan and scan targets."""
import argparse
import glob
import re
import sys
from collections import defaultdict

UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 0.5   # percentage points
ASPECT = 2.0
ASPECT_TOLERANCE = 0.005      # relative
MIN_MOUTH_BLOCKAGES = 8
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
PIN_LAYERS = {"met2", "met3"}

PIN_SIDES = [
    ("west", r"tx_in\[\d+\]"),
    ("east", r"tx_out\[\d+\]"),
    ("south", r"sample_data\[\d+\]|sample_valid|clk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]"),
    ("north", r"llr_data\[\d+\]|llr_valid|s_axi_\w+(\[\d+\])?|irq|axi_aclk|axi_aresetn"),
]
CLOCK_DOMAINS = {"clk": "core_clk", "axi_aclk": "axi_clk"}
SCAN_FLOP = re.compile(r"__s(e?)df")
PASS_THROUGH = [  # cells that a clock or scan path may cross: kind, input, output
    (r"buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+", "A", "X"),
    (r"inv|clkinv|clkinvlp|bufinv", "A", "Y"),
    (r"s?dlclkp", "CLK", "GCLK"),
]


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "outputs": set()}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
    return masters


def statements(lines):
    """Join DEF lines into statements that end with ';'."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "net_layers": {}}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            layout["die"] = numbers[:4]
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            columns, rows = int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
            layout["rows"].append((x, y, x + columns * step_x, y + max(rows, 1) * max(step_y, 2720)))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS") and section is None:
            section = words[0]
            body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(layout, section, body)
            section = None
        elif section:
            body.append(line)
    return layout


def parse_section(layout, section, body):
    for text in statements(body):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", " ".join(words))
            layout["components"][name] = {
                "master": master,
                "xy": (int(place.group(2)), int(place.group(3))) if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(v) for v in halo.groups()) if halo else None,
            }
        elif section == "PINS":
            joined = " ".join(words)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", joined)
            layers = set(re.findall(r"\+ LAYER (\w+)", joined))
            layout["pins"][words[1]] = {
                "xy": (int(place.group(2)), int(place.group(3))) if place else None,
                "layers": layers,
            }
        elif section == "NETS":
            name = words[1]
            # A routed net lists its wires after the first '+', with points
            # in the same brackets as its connections.
            head = " ".join(words).split(" + ")[0]
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            layout["nets"][name] = connections
            layout["net_layers"][name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", " ".join(words)))
        elif section == "BLOCKAGES":
            joined = " ".join(words)
            if "PLACEMENT" in joined and "SOFT" in joined:
                layout["blockages"].append([int(n) for n in re.findall(r"-?\d+", joined)[:4]])


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, label, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {label}" + (f": {detail}" if detail else ""))
        else:
            self.failed += 1
            print(f"FAIL {label}" + (f": {detail}" if detail else ""))


def cell_kind(master):
    base = master.split("__")[-1]
    return re.sub(r"_\d+$", "", base)


def core_box(layout):
    rows = layout["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))


def check_utilization(report, layout, masters, held_outline=False, target=UTILIZATION):
    dbu = layout["dbu"]
    x0, y0, x1, y1 = core_box(layout)
    core_area = (x1 - x0) * (y1 - y0) / dbu / dbu
    used = 0.0
    for comp in layout["components"].values():
        if "tapvpwrvgnd" in comp["master"]:
            continue
        width, height = masters[comp["master"]]["size"]
        used += width * height
    pct = 100.0 * used / core_area
    if held_outline:
        print(f"NOTE utilization at the floorplan: {pct:.2f}% of the core, on an outline held from an earlier revision")
        return
    report.check(abs(pct - target) <= UTILIZATION_TOLERANCE,
                 "utilization at the floorplan", f"{pct:.2f}% of the core (target {target}%)")


def check_outline(report, layout):
    x0, y0, x1, y1 = layout["die"]
    ratio = (x1 - x0) / (y1 - y0)
    report.check(abs(ratio / ASPECT - 1.0) <= ASPECT_TOLERANCE, "2:1 outline",
                 f"{(x1 - x0) / layout['dbu']:.2f} x {(y1 - y0) / layout['dbu']:.2f} um, ratio {ratio:.4f}")


def check_macros(report, layout, masters):
    dbu = layout["dbu"]
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    core_x0, _, core_x1, _ = core_box(layout)
    middle_y = (die_y0 + die_y1) / 2
    columns = {}
    found = 0
    for name, comp in layout["components"].items():
        match = re.fullmatch(r"u_sram_b([0-3])_(even|odd)[./]u_macro", name)
        if not match:
            continue
        found += 1
        branch, bank = int(match.group(1)), match.group(2)
        east = branch % 2 == 1
        allowed = {("even", False): "N", ("even", True): "FN",
                   ("odd", False): "FS", ("odd", True): "S"}[(bank, east)]
        report.check(comp["orient"] == allowed, f"orientation of {name}",
                     f"{comp['orient']}, wanted {allowed}")
        width, height = masters[comp["master"]]["size"]
        centre_y = comp["xy"][1] + height * dbu / 2
        report.check((centre_y < middle_y) == (bank == "even"), f"row of {name}",
                     "south" if centre_y < middle_y else "north")
        halo = comp["halo"]
        report.check(halo is not None and min(halo) > 0, f"halo of {name}", str(halo))
        columns.setdefault(branch, set()).add(comp["xy"][0])
    report.check(found == 8, "eight SRAM macros", str(found))
    if all(len(columns.get(b, ())) == 1 for b in range(4)):
        x = {b: next(iter(columns[b])) for b in range(4)}
        width = masters["sky130_sram_1kbyte_1rw1r_32x256_8"]["size"][0] * dbu
        report.check(x[0] < x[2] < x[3] < x[1], "columns west to east are branches 0, 2, 3, 1")
        west_margin = x[0] - core_x0
        east_margin = core_x1 - (x[1] + width)
        inner_west = x[2] - (x[0] + width)
        inner_east = x[1] - (x[3] + width)
        report.check(abs(west_margin - east_margin) <= dbu and abs(inner_west - inner_east) <= dbu,
                     "field symmetric about the vertical centre line",
                     f"edge gaps {west_margin / dbu:.2f}/{east_margin / dbu:.2f} um, "
                     f"channels {inner_west / dbu:.2f}/{inner_east / dbu:.2f} um")
    else:
        report.check(False, "one column per branch", str(columns))
    report.check(len(layout["blockages"]) >= MIN_MOUTH_BLOCKAGES, "soft blockages over the channel mouths",
                 f"{len(layout['blockages'])}")


def check_pins(report, layout):
    x0, y0, x1, y1 = layout["die"]
    at_side = {"west": lambda p: p[0] == x0, "east": lambda p: p[0] == x1,
               "south": lambda p: p[1] == y0, "north": lambda p: p[1] == y1}
    misplaced = []
    unlisted = []
    bad_layers = []
    for name, pin in layout["pins"].items():
        side = next((s for s, pattern in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if side is None:
            if pin["layers"] & SIGNAL_LAYERS:
                unlisted.append(name)
            continue
        if pin["xy"] is None or not near_side(pin["xy"], side, layout["die"]):
            misplaced.append(f"{name} {pin['xy']}")
        if not pin["layers"] or not pin["layers"] <= PIN_LAYERS:
            bad_layers.append(f"{name} {sorted(pin['layers'])}")
    report.check(not misplaced, "pin sides", "; ".join(misplaced[:5]) or "every port on its edge")
    report.check(not unlisted, "every signal port has a side", ", ".join(unlisted[:5]))
    report.check(not bad_layers, "pins on met2 and met3", "; ".join(bad_layers[:5]))


def near_side(xy, side, die):
    x0, y0, x1, y1 = die
    margin = 2000  # the pin's reference point lies within its shape, 2 um of the edge
    return {"west": xy[0] - x0 <= margin, "east": x1 - xy[0] <= margin,
            "south": xy[1] - y0 <= margin, "north": y1 - xy[1] <= margin}[side]


def check_layers(report, layout, flow_dir):
    settings = []
    for path in sorted(glob.glob(f"{flow_dir}/*.tcl")):
        for line in open(path):
            match = re.search(r"set_routing_layers\s+.*-signal\s+(\S+)", line)
            if match:
                settings.append((path, match.group(1)))
    wrong = [f"{p}: {v}" for p, v in settings if v != "met1-met4"]
    report.check(settings and not wrong, "signal routing layers met1 to met4 in the flow",
                 "; ".join(wrong) or f"{len(settings)} settings")
    high = [n for n, layers in layout["net_layers"].items() if layers - SIGNAL_LAYERS - {"li1"}]
    report.check(not high, "no signal wire above met4", ", ".join(high[:5]))


def check_scan(report, layout, masters):
    components = layout["components"]
    pin_net = {}
    loads = defaultdict(list)
    driver = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_net[("PIN", pin)] = net
                if not pin.startswith("scan_out") and not pin.startswith(("llr", "tx_out", "irq")) \
                        and not re.match(r"s_axi_(awready|wready|bresp|bvalid|arready|rdata|rresp|rvalid)", pin):
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            pin_net[(inst, pin)] = net
            if pin in masters.get(components[inst]["master"], {}).get("outputs", ()):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def pass_pins(inst):
        kind = cell_kind(components[inst]["master"])
        for pattern, input_pin, output_pin in PASS_THROUGH:
            if re.fullmatch(pattern, kind):
                return input_pin, output_pin
        return None

    def source(inst, pin):
        """Walk back from an input pin through buffers and clock gates."""
        for _ in range(64):
            net = pin_net.get((inst, pin))
            if net is None or net not in driver:
                return None
            inst, pin = driver[net]
            if inst == "PIN":
                return pin
            through = pass_pins(inst)
            if not through:
                return None
            pin = through[0]
        return None

    def next_scan(net):
        """Scan inputs and ports reached from a net through buffers."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SCD" and SCAN_FLOP.search(components[inst]["master"]):
                    found.append((inst, pin))
                elif (through := pass_pins(inst)) and pin == through[0] and (inst, through[1]) in pin_net:
                    stack.append(pin_net[(inst, through[1])])
        return found

    flops = [name for name, comp in components.items() if SCAN_FLOP.search(comp["master"])]
    domain = {}
    for flop in flops:
        domain[flop] = CLOCK_DOMAINS.get(source(flop, "CLK"))
    unknown = [f for f in flops if domain[f] is None]
    report.check(not unknown, "every scan flop is clocked from clk or axi_aclk", ", ".join(unknown[:3]))

    bad_enable = [f for f in flops if source(f, "SCE") != "scan_en"]
    report.check(not bad_enable, "scan_en reaches every SCE through buffers",
                 f"{len(bad_enable)} not" if bad_enable else f"{len(flops)} flops")

    chained = set()
    lengths = []
    for index in range(8):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        ok = net is not None
        detail = ""
        while ok:
            targets = [t for t in next_scan(net) if t[0] != "PIN" or t[1].startswith("scan_out")]
            scan_targets = [t for t in targets if t[0] == "PIN" or t[1] == "SCD"]
            if len(scan_targets) != 1:
                ok = False
                detail = f"{len(scan_targets)} scan loads after {chain[-1] if chain else 'scan_in'}"
                break
            inst, pin = scan_targets[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    ok = False
                    detail = f"ends at {pin}"
                break
            if inst in chained:
                ok = False
                detail = f"{inst} is in two chains"
                break
            chained.add(inst)
            chain.append(inst)
            net = pin_net.get((inst, "Q"))
            if net is None:
                ok = False
                detail = f"{inst} has no Q net"
        domains = {domain.get(f) for f in chain}
        wanted = {"axi_clk"} if index == 7 else {"core_clk"}
        report.check(ok and chain, f"scan chain {index} runs from scan_in to scan_out",
                     detail or f"{len(chain)} flops")
        report.check(domains == wanted, f"scan chain {index} stays in {next(iter(wanted))}",
                     ", ".join(sorted(str(d) for d in domains)))
        if chain:
            last = chain[-1]
            report.check(not re.search(r"u_reset_sync_[^./\\]*\\?[./].*stage1", last),
                         f"scan chain {index} does not end on a synchronizer's first stage", last)
        if index < 7:
            lengths.append(len(chain))
    missing = [f for f in flops if f not in chained]
    report.check(not missing, "every scan flop is in a chain", f"{len(missing)} left out" if missing else "")
    axi_flops = sum(1 for f in flops if domain[f] == "axi_clk")
    report.check(axi_flops > 0 and sum(1 for f in chained if domain[f] == "axi_clk") == axi_flops,
                 "chain 7 holds every axi_clk flop", f"{axi_flops}")
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1, "core chains balanced", str(lengths))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after detailed placement")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--held-outline", action="store_true",
                        help="the outline is an earlier revision's, so utilization is reported, not checked")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="starting utilization of the outline, in percent")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    report = Report()
    try:
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"FAIL reading the layout: {error}")
        return 1
    check_utilization(report, floorplan, masters, args.held_outline, args.utilization)
    check_outline(report, placed)
    check_macros(report, placed, masters)
    check_pins(report, placed)
    check_layers(report, placed, args.flow)
    check_scan(report, placed, masters)
    print(f"{report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 and report.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
